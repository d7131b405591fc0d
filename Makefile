FLOW_HOME ?= /opt/orfs/flow
SHELL = /bin/bash
export FLOW_HOME
BUILD ?= build
NUM_CORES ?= 8
VIEWS = $(BUILD)/views
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# DFFHQx4 has no scan twin; the platform sets this list, so it is given here
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# stage keys by content (flow/lib/stage_keys.py): command, level, flow variables
stage_keys = python3 $(CURDIR)/flow/lib/stage_keys.py $(1) $(2) --results $(call results,$(2)) \
	$(patsubst CHANNEL_VIEWS_DIR=%,--views %,$(filter CHANNEL_VIEWS_DIR=%,$(3)))
orfs = kept=$$($(call stage_keys,kept,$(1),$(2))) && $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $$kept \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD)/$(1)) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	VIEWS_DIR=$(abspath $(VIEWS)) \
	$(2) && $(call stage_keys,record,$(1),$(2))
results = $(abspath $(BUILD)/$(1))/results/asap7/$(1)/base
# an ECO pass on a routed database (flow/lib/eco.tcl): level, from, to, log,
# corner, another mode's constraints, further flow variables
eco_pass = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	ECO_FROM=$(2) ECO_TO=$(3) RUN_LOG_NAME_STEM=$(4) CORNERS=$(5) ECO_MODE_SDC=$(6) \
	ECO_GUARD=5_4_eco.guard ECO_GUARD_PS=120 $(7))
# hold at the fast corner in both modes on the globally routed database,
# ahead of detailed routing (flow/lib/grt_hold.tcl), away from the nets
# within 120 ps of a setup miss at SS: level, further variables. The repair
# passes load the slow corner too, so that they weigh each delay cell against
# setup: with the fast corner alone, cells added one after another on a path
# took the top's event inputs to -162 ps at SS.
grt_hold_pass = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/grt_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_$(2) \
	CORNERS=$(3) GRT_FROM=$(4) GRT_TO=$(5) GRT_MODE_SDC=$(6) GRT_GUARD=5_1_grt.guard GRT_GUARD_PS=120 $(7))
grt_hold = results=$(call results,$(1)); \
	if [ ! $$results/5_1_grt.hold -nt $$results/4_cts.odb ]; then \
		cp $$results/5_1_grt.odb $$results/5_1_grt_slow.odb && cp $$results/5_1_grt.sdc $$results/5_1_grt_slow.sdc && \
		$(call grt_hold_pass,$(1),guard,slow,5_1_grt_slow,,,$(2)) && \
		$(call grt_hold_pass,$(1),fast,"slow fast",5_1_grt_slow,5_1_grt_fast,,$(2)) && \
		$(call grt_hold_pass,$(1),shift_fast,"slow fast",5_1_grt_fast,5_1_grt,$(CURDIR)/constraints/$(1).shift.sdc,$(2)) && \
		touch $$results/5_1_grt.hold && $(call stage_keys,record,$(1),$(2)) || exit 1; \
	fi
layout_image = DESIGN_ODB=$(1) LAYOUT_IMAGE=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/lib/save_layout.tcl

.PHONY: all
all: place-histogram_unit

# a macro view under a second library name, for the fast corner
$(BUILD)/%_fast.lib:
	mkdir -p $(@D)
	sed 's/^library *( *\([a-z0-9_]*\) *)/library(\1_fast)/' \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(notdir $*).lib > $@

# partition
.PHONY: synth-channel_histogram place-channel_histogram grt-channel_histogram views-channel_histogram
synth-channel_histogram: $(BUILD)/channel_histogram/fakeregfile_128x64_fast.lib
	$(call stage_keys,check,channel_histogram)
	$(call orfs,channel_histogram,synth)

place-channel_histogram: synth-channel_histogram
	$(call orfs,channel_histogram,place place_repair_timing)
	$(call layout_image,$(call results,channel_histogram)/3_6_place_repair_timing.odb,$(BUILD)/channel_histogram/placed.png)

grt-channel_histogram: place-channel_histogram
	$(call orfs,channel_histogram,cts grt)

views-channel_histogram: place-channel_histogram
	mkdir -p $(VIEWS)
	for corner in slow fast typical; do \
		DESIGN_ODB=$(call results,channel_histogram)/3_6_place_repair_timing.odb \
		SDC_FUNC=$(CURDIR)/constraints/channel_histogram.func.sdc \
		VIEW_CORNER=$$corner VIEWS=$(abspath $(VIEWS)) \
		$(OPENROAD) flow/lib/write_views.tcl || exit 1; \
	done

# top
# The top is built on the partition's final views, which TOP_VIEWS_TARGET
# writes into TOP_VIEWS. Both can be given on the command line, to place the
# top on views that already stand without running the partition's flow.
TOP_VIEWS_TARGET ?= views-final-channel_histogram
TOP_VIEWS ?= $(BUILD)/channel_histogram/views
top_orfs = $(call orfs,histogram_unit,$(1) CHANNEL_VIEWS_DIR=$(abspath $(TOP_VIEWS)))

.PHONY: synth-histogram_unit place-histogram_unit
synth-histogram_unit: $(TOP_VIEWS_TARGET) $(BUILD)/histogram_unit/fakeram_256x64_fast.lib
	$(call stage_keys,check,histogram_unit,CHANNEL_VIEWS_DIR=$(abspath $(TOP_VIEWS)))
	$(call top_orfs,synth)

# no repair before the tree: the partitions' clock latency would turn into hold buffers
place-histogram_unit: synth-histogram_unit
	$(call top_orfs,place)
	$(call layout_image,$(call results,histogram_unit)/3_place.odb,$(BUILD)/histogram_unit/placed.png)

# the README's small picture of the routed top
.PHONY: doc-images
doc-images: final-histogram_unit
	DESIGN_ODB=$(call results,histogram_unit)/6_final.odb LAYOUT_IMAGE=$(abspath doc/images/histogram_unit_routed.png) \
		LAYOUT_PIXELS=480 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/lib/save_layout.tcl

# continuous integration: the partition through global placement
.PHONY: ci-place check-floorplan
ci-place: $(BUILD)/channel_histogram/fakeregfile_128x64_fast.lib
	$(call orfs,channel_histogram,$(call results,channel_histogram)/3_3_place_gp.odb)
	set -o pipefail; for mode in func shift; do \
		DESIGN_ODB=$(call results,channel_histogram)/3_3_place_gp.odb \
		CHECK_SDC=$(CURDIR)/constraints/channel_histogram.$$mode.sdc \
		$(OPENROAD) flow/lib/ci_check.tcl 2>&1 | tee $(BUILD)/channel_histogram/ci_$$mode.log || exit 1; \
		if grep -E "FAIL|'[^']+' not found|unconstrained endpoint|Error" $(BUILD)/channel_histogram/ci_$$mode.log; then \
			echo "ci-place: $$mode mode failed"; exit 1; fi; \
	done

# the partition's pin positions (flow/channel_histogram/pin_positions.tcl)
# written again from its placed layout, a header of the file's own ahead
.PHONY: pin-positions-channel_histogram
pin-positions-channel_histogram: place-channel_histogram
	echo 'read_db $(call results,channel_histogram)/3_place.odb; write_pin_placement $(BUILD)/channel_histogram/pin_positions.tcl' > $(BUILD)/channel_histogram/pin_positions_write.tcl
	$(OPENROAD) $(BUILD)/channel_histogram/pin_positions_write.tcl
	{ sed -n '/^#/p' flow/channel_histogram/pin_positions.tcl; grep -v '^#' $(BUILD)/channel_histogram/pin_positions.tcl | sort -t' ' -k3,3V; } > $(BUILD)/channel_histogram/pin_positions.new
	mv $(BUILD)/channel_histogram/pin_positions.new flow/channel_histogram/pin_positions.tcl

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py channel_histogram $(call results,channel_histogram)/3_6_place_repair_timing.odb

# both levels to GDS, the signoff command on each, then the own checks and
# reports; every step runs, and any failure fails the target
# The partition is built on NUM_CORES threads. Its sign-off run then goes
# beside the top's build, which reads only the partition's views, on 4 jobs
# beside the top's TOP_CORES threads, which fill the 15 cores. The thread
# counts are fixed, since a run repeats exactly only at the same count. The
# top's sign-off run waits for the partition's, since its levels check and
# its power read the partition's run, and so do the own checks, which read
# both runs' netlists and parasitics. It has the machine to itself, on
# TOP_SIGNOFF_JOBS.
.PHONY: signoff signoff-run-channel_histogram signoff-run-histogram_unit
signoff: views-final-channel_histogram
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory signoff-run-channel_histogram > $(BUILD)/signoff/channel_histogram.log 2>&1 & partition=$$!; \
	failed=""; built=1; \
	$(MAKE) --no-print-directory final-histogram_unit NUM_CORES=$(TOP_CORES) || { failed=" final-histogram_unit"; built=0; }; \
	wait $$partition || failed="$$failed signoff-run-channel_histogram"; \
	tail -n 40 $(BUILD)/signoff/channel_histogram.log; \
	if [ $$built = 1 ]; then \
		$(MAKE) --no-print-directory signoff-run-histogram_unit SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) || failed="$$failed signoff-run-histogram_unit"; \
	fi; \
	if [ $$built = 1 ]; then \
		for step in $(CHECKS); do \
			$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		done; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# explicit rules: make skips pattern rules for phony targets
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_JOBS ?= 4
TOP_CORES ?= 11
TOP_SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
signoff-run-channel_histogram:
	signoff run signoff/channel_histogram.toml --out $(BUILD)/signoff/channel_histogram -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-histogram_unit: power-sources-histogram_unit
	signoff run signoff/histogram_unit.toml --out $(BUILD)/signoff/histogram_unit -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the chip feed points of the top's drop analysis, from its finished grid and
# the M8 pitch of the integration notes
.PHONY: power-sources-histogram_unit
power-sources-histogram_unit:
	DESIGN_ODB=$(call results,histogram_unit)/6_final.odb M8_PITCH=21.6 \
		SOURCES_FILE=$(CURDIR)/signoff/histogram_unit.sources.toml \
		$(OPENROAD) flow/histogram_unit/power_sources.tcl
	grep -q '^sources.VDD = \[\["M7"' signoff/histogram_unit.sources.toml
	grep -q '^sources.VSS = \[\["M7"' signoff/histogram_unit.sources.toml

.PHONY: clean
clean:
	rm -rf $(BUILD)/channel_histogram $(BUILD)/histogram_unit $(VIEWS)
include flow/partition_route.mk
include scripts/checks.mk
include ci.mk
include flow/top_route.mk
include flow/handoff.mk
