ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_correction
RTL := $(addprefix $(ROOT)/rtl/,hist_pkg.sv normaliser.sv reciprocal_table.sv log_table.sv pileup_correction.sv level_merge.sv)
LEVEL ?= $(ROOT)/tests/cases/correction_level.hex
MERGE ?= $(ROOT)/tests/cases/correction_merge.hex

.PHONY: run clean

run: $(BUILD)/Vcorrection_tb
	$(BUILD)/Vcorrection_tb +level=$(LEVEL) +merge=$(MERGE)

$(BUILD)/Vcorrection_tb: $(RTL) correction_tb.sv
	verilator --binary --timing -j 2 -Wno-fatal --top-module correction_tb \
	  --Mdir $(BUILD) -o Vcorrection_tb $(RTL) correction_tb.sv

clean:
	rm -rf $(BUILD)
