SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../..)
BUILD ?= $(ROOT)/build
CASES = $(ROOT)/tests/cases
OUT = $(BUILD)/scan/sim

DB ?= $(BUILD)/tcf_chip/placed.odb
CHAINS ?= $(BUILD)/tcf_chip/scan_chains.txt
SYNTH ?= $(BUILD)/tcf_chip/synth.v

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODELS = $(OUT)/cells.v $(HERE)/physical_cells.v $(SRAM_MODELS)
IVERILOG = iverilog -g2012 -DFUNCTIONAL -Wno-timescale
OPENROAD = openroad -no_init -exit -threads 4
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: all shift capture capture-reset reset-glitch xcheck xcheck-synth broken-chain xcheck-unreset reset-glitch-mux
all: shift capture capture-reset reset-glitch xcheck broken-chain xcheck-unreset reset-glitch-mux

# cell models and netlists
$(OUT)/cells.v: $(HERE)/liberty_models.py $(LIBERTY)
	@mkdir -p $(@D)
	python3 $< $@ $(LIBERTY)

$(OUT)/good/netlist.v: $(DB) $(HERE)/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(DB) SCAN_NETLIST=$@ $(OPENROAD) $(HERE)/write_netlist.tcl > $(@D)/netlist.log 2>&1

$(OUT)/broken/netlist.v: $(DB) $(CHAINS) $(HERE)/write_netlist.tcl $(CASES)/scan_broken_chain.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(DB) SCAN_NETLIST=$@ SCAN_CASE=$(CASES)/scan_broken_chain.tcl TCF_SCAN_CHAINS_FILE=$(CHAINS) \
	  $(OPENROAD) $(HERE)/write_netlist.tcl > $(@D)/netlist.log 2>&1

$(OUT)/unreset/netlist.v: $(DB) $(HERE)/write_netlist.tcl $(CASES)/xcheck_unreset_flop.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(DB) SCAN_NETLIST=$@ SCAN_CASE=$(CASES)/xcheck_unreset_flop.tcl \
	  $(OPENROAD) $(HERE)/write_netlist.tcl > $(@D)/netlist.log 2>&1

$(OUT)/chains.vh: $(HERE)/chain_probes.py $(CHAINS)
	@mkdir -p $(@D)
	python3 $< $(CHAINS) $@ $(@D)/watchers.vh

# simulators
$(OUT)/%/scan.vvp: $(OUT)/%/netlist.v $(OUT)/chains.vh $(HERE)/scan_tb.v $(MODELS)
	$(IVERILOG) -I$(OUT) -s scan_tb -o $@ $(HERE)/scan_tb.v $< $(MODELS)

$(OUT)/%/xcheck.vvp: $(OUT)/%/netlist.v $(HERE)/xcheck_tb.v $(MODELS)
	$(IVERILOG) -s xcheck_tb -o $@ $(HERE)/xcheck_tb.v $< $(MODELS)

$(OUT)/synth/xcheck.vvp: $(SYNTH) $(HERE)/xcheck_tb.v $(MODELS)
	@mkdir -p $(@D)
	$(IVERILOG) -s xcheck_tb -o $@ $(HERE)/xcheck_tb.v $< $(MODELS)

# runs
shift capture capture-reset: %: $(OUT)/good/scan.vvp
	vvp -n $< +test=$(subst -,_,$@) | tee $(OUT)/$@.log

reset-glitch: $(OUT)/good/netlist.v $(HERE)/reset_glitch.py
	python3 $(HERE)/reset_glitch.py $< $(LIBERTY) | tee $(OUT)/$@.log

xcheck: $(OUT)/good/xcheck.vvp
	vvp -n $< | tee $(OUT)/$@.log

xcheck-synth: $(OUT)/synth/xcheck.vvp
	vvp -n $< | tee $(OUT)/$@.log

# bad inputs: each run must fail on its own checks, not on a tool error
define expect_failure
	@mkdir -p $(OUT)
	@if $(1) > $(OUT)/$@.log 2>&1; then \
	  echo "FAIL $@ was accepted"; echo "0 passed, 1 failed"; exit 1; \
	elif grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(OUT)/$@.log; then \
	  grep '^FAIL' $(OUT)/$@.log; echo "PASS $@ was rejected"; echo "1 passed, 0 failed"; \
	else \
	  tail -5 $(OUT)/$@.log; echo "FAIL $@ did not run to its checks"; echo "0 passed, 1 failed"; exit 1; \
	fi
endef

broken-chain: $(OUT)/broken/scan.vvp
	$(call expect_failure,vvp -n $< +test=shift)

xcheck-unreset: $(OUT)/unreset/xcheck.vvp
	$(call expect_failure,vvp -n $<)

reset-glitch-mux: $(CASES)/reset_glitch_mux.v $(HERE)/reset_glitch.py
	$(call expect_failure,python3 $(HERE)/reset_glitch.py $< $(LIBERTY))
