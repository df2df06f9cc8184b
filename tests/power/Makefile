SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../..)
BUILD ?= $(ROOT)/build
OUT ?= $(BUILD)/power
DB ?= $(BUILD)/tcf_chip/final.odb

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN = $(ROOT)/tests/scan
BENCH = $(ROOT)/tb/tcf_model.sv $(ROOT)/tb/tcf_tb.sv
MODELS = $(OUT)/cells.v $(SCAN)/physical_cells.v $(SRAM_MODELS)
OPENROAD = openroad -no_init -exit -threads 4
WORKLOADS = virus virus_data
export PYTHONDONTWRITEBYTECODE = 1

# the bond pads' inout pin sits on the chip's input ports, which verilator
# takes for an assignment to an input unless ASSIGNIN is off
VERILATOR = verilator --binary --timing -j 4 --trace-saif --trace-underscore -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-ASSIGNIN

.PHONY: all
all: $(foreach workload,$(WORKLOADS),$(OUT)/$(workload).saif)

# cell models and the netlist of the database
$(OUT)/cells.v: $(SCAN)/liberty_models.py $(LIBERTY)
	@mkdir -p $(@D)
	python3 $< $@ $(LIBERTY)

$(OUT)/netlist.v: $(DB) $(SCAN)/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(DB) SCAN_NETLIST=$@ $(OPENROAD) $(SCAN)/write_netlist.tcl > $(OUT)/netlist.log 2>&1

# the bench around the netlist, with a dump of the dut alone
$(OUT)/sim/Vtcf_tb: $(OUT)/netlist.v $(MODELS) $(BENCH) $(HERE)/activity.vlt $(HERE)/activity_dump.sv
	rm -rf $(@D)
	$(VERILATOR) --prefix Vtcf_tb -Mdir $(@D) $(HERE)/activity.vlt $(HERE)/activity_dump.sv $(BENCH) \
	  $(OUT)/netlist.v $(MODELS) > $(OUT)/verilator.log 2>&1 || { tail -20 $(OUT)/verilator.log; exit 1; }

# whole runs at the core period, each of which must pass the bench
$(OUT)/%.saif: $(OUT)/sim/Vtcf_tb
	$< +test=$* +period_ns=7.5 +saif=$@.part > $(OUT)/$*.log 2>&1 || { tail -5 $(OUT)/$*.log; exit 1; }
	@if grep -q 'BENCH FAIL' $(OUT)/$*.log || ! grep -qx 'BENCH PASS' $(OUT)/$*.log; then \
	  grep -m5 'BENCH' $(OUT)/$*.log; echo "the netlist failed the bench in test=$*"; exit 1; fi
	mv $@.part $@
	@grep -E '^(FIGURE|BENCH)|finish at' $(OUT)/$*.log
