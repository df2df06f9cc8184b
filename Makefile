SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
DESIGN = tcf_chip
OUT = $(BUILD)/$(DESIGN)
STAMPS = $(BUILD)/stamps
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN).mk WORK_HOME=$(abspath $(BUILD))/orfs
OPENROAD = openroad -no_init -exit

.PHONY: all synth floorplan place ci-flow check-floorplan test-check-floorplan early clean FORCE
all: ci-flow

# A stage is redone when the content of its inputs changes, never by file date:
# its stamp holds the sums of its files, the tool version and the settings given
# on the command line, and is rewritten only when they differ. Each stage depends
# on its stamp and on the result of the stage before it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); echo '$(MAKEOVERRIDES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.v)))
SDC = constraints/$(DESIGN)_flow.sdc constraints/$(DESIGN)_common.sdc
SETUP = flow/$(DESIGN).mk
SYNTH_INPUTS = $(RTL) $(SDC) $(SETUP) flow/synth.mk flow/synth_keep_pads.tcl
FLOORPLAN_INPUTS = $(SETUP) flow/floorplan.mk flow/place.mk flow/outline.tcl flow/pad_rules.tcl \
  flow/pad_ring.tcl flow/sram_band.tcl flow/sram_keepout.tcl flow/tracks.tcl flow/route_layers.tcl \
  flow/scan.tcl flow/pdn.tcl flow/pdn_pads.tcl
PLACE_INPUTS = $(SETUP) flow/place.mk flow/pre_detail_place.tcl

# synthesis
synth: $(OUT)/synth.v

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),yosys -V)

$(OUT)/synth.v: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan: outline, pad ring, sram band, scan flops, power grid
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sum: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),openroad -version)

$(ORFS_RESULTS)/2_floorplan.odb: $(OUT)/synth.v $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

# placement, legalized, before the clock tree
place: $(OUT)/placed.odb

$(STAMPS)/place.sum: FORCE
	$(call stamp,$(PLACE_INPUTS),openroad -version)

$(OUT)/placed.odb: $(ORFS_RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.sdc $(OUT)/placed.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@

# clock tree, routing and gds

# checks on the placed design
ci-flow: $(OUT)/placed.odb
	$(ORFS) TCF_PLACED=$(abspath $<) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks run

PLAN = $(SETUP) flow/floorplan.mk
CHECK_FLOORPLAN = $(OPENROAD) flow/check_floorplan.tcl

check-floorplan: $(OUT)/placed.odb
	TCF_PLACED=$< TCF_SETTINGS="$(PLAN)" $(CHECK_FLOORPLAN) 2>&1 | tee $(OUT)/check_floorplan.log

# each case holds one wrong setting, which the floorplan check must reject
test-check-floorplan: $(OUT)/placed.odb
	@for case in tests/cases/floorplan_*.mk; do \
	  log=$(OUT)/$$(basename $$case .mk).log; \
	  if TCF_PLACED=$< TCF_SETTINGS="$(PLAN) $$case" $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "FAIL $$case was accepted"; exit 1; \
	  fi; \
	  grep '^MISS' $$log; echo "PASS $$case was rejected"; \
	done

# sign-off
early: $(OUT)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff/early

# verification
.PHONY: unit model function ci

unit:
	tests/unit/run.sh

# murphi models of the fifo reset handshake and the record buffer; outside CI
MODELS = fifo_reset record_buffer

model:
	@mkdir -p $(BUILD)/model
	@for name in $(MODELS); do \
	  rumur --deadlock-detection off --output $(BUILD)/model/$$name.c model/$$name.m && \
	  cc -O2 -mcx16 -o $(BUILD)/model/$$name $(BUILD)/model/$$name.c -lpthread && \
	  timeout 300 $(BUILD)/model/$$name --threads 4 > $(BUILD)/model/$$name.log 2>&1; \
	  grep -q 'No error found' $(BUILD)/model/$$name.log || { echo "FAIL model $$name"; exit 1; }; \
	  echo "PASS model $$name: $$(grep -m1 'states,' $(BUILD)/model/$$name.log | sed 's/^ *//')"; \
	done

# the bench on RTL, with mutants; the rest of the sign-off runs under make signoff
FUNCTION_CHECKS = lock,design,bench

function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

CI_STEPS = unit function ci-flow early check-floorplan test-check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED step $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/orfs $(OUT) $(STAMPS)
