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

# The ECO on the routed database writes the finishing stage's input, one
# corner and mode a pass, as for the partition. Ahead of it the partitions'
# masters are held to their current LEF (flow/lib/refresh_abstracts.tcl).
# Every pass reads the mode's constraints from constraints/, as sign-off
# does, and not the copy that the tree stage wrote, so that a change to them
# reaches the ECO without a rebuild. The slow passes repair hold to 10 ps,
# in the shift mode too, since run 010 lost up to 7 ps between the last
# repair and sign-off. The fast passes keep 5 ps: at 10 ps they added 267
# cells in the top's strip, and that route did not converge (run 011).
#
# The ECO's last pass routes every signal net again from new guides, and in
# run 010 that moved the clock arrivals by 26 to 54 ps from the first
# route's. A second round therefore starts from the first round's routed
# layout: its slow pass balances the trees' leaves there
# (flow/histogram_unit/clock_balance.tcl), and its fast pass takes hold
# cells off clock-gate enable paths that miss setup, where hold allows. Its
# last pass routes again only the nets that differ from the first round's
# layout and keeps every other wire, so that the balanced arrivals hold: two
# full reroutes of this round stalled in the detailed router (run 011).
# The second round also takes out or shrinks hold cells on the paths into
# the partitions' inputs where the partition's model reads less setup slack
# at SS than its measured gap to flat timing (63 ps on the event inputs in
# run 013), and hold at FF allows.
#
# The second round repairs with the balanced clock nets still unrouted, and
# its route then moved hold at FF from -1.8 to -11.8 ps in run 017. A third
# round of the same passes repairs from the second round's routed layout
# and routes only what it changes. A clock pass ahead of it shortens the
# trees' late branches (flow/histogram_unit/clock_tails.tcl), takes leaf
# drivers whose registers see a slow edge to the middle of their loads
# (flow/histogram_unit/clock_leaf_slew.tcl) and routes those changes alone,
# so that the repairs read routed clock wires. The slow pass puts a buffer
# ahead of each long wire whose far loads still see a slow edge after the
# slew repair (flow/histogram_unit/long_wire_slew.tcl).
#
# The third round trims the hold cells into the partitions' inputs again,
# and its fast passes guard only the nets within TOP_LAST_GUARD_PS of setup
# at SS. In run 022 the clock pass moved the top's mean clk_core arrival,
# to which the port delays refer, 28 ps earlier. The event inputs of the two
# east partitions then missed hold at FF by up to 7.5 ps with 108 to 120 ps
# of setup slack on the model, inside the 120 ps guard, while the west
# ones read 9 ps of setup on the model and -45.5 ps flat behind two top
# hold cells, with 35 ps of hold at FF.
#
# With the narrower guard, the third round's fast pass put HB4xp67 cells
# (34 ps at FF, 106 ps at SS) on east event inputs that missed hold by a
# few picoseconds, and flat setup there read -63.0 ps (run 024). A last
# pair of passes therefore lists the hold cells on the paths into the
# partitions' inputs within TOP_INPUT_SETUP_PS of setup at SS once more,
# takes them out or shrinks them where hold at FF allows, and routes what
# changed, under the 120 ps guard.
TOP_INPUT_SETUP_PS = 70
TOP_LAST_GUARD_PS = 100
TOP_FUNC_SDC = $(CURDIR)/constraints/histogram_unit.func.sdc
TOP_SHIFT_SDC = $(CURDIR)/constraints/histogram_unit.shift.sdc
TOP_CLOCK_BALANCE ?= $(CURDIR)/flow/histogram_unit/clock_balance.tcl
TOP_CLOCK_TAILS ?= $(CURDIR)/flow/histogram_unit/clock_tails.tcl
TOP_CLOCK_LEAF_SLEW ?= $(CURDIR)/flow/histogram_unit/clock_leaf_slew.tcl
TOP_LONG_WIRE_SLEW ?= $(CURDIR)/flow/histogram_unit/long_wire_slew.tcl
top_eco = $(top_views) ECO_HOLD_MARGIN=$(1) CHANNEL_CLOCK_LATENCY=$$(cat $(abspath $(TOP_VIEWS))/channel_histogram.latency)
final-histogram_unit: route-histogram_unit
	if [ ! $(TOP_RESULTS)/5_6_eco.odb -nt $(TOP_RESULTS)/5_route.odb ]; then \
		$(call orfs,histogram_unit,run RUN_SCRIPT=$(CURDIR)/flow/lib/refresh_abstracts.tcl \
			ABSTRACT_FROM=5_route ABSTRACT_TO=5_3_abstract RUN_LOG_NAME_STEM=5_3_abstract $(top_views)) && \
		$(call eco_pass,histogram_unit,5_3_abstract,5_4_eco_slow,5_4_eco_slow,slow,$(TOP_FUNC_SDC),$(call top_eco,10) ECO_ROUTE=0 ECO_REPAIR_DESIGN=1) && \
		$(call eco_pass,histogram_unit,5_4_eco_slow,5_4_eco_shift_slow,5_4_eco_shift_slow,slow,$(TOP_SHIFT_SDC),$(call top_eco,10) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_4_eco_shift_slow,5_5_eco_fast,5_5_eco_fast,fast,$(TOP_FUNC_SDC),$(call top_eco,5) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_5_eco_fast,5_6_eco,5_6_eco_shift_fast,fast,$(TOP_SHIFT_SDC),$(call top_eco,5)) && \
		test $(TOP_RESULTS)/5_6_eco.odb -nt $(TOP_RESULTS)/5_route.odb || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/5_10_eco.odb -nt $(TOP_RESULTS)/5_6_eco.odb ]; then \
		$(call eco_pass,histogram_unit,5_6_eco,5_7_eco_slow,5_7_eco_slow,slow,$(TOP_FUNC_SDC),$(call top_eco,10) ECO_ROUTE=0 \
			ECO_CLOCK_TCL=$(TOP_CLOCK_BALANCE) ECO_REPAIR_DESIGN=1 ECO_INPUT_SETUP_PS=$(TOP_INPUT_SETUP_PS)) && \
		$(call eco_pass,histogram_unit,5_7_eco_slow,5_8_eco_shift_slow,5_8_eco_shift_slow,slow,$(TOP_SHIFT_SDC),$(call top_eco,10) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_8_eco_shift_slow,5_9_eco_fast,5_9_eco_fast,fast,$(TOP_FUNC_SDC),$(call top_eco,5) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_9_eco_fast,5_10_eco,5_9_eco_shift_fast,fast,$(TOP_SHIFT_SDC),$(call top_eco,5) ECO_ROUTE_BASE=5_6_eco) && \
		test $(TOP_RESULTS)/5_10_eco.odb -nt $(TOP_RESULTS)/5_6_eco.odb || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/5_13_eco.odb -nt $(TOP_RESULTS)/5_10_eco.odb ]; then \
		$(call eco_pass,histogram_unit,5_10_eco,5_11_eco_clock,5_11_eco_clock,slow,$(TOP_FUNC_SDC),$(call top_eco,10) \
			ECO_CLOCK_ONLY=1 ECO_CLOCK_TCL=$(TOP_CLOCK_TAILS):$(TOP_CLOCK_LEAF_SLEW) ECO_ROUTE_BASE=5_10_eco) && \
		$(call eco_pass,histogram_unit,5_11_eco_clock,5_12_eco_slow,5_12_eco_slow,slow,$(TOP_FUNC_SDC),$(call top_eco,10) ECO_ROUTE=0 \
			ECO_REPAIR_DESIGN=1 ECO_SLEW_TCL=$(TOP_LONG_WIRE_SLEW) ECO_INPUT_SETUP_PS=$(TOP_INPUT_SETUP_PS) ECO_GUARD_PS=$(TOP_LAST_GUARD_PS)) && \
		$(call eco_pass,histogram_unit,5_12_eco_slow,5_12_eco_shift_slow,5_12_eco_shift_slow,slow,$(TOP_SHIFT_SDC),$(call top_eco,10) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_12_eco_shift_slow,5_13_eco_fast,5_13_eco_fast,fast,$(TOP_FUNC_SDC),$(call top_eco,5) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_13_eco_fast,5_13_eco,5_13_eco_shift_fast,fast,$(TOP_SHIFT_SDC),$(call top_eco,5) ECO_ROUTE_BASE=5_11_eco_clock) && \
		test $(TOP_RESULTS)/5_13_eco.odb -nt $(TOP_RESULTS)/5_10_eco.odb || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_13_eco.odb ]; then \
		$(call eco_pass,histogram_unit,5_13_eco,5_14_eco_slow,5_14_eco_slow,slow,$(TOP_FUNC_SDC),$(call top_eco,10) ECO_ROUTE=0 \
			ECO_INPUT_SETUP_PS=$(TOP_INPUT_SETUP_PS)) && \
		$(call eco_pass,histogram_unit,5_14_eco_slow,5_14_eco_fast,5_14_eco_fast,fast,$(TOP_FUNC_SDC),$(call top_eco,5) ECO_ROUTE=0) && \
		$(call eco_pass,histogram_unit,5_14_eco_fast,6_1_fill,5_14_eco_shift_fast,fast,$(TOP_SHIFT_SDC),$(call top_eco,5) ECO_ROUTE_BASE=5_13_eco) && \
		test $(TOP_RESULTS)/6_1_fill.odb -nt $(TOP_RESULTS)/5_13_eco.odb || exit 1; \
	fi
	$(call top_orfs,finish)
	$(call layout_image,$(TOP_RESULTS)/6_final.odb,$(BUILD)/histogram_unit/routed.png)

check-floorplan-histogram_unit:
	openroad -python -exit scripts/check_floorplan.py histogram_unit $(TOP_RESULTS)/3_place.odb

signoff-histogram_unit: final-histogram_unit
	$(MAKE) --no-print-directory signoff-run-histogram_unit
