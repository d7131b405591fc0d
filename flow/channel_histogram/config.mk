BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME = channel_histogram
export DESIGN_NICKNAME = channel_histogram
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(shell python3 $(PROJECT_DIR)/flow/lib/design_files.py $(PROJECT_DIR)/designs/channel_histogram.json)
export SDC_FILE = $(PROJECT_DIR)/constraints/channel_histogram.func.sdc
export SDC_FUNC = $(SDC_FILE)
export SDC_SHIFT = $(PROJECT_DIR)/constraints/channel_histogram.shift.sdc
export SCAN_EN = flow

# level memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# corners
# OpenSTA keeps the first of two libraries with one name, so the fast corner
# reads a renamed copy of the memories' only view, made by the Makefile
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/fakeregfile_128x64_fast.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/channel_histogram/setup.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# 890 sites by 607 rows: the finished cells and memories of 4,415 um2 fill
# 56.06% of it (608 rows would break the die-area goal)
export DIE_AREA = 0 0 49.14 166.05
export CORE_AREA = 0.54 1.08 48.6 164.97
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/channel_histogram/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/channel_histogram/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_replace.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/channel_histogram/power_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lib/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/keep_clock_sources.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/connect_supplies.tcl

# clock tree and repair
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/channel_histogram/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lib/clock_tree_repair.tcl

# reports
export SKIP_REPORT_METRICS = 1
# the final extraction with the platform's via resistances
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/lib/via_resistance.tcl
