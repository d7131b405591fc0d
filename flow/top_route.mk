# top clock tree, routing, ECO, finishing and sign-off
TOP_RESULTS = $(call results,histogram_unit)
top_views = CHANNEL_VIEWS_DIR=$(abspath $(TOP_VIEWS))

.PHONY: route-histogram_unit final-histogram_unit check-floorplan-histogram_unit signoff-histogram_unit ir-estimate-histogram_unit

# the drop on the placed top, from the partition's recorded sign-off power
PARTITION_POWER_MW ?= $(shell awk -F, '$$1 == "channel_histogram" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
ir-estimate-histogram_unit:
	mkdir -p $(BUILD)/histogram_unit/ir_estimate
	set -o pipefail; PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DESIGN_ODB=$(TOP_RESULTS)/3_place.odb \
		PARTITION_POWER_MW=$(PARTITION_POWER_MW) M8_PITCH=21.6 IR_ESTIMATE_DIR=$(abspath $(BUILD)/histogram_unit/ir_estimate) \
		$(OPENROAD) flow/histogram_unit/ir_estimate.tcl | tee $(BUILD)/histogram_unit/ir_estimate/ir_estimate.log

# The tree is balanced and timing repaired at the slow corner alone: with
# both corners in one session a divided clock's latency mixes them, which
# moved clk_h by 48 ps at the slow corner and made false hold misses at the
# fast one. The ECO repairs the routed layout one corner a session.
route-histogram_unit: place-histogram_unit
	$(MAKE) --no-print-directory ir-estimate-histogram_unit
	$(call top_orfs,cts grt CORNERS=slow CHANNEL_CLOCK_LATENCY=$$(cat $(abspath $(TOP_VIEWS))/channel_histogram.latency))
	$(call grt_hold,histogram_unit,$(top_views))
	$(call top_orfs,route)

# Post-route closure, one corner and mode a pass (flow/lib/eco.tcl), since
# with both corners in a session a divided clock's latency mixes them.
# Every pass reads its mode's constraints from constraints/, as sign-off
# does. Each pass with ECO_ROUTE_BASE routes only the nets that differ from
# that database and keeps every other wire, because a reroute of every net
# from new guides moves the clock arrivals that the passes balanced.
#
# The repair round's slow pass first balances the trees on the routed
# parasitics: the divided roots and late branches (clock_balance.tcl), late
# tails and port registers off their clock's mean (clock_tails.tcl), and
# leaf drivers that leave a slow edge (clock_leaf_slew.tcl). It then
# repairs slew, capacitance and setup at SS, and the next passes repair hold
# in both modes at SS and then at FF. The last pass routes the changes of
# all four once. The slow pass lists the nets within ECO_GUARD_PS of a setup
# miss, which the fast passes leave alone, since they cannot see SS. The
# finishing round runs the repair passes on the repaired layout, with the
# clock changes routed, and routes again only where it changed something.
# Its slow pass repairs leaf edges again: in run 031 the repair round's
# reroute took a leaf net from 6.2 to 27.7 fF, and 12 clock pins read 95.8 ps
# at TT.
TOP_FUNC_SDC = $(CURDIR)/constraints/histogram_unit.func.sdc
TOP_SHIFT_SDC = $(CURDIR)/constraints/histogram_unit.shift.sdc
TOP_CLOCK_PASS ?= $(CURDIR)/flow/histogram_unit/clock_balance.tcl:$(CURDIR)/flow/histogram_unit/clock_tails.tcl:$(CURDIR)/flow/histogram_unit/clock_leaf_slew.tcl
TOP_LONG_WIRE_SLEW ?= $(CURDIR)/flow/histogram_unit/long_wire_slew.tcl
TOP_LEAF_SLEW ?= $(CURDIR)/flow/histogram_unit/clock_leaf_slew.tcl
top_eco = $(top_views) ECO_HOLD_MARGIN=$(1) CHANNEL_CLOCK_LATENCY=$$(cat $(abspath $(TOP_VIEWS))/channel_histogram.latency)

# repair round: level's results, from, to, route base, stem of its pass
# names, further variables of its slow pass
top_repair_round = \
	$(call eco_pass,histogram_unit,$(1),$(4)_slow,$(4)_slow,slow,$(TOP_FUNC_SDC),$(call top_eco,10) ECO_ROUTE=0 \
		ECO_REPAIR_DESIGN=1 ECO_SLEW_TCL=$(TOP_LONG_WIRE_SLEW) $(5)) && \
	$(call eco_pass,histogram_unit,$(4)_slow,$(4)_shift_slow,$(4)_shift_slow,slow,$(TOP_SHIFT_SDC),$(call top_eco,10) ECO_ROUTE=0) && \
	$(call eco_pass,histogram_unit,$(4)_shift_slow,$(4)_fast,$(4)_fast,fast,$(TOP_FUNC_SDC),$(call top_eco,8) ECO_ROUTE=0) && \
	$(call eco_pass,histogram_unit,$(4)_fast,$(2),$(4)_shift_fast,fast,$(TOP_SHIFT_SDC),$(call top_eco,8) ECO_ROUTE_BASE=$(3))

# a round retried on the nets of its access list (flow/partition_route.mk)
top_round_retried = $(call eco_round_retried,$(TOP_RESULTS),$(2),$(call top_repair_round,$(1),$(2),$(3),$(4),$(5)))

# The nets that the repair round listed stop the finishing round at the
# same pins, so they are routed from new guides there too: the finishing
# round's list starts from them, under the digest of its own base.
top_access_carried = if [ -s $(TOP_RESULTS)/$(1).access ]; then \
		digest=$$(sha256sum $(TOP_RESULTS)/$(1).odb | cut -d' ' -f1); \
		grep -qx "base $$digest" $(TOP_RESULTS)/$(2).access 2>/dev/null || \
		{ echo "base $$digest"; grep '^net ' $(TOP_RESULTS)/$(1).access; } > $(TOP_RESULTS)/$(2).access; \
	fi

# The closing round lifts the late clk_core leaves (clock_lift.tcl) and
# routes that change alone, so that the hold passes at FF after it repair
# against routed clock wires. The finishing round's hold passes read its leaf
# edge repair's clock changes unrouted, and its last route moves them.
TOP_LIFT ?= $(CURDIR)/flow/histogram_unit/clock_lift.tcl
top_closing_round = \
	$(call eco_pass,histogram_unit,5_7_eco,5_8_eco_clock,5_8_eco_clock,slow,$(TOP_FUNC_SDC),$(call top_eco,10) \
		ECO_CLOCK_ONLY=1 ECO_CLOCK_TCL=$(TOP_LIFT) ECO_ROUTE_BASE=5_7_eco) && \
	$(call eco_pass,histogram_unit,5_8_eco_clock,5_8_eco_fast,5_8_eco_fast,fast,$(TOP_FUNC_SDC),$(call top_eco,8) ECO_ROUTE=0) && \
	$(call eco_pass,histogram_unit,5_8_eco_fast,6_1_fill,5_8_eco_shift_fast,fast,$(TOP_SHIFT_SDC),$(call top_eco,8) \
		ECO_ROUTE_BASE=5_8_eco_clock)

final-histogram_unit: route-histogram_unit
	if [ ! $(TOP_RESULTS)/5_3_abstract.odb -nt $(TOP_RESULTS)/5_route.odb ]; then \
		$(call orfs,histogram_unit,run RUN_SCRIPT=$(CURDIR)/flow/lib/refresh_abstracts.tcl \
			ABSTRACT_FROM=5_route ABSTRACT_TO=5_3_abstract RUN_LOG_NAME_STEM=5_3_abstract $(top_views)) && \
		test $(TOP_RESULTS)/5_3_abstract.odb -nt $(TOP_RESULTS)/5_route.odb || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/5_5_eco.odb -nt $(TOP_RESULTS)/5_3_abstract.odb ]; then \
		{ $(call top_round_retried,5_3_abstract,5_5_eco,5_3_abstract,5_5_eco,ECO_CLOCK_TCL=$(TOP_CLOCK_PASS)); } && \
		test $(TOP_RESULTS)/5_5_eco.odb -nt $(TOP_RESULTS)/5_3_abstract.odb || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/5_7_eco.odb -nt $(TOP_RESULTS)/5_5_eco.odb ]; then \
		$(call top_access_carried,5_5_eco,5_7_eco) && \
		{ $(call top_round_retried,5_5_eco,5_7_eco,5_5_eco,5_6_eco,ECO_CLOCK_TCL=$(TOP_LEAF_SLEW)); } && \
		test $(TOP_RESULTS)/5_7_eco.odb -nt $(TOP_RESULTS)/5_5_eco.odb || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_7_eco.odb ]; then \
		$(call top_access_carried,5_7_eco,6_1_fill) && \
		{ $(call eco_round_retried,$(TOP_RESULTS),6_1_fill,$(top_closing_round)); } && \
		test $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_7_eco.odb || exit 1; \
	fi
	$(call top_orfs,finish)
	$(call layout_image,$(TOP_RESULTS)/6_final.odb,$(BUILD)/histogram_unit/routed.png)

check-floorplan-histogram_unit:
	openroad -python -exit scripts/check_floorplan.py histogram_unit $(TOP_RESULTS)/3_place.odb

signoff-histogram_unit: final-histogram_unit
	$(MAKE) --no-print-directory signoff-run-histogram_unit
