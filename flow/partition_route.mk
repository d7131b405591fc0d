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

# The ECO on the routed database writes the finishing stage's input, one
# corner and mode a pass: setup and slow hold first, then fast hold, then
# fast hold in the shift mode, whose port budgets count from the bypassed
# tree. The last pass routes the changes of all three. Every pass reads its
# mode's constraints from constraints/, so that the port budgets follow the
# routed tree as at sign-off: the copy that the tree stage wrote put them
# 97 ps early, and run 009's first ECO saw +21.3 ps where sign-off read
# -116.5 ps from rst_core.
CHANNEL_FUNC_SDC = $(CURDIR)/constraints/channel_histogram.func.sdc
final-channel_histogram: route-channel_histogram
	if [ ! $(CHANNEL_RESULTS)/6_1_fill.odb -nt $(CHANNEL_RESULTS)/5_route.odb ]; then \
		$(call eco_pass,channel_histogram,5_route,5_4_eco_slow,5_4_eco_slow,slow,$(CHANNEL_FUNC_SDC),ECO_ROUTE=0) && \
		$(call eco_pass,channel_histogram,5_4_eco_slow,5_5_eco_fast,5_5_eco_fast,fast,$(CHANNEL_FUNC_SDC),ECO_ROUTE=0) && \
		$(call eco_pass,channel_histogram,5_5_eco_fast,6_1_fill,5_6_eco_shift_fast,fast,$(CURDIR)/constraints/channel_histogram.shift.sdc) && \
		test $(CHANNEL_RESULTS)/6_1_fill.odb -nt $(CHANNEL_RESULTS)/5_route.odb || exit 1; \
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
	sed '/^set_driving_cell/d' constraints/channel_histogram.shift.sdc > $(CHANNEL_VIEWS)/channel_histogram.views_shift.sdc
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
