# partition clock tree, routing, finishing, views and sign-off
CHANNEL_RESULTS = $(call results,channel_histogram)
CHANNEL_VIEWS ?= $(BUILD)/channel_histogram/views

.PHONY: route-channel_histogram final-channel_histogram views-final-channel_histogram signoff-channel_histogram

# The tree and global route repair at the slow corner alone, as at the top:
# with both corners loaded the fast corner took clk_h's slow latency up to
# the divider, and repairing those false hold misses on clk_core to clk_h
# paths put 120 ps delay cells on setup paths (-38 ps after the tree). Hold
# at the fast corner is repaired on the global route, one mode a pass.
route-channel_histogram: place-channel_histogram
	$(call orfs,channel_histogram,cts grt CORNERS=slow)
	$(call grt_hold,channel_histogram)
	$(call orfs,channel_histogram,route)

# Post-route closure, one corner and mode a pass (flow/lib/eco.tcl): setup
# and slow hold first, then fast hold, then fast hold in the shift mode,
# whose port budgets count from the bypassed tree. The last pass of a round
# routes the changes of all three. Every pass reads its mode's constraints
# from constraints/, so that the port budgets follow the routed tree as at
# sign-off: the copy that the tree stage wrote put them 97 ps early, and run
# 009's first ECO saw +21.3 ps where sign-off read -116.5 ps from rst_core.
#
# The repair round routes every net again from new guides. The finishing
# round runs the same passes on its result, since that reroute moved slack
# by up to 6 ps, and a fast pass's delay cell cost setup at SS that no later
# pass saw (run 031: -0.25 ps setup and -0.31 ps hold at the event inputs).
# It routes only the nets that differ from its base. Its fast pass still
# cannot see SS, so a ports pass then times the input ports' paths at both
# corners.
CHANNEL_FUNC_SDC = $(CURDIR)/constraints/channel_histogram.func.sdc
CHANNEL_SHIFT_SDC = $(CURDIR)/constraints/channel_histogram.shift.sdc

# repair round: from, to, route base (empty: every net), stem of its passes
channel_repair_round = \
	$(call eco_pass,channel_histogram,$(1),$(4)_slow,$(4)_slow,slow,$(CHANNEL_FUNC_SDC),ECO_ROUTE=0) && \
	$(call eco_pass,channel_histogram,$(4)_slow,$(4)_fast,$(4)_fast,fast,$(CHANNEL_FUNC_SDC),ECO_ROUTE=0) && \
	$(call eco_pass,channel_histogram,$(4)_fast,$(2),$(4)_shift_fast,fast,$(CHANNEL_SHIFT_SDC),ECO_ROUTE_BASE=$(3))

# The ports pass resizes the buffers and delay cells on input port paths
# with setup at SS and hold at FF in one session (flow/lib/port_pass.tcl),
# and a clock-only ECO pass, which repairs nothing, legalizes and routes only
# what it changed: from, to.
channel_ports_pass = $(call orfs,channel_histogram,run RUN_SCRIPT=$(CURDIR)/flow/lib/port_pass.tcl \
		ECO_FROM=$(1) ECO_TO=5_8_eco_ports RUN_LOG_NAME_STEM=5_8_eco_ports CORNERS="slow fast" ECO_MODE_SDC=$(CHANNEL_FUNC_SDC)) && \
	$(call eco_pass,channel_histogram,5_8_eco_ports,$(2),5_8_eco_route,fast,$(CHANNEL_SHIFT_SDC),ECO_CLOCK_ONLY=1 ECO_ROUTE_BASE=$(1))

# A round whose last pass stops at a pin without an access point lists that
# pin's net (flow/lib/eco.tcl) and runs again, at most three times: level's
# results, the round's result, the round.
eco_round_retried = for attempt in 1 2 3 4; do \
		listed=$$(cat $(1)/$(2).access 2>/dev/null | grep -c '^net '); \
		{ $(3); } && break; \
		[ $$attempt -lt 4 ] && [ $$(cat $(1)/$(2).access 2>/dev/null | grep -c '^net ') -gt $$listed ] || exit 1; \
		echo "eco round to $(2) run again with the nets of $(2).access"; \
	done

final-channel_histogram: route-channel_histogram
	if [ ! $(CHANNEL_RESULTS)/5_5_eco.odb -nt $(CHANNEL_RESULTS)/5_route.odb ]; then \
		$(call channel_repair_round,5_route,5_5_eco,,5_4_eco) && \
		test $(CHANNEL_RESULTS)/5_5_eco.odb -nt $(CHANNEL_RESULTS)/5_route.odb || exit 1; \
	fi
	if [ ! $(CHANNEL_RESULTS)/5_7_eco.odb -nt $(CHANNEL_RESULTS)/5_5_eco.odb ]; then \
		{ $(call eco_round_retried,$(CHANNEL_RESULTS),5_7_eco,$(call channel_repair_round,5_5_eco,5_7_eco,5_5_eco,5_6_eco)); } && \
		test $(CHANNEL_RESULTS)/5_7_eco.odb -nt $(CHANNEL_RESULTS)/5_5_eco.odb || exit 1; \
	fi
	if [ ! $(CHANNEL_RESULTS)/6_1_fill.odb -nt $(CHANNEL_RESULTS)/5_7_eco.odb ]; then \
		{ $(call eco_round_retried,$(CHANNEL_RESULTS),6_1_fill,$(call channel_ports_pass,5_7_eco,6_1_fill)); } && \
		test $(CHANNEL_RESULTS)/6_1_fill.odb -nt $(CHANNEL_RESULTS)/5_7_eco.odb || exit 1; \
	fi
	$(call orfs,channel_histogram,finish)
	$(call layout_image,$(CHANNEL_RESULTS)/6_final.odb,$(BUILD)/channel_histogram/routed.png)

# one corner a session, from constraints without the driving cell
# The GDS is copied last and stands for the set, so that views of an
# unchanged layout keep their dates and the top is not built again.
views-final-channel_histogram: final-channel_histogram
	$(MAKE) --no-print-directory $(CHANNEL_VIEWS)/channel_histogram.gds

$(CHANNEL_VIEWS)/channel_histogram.gds: $(CHANNEL_RESULTS)/6_final.odb constraints/channel_histogram.func.sdc \
		constraints/channel_histogram.shift.sdc flow/lib/write_final_views.tcl flow/lib/partition_clock_slew.tcl flow/histogram_unit/partition_latency.tcl
	mkdir -p $(CHANNEL_VIEWS)
	sed '/^set_driving_cell/d' constraints/channel_histogram.func.sdc > $(CHANNEL_VIEWS)/channel_histogram.views.sdc
	sed -e '/^set_driving_cell/d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/[views_shift_reference \1]/' \
		constraints/channel_histogram.shift.sdc > $(CHANNEL_VIEWS)/channel_histogram.views_shift.sdc
	grep -q views_shift_reference $(CHANNEL_VIEWS)/channel_histogram.views_shift.sdc
	for corner in slow fast typical; do for step in constraints shift model; do \
		DESIGN_ODB=$(CHANNEL_RESULTS)/6_final.odb \
		DESIGN_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
		SDC_VIEWS=$(abspath $(CHANNEL_VIEWS))/channel_histogram.views.sdc \
		SDC_SHIFT=$(abspath $(CHANNEL_VIEWS))/channel_histogram.views_shift.sdc \
		VIEW_CORNER=$$corner VIEW_STEP=$$step VIEWS=$(abspath $(CHANNEL_VIEWS)) \
		$(OPENROAD) flow/lib/write_final_views.tcl || exit 1; \
	done; done
	set -o pipefail; DESIGN_ODB=$(CHANNEL_RESULTS)/6_final.odb DESIGN_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
		SDC_VIEWS=$(abspath $(CHANNEL_VIEWS))/channel_histogram.views.sdc \
		$(OPENROAD) flow/histogram_unit/partition_latency.tcl | tee $(CHANNEL_VIEWS)/latency.log
	sed -n 's/^partition_latency: .* mean \([0-9.]*\) ps$$/\1/p' $(CHANNEL_VIEWS)/latency.log > $(CHANNEL_VIEWS)/channel_histogram.latency
	test -s $(CHANNEL_VIEWS)/channel_histogram.latency
	set -o pipefail; DESIGN_ODB=$(CHANNEL_RESULTS)/6_final.odb DESIGN_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
		SDC_VIEWS=$(abspath $(CHANNEL_VIEWS))/channel_histogram.views.sdc LATENCY_CORNER=fast \
		$(OPENROAD) flow/histogram_unit/partition_latency.tcl | tee $(CHANNEL_VIEWS)/latency_fast.log
	grep -q '^partition_latency: FF .* mean' $(CHANNEL_VIEWS)/latency_fast.log
	cp $(CHANNEL_RESULTS)/6_final.v $(CHANNEL_VIEWS)/channel_histogram.v
	cp $(CHANNEL_RESULTS)/6_final.spef $(CHANNEL_VIEWS)/channel_histogram.spef
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/channel_histogram.gds

signoff-channel_histogram: views-final-channel_histogram
	$(MAKE) --no-print-directory signoff-run-channel_histogram
