# The project's own checks, for what the signoff command does not measure.

BUILD ?= build
PARTITION_NAME ?= channel_histogram
TOP_NAME ?= histogram_unit
SIGNOFF_OUT ?= $(BUILD)/signoff
PARTITION_RESULTS ?= $(BUILD)/$(PARTITION_NAME)/results/asap7/$(PARTITION_NAME)/base
TOP_RESULTS ?= $(BUILD)/$(TOP_NAME)/results/asap7/$(TOP_NAME)/base

# final netlists and parasitics as signoff writes them
PARTITION_FINAL_NETLIST ?= $(SIGNOFF_OUT)/$(PARTITION_NAME)/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/$(TOP_NAME)/layout/final.v
PARTITION_SPEF_DIR ?= $(SIGNOFF_OUT)/$(PARTITION_NAME)/parasitics
TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/$(TOP_NAME)/parasitics
CHECK_MODES ?= func shift
CHECK_CORNERS ?= SS FF

# scan: the stitched netlists
SCAN_PARTITION_NETLIST ?= $(PARTITION_FINAL_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)

# floorplan: the finished partition, whose utilization the specification
# sets, and the placed top, whose channels the floorplan sets
PARTITION_FINAL_ODB ?= $(PARTITION_RESULTS)/6_final.odb
TOP_PLACED_ODB ?= $(TOP_RESULTS)/3_place.odb

CROSSING_SKEW_REPORT ?= $(BUILD)/reports/crossing_skew.rpt
CROSSING_SKEW_DATA ?= $(BUILD)/reports/crossing_skew
LOOP_LATENCY_REPORT ?= $(BUILD)/reports/loop_latency.rpt

# the loop latency's bench and gate-level runs, as signoff leaves them
LOOP_TOP_OUT ?= $(SIGNOFF_OUT)/$(TOP_NAME)
LOOP_PARTITION_OUT ?= $(SIGNOFF_OUT)/$(PARTITION_NAME)

# generated summaries for the documents, named after the run they measure
REPORT_RUN ?= the last make signoff
CROSSING_SKEW_SUMMARY ?= doc/reports/crossing_skew.rst
LOOP_LATENCY_SUMMARY ?= doc/reports/loop_latency.rst

# a Tcl test input sourced into each flat session, for showing that a check fails
FLAT_INJECT ?=

flat_inputs = --top $(TOP_NAME) --partition $(PARTITION_NAME) \
	--top-netlist $(TOP_FINAL_NETLIST) --partition-netlist $(PARTITION_FINAL_NETLIST) \
	--top-spef $(TOP_SPEF_DIR)/$(2).spef --partition-spef $(PARTITION_SPEF_DIR)/$(2).spef \
	--mode $(1) --corner $(2) --sdc constraints/$(TOP_NAME).$(1).sdc $(if $(FLAT_INJECT),--inject $(FLAT_INJECT))

CHECKS = check-four-state-reset check-scan-shift check-flat-timing report-crossing-skew \
	check-insertion-delay check-floorplan-figures check-vt-mix check-clock-slew \
	report-loop-latency

.PHONY: $(CHECKS) check-crossing-skew

# four-state reset: the final netlists that make signoff builds, the
# partition's standing for each block in the top's
FOUR_STATE_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FOUR_STATE_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v

check-four-state-reset:
	python3 scripts/four_state_reset.py --top-netlist $(FOUR_STATE_TOP_NETLIST) \
		--partition-netlist $(FOUR_STATE_PARTITION_NETLIST) --work $(BUILD)/scripts/four_state

check-scan-shift:
	python3 scripts/scan_shift.py --top $(PARTITION_NAME) --chains 8 \
		--netlist $(SCAN_PARTITION_NETLIST) --work $(BUILD)/scripts/scan_shift
	python3 scripts/scan_shift.py --top $(TOP_NAME) --chains 9 \
		--netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) --work $(BUILD)/scripts/scan_shift

# The top is signed off on the partition's Liberty models, so each session
# also times the boundary on the model and compares it with flat. MODEL_INJECT
# is a Tcl test input for the model session, for showing that this fails.
PARTITION_VIEWS ?= $(BUILD)/$(PARTITION_NAME)/views
MODEL_INJECT ?=
FLAT_THREADS ?= 4

check-flat-timing:
	status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		python3 scripts/flat_sta.py flat_timing $(call flat_inputs,$$mode,$$corner) \
			--views $(PARTITION_VIEWS) $(if $(MODEL_INJECT),--model-inject $(MODEL_INJECT)) --threads $(FLAT_THREADS) \
			--work $(BUILD)/scripts/flat || status=1; \
	done; done; \
	python3 scripts/flat_sta.py model_table \
		$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),--data $(BUILD)/scripts/flat/flat_timing/$(mode)_$(corner)/model_correlation.data)) \
		|| status=1; exit $$status

# crossings among the core clocks exist in the functional mode only, and are
# checked at both corners because the divided branches spread differently
check-crossing-skew:
	mkdir -p $(dir $(CROSSING_SKEW_REPORT)) $(dir $(CROSSING_SKEW_DATA))
	rm -f $(CROSSING_SKEW_REPORT) $(foreach corner,$(CHECK_CORNERS),$(CROSSING_SKEW_DATA).$(corner).data)
	status=0; for corner in $(CHECK_CORNERS); do \
		python3 scripts/flat_sta.py crossing_skew $(call flat_inputs,func,$$corner) \
			--report $(CROSSING_SKEW_REPORT).$$corner --data $(CROSSING_SKEW_DATA).$$corner.data \
			--work $(BUILD)/scripts/flat || status=1; \
		if [ -f $(CROSSING_SKEW_REPORT).$$corner ]; then \
			cat $(CROSSING_SKEW_REPORT).$$corner >> $(CROSSING_SKEW_REPORT); rm $(CROSSING_SKEW_REPORT).$$corner; fi; \
	done; exit $$status

# the same sessions, then the summary from their figures, which fails on a
# figure over its limit or a corner that did not finish
report-crossing-skew:
	@test -n "$(REPORT_RUN)" || { echo "report-crossing-skew: FAIL: no run name, give REPORT_RUN"; exit 1; }
	status=0; $(MAKE) --no-print-directory check-crossing-skew || status=1; \
	python3 scripts/flat_sta.py crossing_report --run "$(REPORT_RUN)" \
		$(foreach corner,$(CHECK_CORNERS),--data $(CROSSING_SKEW_DATA).$(corner).data) \
		--full-report $(CROSSING_SKEW_REPORT) --summary $(CROSSING_SKEW_SUMMARY) || status=1; \
	exit $$status

check-insertion-delay:
	python3 scripts/flat_sta.py insertion_delay $(call flat_inputs,func,SS) --work $(BUILD)/scripts/flat

check-floorplan-figures:
	PARTITION_ODB=$(PARTITION_FINAL_ODB) TOP_ODB=$(TOP_PLACED_ODB) PARTITION=$(PARTITION_NAME) \
		timeout 900 openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl; \
	status=$$?; if [ $$status -eq 124 ]; then echo "floorplan_figures: FAIL: openroad timed out after 900 s"; fi; exit $$status

check-vt-mix:
	python3 scripts/vt_mix.py --partition $(PARTITION_NAME) --top $(TOP_NAME) \
		--partition-netlist $(PARTITION_FINAL_NETLIST) --top-netlist $(TOP_FINAL_NETLIST) \
		--work $(BUILD)/scripts/vt_mix

check-clock-slew:
	status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		python3 scripts/flat_sta.py clock_slew $(call flat_inputs,$$mode,$$corner) \
			--work $(BUILD)/scripts/flat || status=1; \
	done; done; exit $$status

# the loop latency that the sign-off benches measured, run by run, on RTL
# and on each level's final netlist
report-loop-latency:
	@test -n "$(REPORT_RUN)" || { echo "report-loop-latency: FAIL: no run name, give REPORT_RUN"; exit 1; }
	python3 scripts/loop_latency.py --level $(TOP_NAME)=$(LOOP_TOP_OUT) --level $(PARTITION_NAME)=$(LOOP_PARTITION_OUT) \
		--limits signoff/$(TOP_NAME).limits.toml --run "$(REPORT_RUN)" \
		--report $(LOOP_LATENCY_REPORT) --summary $(LOOP_LATENCY_SUMMARY)
