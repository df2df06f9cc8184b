SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
DESIGN = tcf_chip
OUT = $(BUILD)/$(DESIGN)

# the layout that the own checks and the hand-off read: final, the base, or
# antenna, the antenna ECO's
LAYOUT ?= final
STAMPS = $(BUILD)/stamps
ORFS_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/ihp-sg13g2/$(DESIGN)/base
ORFS = env TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN).mk WORK_HOME=$(abspath $(BUILD))/orfs
OPENROAD = openroad -no_init -exit

.PHONY: all synth floorplan place cts global-route route eco eco-timing gds final antenna-eco check-clocks check-tm2 test-check-tm2 ir-map ci-flow check-floorplan test-check-floorplan early clean FORCE
all: ci-flow

# A stage is redone when the content of its inputs changes, never by file date:
# its stamp holds the sums of its files, the tool version and the settings given
# on the command line, and is rewritten only when they differ. Each stage depends
# on its stamp and on the result of the stage before it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); echo '$(filter-out $(REPORT_SETTINGS),$(MAKEOVERRIDES))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the work area and the settings of reports, which no stage reads
REPORT_SETTINGS = BUILD=% OTHER=% LAYOUT=% PICTURE_% SIGNOFF_% TIMING_% VIRUS_%

RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.v)))
SDC = constraints/$(DESIGN)_flow.sdc constraints/$(DESIGN)_common.sdc
SETUP = flow/$(DESIGN).mk
SYNTH_INPUTS = $(RTL) $(SDC) $(SETUP) flow/synth.mk flow/synth_keep_pads.tcl
FLOORPLAN_INPUTS = $(SETUP) flow/floorplan.mk flow/place.mk flow/outline.tcl flow/pad_rules.tcl \
  flow/pad_ring.tcl flow/sram_band.tcl flow/sram_keepout.tcl flow/tracks.tcl flow/route_layers.tcl \
  flow/scan.tcl flow/pdn.tcl flow/pdn_pads.tcl
PLACE_INPUTS = $(SETUP) flow/place.mk flow/pre_detail_place.tcl flow/scan_stitch.tcl
CTS_INPUTS = $(SETUP) $(SDC) flow/cts.mk flow/pre_cts.tcl flow/record_delay.tcl flow/clock_gates.tcl \
  flow/clock_trunks.tcl flow/post_cts.tcl flow/clock_balance.tcl
ROUTE_INPUTS = $(SETUP) flow/route.mk flow/route_layers.tcl flow/pre_global_route.tcl flow/sram_antenna.tcl flow/post_global_route.tcl flow/pre_detail_route.tcl \
  flow/post_detail_route.tcl
GDS_INPUTS = $(SETUP) flow/gds.mk flow/fill_front_end.py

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
	cp $(ORFS_RESULTS)/scan_chains.txt $(OUT)/scan_chains.txt
	cp $(ORFS_RESULTS)/3_place.odb $@

# clock trees from the pads, leaf trees, then timing repair on the built trees
cts: $(OUT)/cts.odb

$(STAMPS)/cts.sum: FORCE
	$(call stamp,$(CTS_INPUTS),openroad -version)

$(OUT)/cts.odb: $(OUT)/placed.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@

# global route with repair and antenna diodes; the router stops on overflow,
# and detailed routing starts only where the slack passed the limits of route.mk
global-route: $(OUT)/global_routed.odb

$(STAMPS)/route.sum: FORCE
	$(call stamp,$(ROUTE_INPUTS),openroad -version)

$(OUT)/global_routed.odb: $(OUT)/cts.odb $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt
	cat $(ORFS_REPORTS)/5_1_grt_slack.txt
	grep -qx 'gate pass' $(ORFS_REPORTS)/5_1_grt_slack.txt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

# detailed routing, with the fill cells placed ahead of it
route: $(OUT)/routed.odb

$(OUT)/routed.odb: $(OUT)/global_routed.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

# repair on the routed database with extracted parasitics, and incremental
# routing of the nets it touched
ECO_INPUTS = $(SETUP) flow/eco.mk flow/eco.tcl flow/order.tcl flow/eco_clock.tcl flow/eco_electrical.tcl flow/post_detail_route.tcl
include flow/eco.mk

eco: $(OUT)/eco.odb

$(STAMPS)/eco.sum: FORCE
	$(call stamp,$(ECO_INPUTS),openroad -version; signoff --version)

ROUTED_SPEF = $(abspath $(BUILD))/signoff/routed_parasitics/parasitics

$(OUT)/eco.odb: $(OUT)/routed.odb $(STAMPS)/eco.sum
	signoff run signoff/$(DESIGN).toml --only parasitics -D layout=routed --out $(BUILD)/signoff/routed_parasitics
	cp $< $(ORFS_RESULTS)/5_route.odb
	TCF_ECO_SPEF_SLOW=$(ROUTED_SPEF)/slow_1p08V_125C.spef TCF_ECO_SPEF_FAST=$(ROUTED_SPEF)/fast_1p32V_m40C.spef \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	grep -E '^(worst slack|tns|eco:)' $(BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base/5_4_eco.log
	cp $(ORFS_RESULTS)/eco.odb $@

# a second round on the first round's database, against sign-off's own
# parasitics of it, one SPEF per corner, with only the touched nets routed
# again. It runs TCF_ECO_TIMING_PASSES times, each pass on the last one's
# database and the sign-off's parasitics of it
ECO_TIMING_INPUTS = $(SETUP) flow/eco.mk flow/eco_timing.mk flow/eco_timing.tcl flow/order.tcl flow/eco_clock_typical.tcl \
  flow/corner_views.tcl constraints/$(DESIGN)_func.sdc flow/post_detail_route.tcl
include flow/eco_timing.mk
ECO_LOGS = $(BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/base

eco-timing: $(OUT)/eco_timing.odb

$(STAMPS)/eco_timing.sum: FORCE
	$(call stamp,$(ECO_TIMING_INPUTS),openroad -version; signoff --version)

$(OUT)/eco_timing.odb: $(OUT)/eco.odb $(STAMPS)/eco_timing.sum
	@layout=eco; for pass in $$(seq 1 $(TCF_ECO_TIMING_PASSES)); do \
	  spef=$(abspath $(BUILD))/signoff/$${layout}_parasitics/parasitics; \
	  echo "eco-timing pass $$pass on $$layout"; \
	  signoff run signoff/$(DESIGN).toml --only parasitics -D layout=$$layout --out $(BUILD)/signoff/$${layout}_parasitics \
	    > $(OUT)/$${layout}_parasitics.log 2>&1 || { tail -5 $(OUT)/$${layout}_parasitics.log; exit 1; }; \
	  TCF_ROOT=$(CURDIR) TCF_DB=$(OUT)/$$layout.odb TCF_SPEF=$$spef/typ_1p20V_25C.spef TCF_LIST=$(OUT)/eco_clock_typical.txt \
	    $(OPENROAD) flow/eco_clock_typical.tcl > $(OUT)/eco_clock_typical.log 2>&1 || { tail -5 $(OUT)/eco_clock_typical.log; exit 1; }; \
	  grep '^eco:' $(OUT)/eco_clock_typical.log; \
	  cp $(OUT)/$$layout.odb $(ORFS_RESULTS)/5_route.odb; \
	  TCF_ECO_SPEF_SLOW=$$spef/slow_1p08V_125C.spef TCF_ECO_SPEF_FAST=$$spef/fast_1p32V_m40C.spef \
	    TCF_ECO_CLOCK_TYPICAL=$(abspath $(OUT))/eco_clock_typical.txt \
	    $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_timing_$$pass run > /dev/null || exit 1; \
	  grep -E '^(worst slack|tns|eco:)' $(ECO_LOGS)/5_5_eco_timing_$$pass.log; \
	  layout=eco_timing_$$pass; cp $(ORFS_RESULTS)/eco_timing.odb $(OUT)/$$layout.odb; \
	done; cp $(OUT)/$$layout.odb $@

# gds: final database and report, seal ring, stream, then metal and front-end fill
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KLAYOUT_KIT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
ORFS_OBJECTS = $(BUILD)/orfs/objects/ihp-sg13g2/$(DESIGN)/base
GDS_DIR = $(BUILD)/gds

gds: $(GDS_DIR)/$(DESIGN).gds

$(STAMPS)/gds.sum: FORCE
	$(call stamp,$(GDS_INPUTS),klayout -v)

$(GDS_DIR)/$(DESIGN).gds: $(OUT)/eco_timing.odb $(STAMPS)/gds.sum
	@mkdir -p $(@D) $(ORFS_OBJECTS)
	cp $< $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-finish
	@# the seal ring cell takes its width along y and its height along x
	read width height < <(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit, $$8 / unit; exit }' \
	  $(ORFS_RESULTS)/6_final.def) && \
	  $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	  -rd output=$(ORFS_OBJECTS)/sealring.gds > $(GDS_DIR)/sealring.log 2>&1
	$(ORFS) do-gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(GDS_DIR)/metal_fill.gds \
	  $(ORFS_RESULTS)/6_final.gds > $(GDS_DIR)/metal_fill.log 2>&1
	klayout -b -r flow/fill_front_end.py -rd input_file=$(GDS_DIR)/metal_fill.gds -rd output_file=$@ \
	  -rd top_cell=$(DESIGN) | tee $(GDS_DIR)/front_end_fill.log

final: $(OUT)/final.odb $(OUT)/final.gds $(OUT)/final.spef

$(OUT)/final.odb: $(GDS_DIR)/$(DESIGN).gds
	cp $(ORFS_RESULTS)/6_final.odb $@

$(OUT)/final.gds: $(GDS_DIR)/$(DESIGN).gds
	cp $< $@

$(OUT)/final.spef: $(GDS_DIR)/$(DESIGN).gds
	cp $(ORFS_RESULTS)/6_final.spef $@

# antenna ECO on the base's final database, in a flow variant of its own
# with its own database, GDS and SPEF. The base's stages are not changed by
# it, and no RTL or test changes, so eco/ holds no patch
include eco/antenna.mk
ECO_VARIANT = antenna
ECO_ORFS = TCF_ANTENNA_ECO_MARGIN=$(TCF_ANTENNA_ECO_MARGIN) TCF_ANTENNA_ECO_DIODE=$(TCF_ANTENNA_ECO_DIODE) \
  TCF_ANTENNA_ECO_ROUNDS=$(TCF_ANTENNA_ECO_ROUNDS) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
ECO_GDS_DIR = $(BUILD)/gds_$(ECO_VARIANT)
ANTENNA_ECO_INPUTS = $(SETUP) flow/eco.mk eco/antenna.mk eco/antenna.tcl

antenna-eco: $(OUT)/antenna.odb $(OUT)/antenna.gds $(OUT)/antenna.spef

$(STAMPS)/antenna_eco.sum: FORCE
	$(call stamp,$(ANTENNA_ECO_INPUTS),openroad -version)

$(ECO_RESULTS)/antenna.odb: $(OUT)/final.odb $(STAMPS)/antenna_eco.sum
	@mkdir -p $(@D)
	cp $< $(@D)/5_route.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(@D)/5_route.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/antenna.tcl RUN_LOG_NAME_STEM=7_antenna_eco run > /dev/null
	grep '^antenna eco' $(BUILD)/orfs/logs/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)/7_antenna_eco.log

# the ECO's layout is finished and streamed as the base's is, with the
# base's seal ring
$(ECO_GDS_DIR)/$(DESIGN).gds: $(ECO_RESULTS)/antenna.odb $(GDS_DIR)/$(DESIGN).gds
	@mkdir -p $(@D) $(BUILD)/orfs/objects/ihp-sg13g2/$(DESIGN)/$(ECO_VARIANT)
	cp $< $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(@D)/metal_fill.gds \
	  $(ECO_RESULTS)/6_final.gds > $(@D)/metal_fill.log 2>&1
	klayout -b -r flow/fill_front_end.py -rd input_file=$(@D)/metal_fill.gds -rd output_file=$@ \
	  -rd top_cell=$(DESIGN) | tee $(@D)/front_end_fill.log

$(OUT)/antenna.odb: $(ECO_GDS_DIR)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.odb $@

$(OUT)/antenna.gds: $(ECO_GDS_DIR)/$(DESIGN).gds
	cp $< $@

$(OUT)/antenna.spef: $(ECO_GDS_DIR)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.spef $@

# a second build of the same commit from an empty build folder, given as
# OTHER, must give the same final layout: the final DEF, which holds every
# cell, net and wire, and the GDS, compared by content since its header
# holds the time at which it was written. The databases themselves differ
# where they record the path of each RTL file
FINAL_DEF = $(ORFS_RESULTS)/6_final.def
OTHER_DEF = $(OTHER)/orfs/results/ihp-sg13g2/$(DESIGN)/base/6_final.def

.PHONY: compare-build test-compare-build
compare-build:
	@test -n "$(OTHER)" || { echo "compare-build needs OTHER, the other build folder"; exit 1; }
	@test -f $(FINAL_DEF) -a -f $(OUT)/final.gds || { echo "compare-build: no final DEF and GDS in $(BUILD)"; exit 1; }
	sha256sum $(FINAL_DEF) $(OTHER_DEF)
	cmp $(FINAL_DEF) $(OTHER_DEF)
	strmcmp $(OUT)/final.gds $(OTHER)/$(DESIGN)/final.gds
	@echo "PASS $(OTHER) has the same final DEF and GDS"

# the two cases that it must reject: one cell moved in the DEF, and the GDS
# before seal ring and fill
COMPARE_CASE = $(BUILD)/compare_case
COMPARE_CASE_DEF = orfs/results/ihp-sg13g2/$(DESIGN)/base/6_final.def
test-compare-build:
	@test -f $(FINAL_DEF) -a -f $(OUT)/final.gds || { echo "test-compare-build: no final DEF and GDS in $(BUILD)"; exit 1; }
	@rm -rf $(COMPARE_CASE)
	@for case in database layout; do mkdir -p $(COMPARE_CASE)/$$case/$(DESIGN) $$(dirname $(COMPARE_CASE)/$$case/$(COMPARE_CASE_DEF)); done
	awk '!moved && match($$0, /\+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 11, RLENGTH - 12); \
	  sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( " x + 480 " "); moved = 1 } { print }' \
	  $(FINAL_DEF) > $(COMPARE_CASE)/database/$(COMPARE_CASE_DEF)
	cp $(OUT)/final.gds $(COMPARE_CASE)/database/$(DESIGN)/final.gds
	cp $(FINAL_DEF) $(COMPARE_CASE)/layout/$(COMPARE_CASE_DEF)
	cp $(ORFS_RESULTS)/6_final.gds $(COMPARE_CASE)/layout/$(DESIGN)/final.gds
	@for case in database layout; do \
	  if $(MAKE) --no-print-directory compare-build OTHER=$(COMPARE_CASE)/$$case > $(COMPARE_CASE)/$$case.log 2>&1; then \
	    echo "FAIL a build with another $$case was accepted"; exit 1; fi; \
	  echo "PASS a build with another $$case was rejected: $$(grep -m1 -E 'differ|ERROR' $(COMPARE_CASE)/$$case.log)"; \
	done

# clock skew and insertion delay from the pad, every domain, mode and corner,
# on the sign-off's own parasitics of each corner
CLOCK_LIMITS = TCF_SKEW_LIMIT=0.6 TCF_INSERTION_LIMIT=3.5
FINAL_SPEF = $(BUILD)/signoff/$(LAYOUT)_parasitics/parasitics

check-clocks: $(OUT)/$(LAYOUT).odb
	signoff run signoff/$(DESIGN).toml --only parasitics -D layout=$(LAYOUT) --out $(BUILD)/signoff/$(LAYOUT)_parasitics
	@status=0; for mode in func shift bist; do for corner in slow fast; do \
	  log=$(OUT)/check_clocks_$${mode}_$${corner}.log; \
	  spef=$(FINAL_SPEF)/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	  $(CLOCK_LIMITS) TCF_ROOT=$(CURDIR) TCF_DB=$< TCF_SPEF=$$spef TCF_MODE=$$mode TCF_CORNER=$$corner \
	    $(OPENROAD) flow/check_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(core_clk|samp_clk|spi_sclk|record|check-clocks)' $$log || { echo "check-clocks $$mode $$corner did not run"; status=1; }; \
	done; done; exit $$status

# topmetal2 spacing as the kit's TM2.bR, on the final gds and on a case that must fail
check-tm2: $(OUT)/$(LAYOUT).gds
	klayout -b -r flow/check_tm2_spacing.py -rd input_file=$< | tee $(OUT)/check_tm2.log

test-check-tm2:
	@mkdir -p $(OUT)
	klayout -b -r tests/cases/tm2_ring_strap.py -rd output_file=$(OUT)/tm2_ring_strap.gds
	@if klayout -b -r flow/check_tm2_spacing.py -rd input_file=$(OUT)/tm2_ring_strap.gds; then \
	  echo "FAIL tests/cases/tm2_ring_strap.py was accepted"; exit 1; fi
	@echo "PASS tests/cases/tm2_ring_strap.py was rejected"

include flow/check_top_layer.mk

# ir maps of the grid, fed at the supply pads, at both heavy workloads with the
# activity of their bench runs on the database's own netlist; the limit of the
# limits file holds at the workload of higher power
VIRUS_DB ?= $(OUT)/$(LAYOUT).odb
VIRUS_SPEF ?= $(OUT)/$(LAYOUT).spef
VIRUS_WORKLOADS = virus virus_data
IR_DIR = $(BUILD)/ir
POWER_DIR = $(abspath $(BUILD))/power/$(basename $(notdir $(VIRUS_DB)))
IR_LIMIT = $(shell awk -F' *= *' '$$1 == "ir_drop_pct" { print $$2 }' signoff/$(DESIGN).limits.toml)
IR_ACTIVITY = $(MAKE) --no-print-directory -C tests/power DB=$(abspath $(VIRUS_DB)) OUT=$(POWER_DIR) \
  WORKLOADS="$(VIRUS_WORKLOADS)"
IR_MAP = TCF_ROOT=$(CURDIR) TCF_DB=$(abspath $(VIRUS_DB)) TCF_SPEF=$(if $(VIRUS_SPEF),$(abspath $(VIRUS_SPEF))) \
  TCF_ACTIVITY="$(foreach workload,$(VIRUS_WORKLOADS),$(POWER_DIR)/$(workload).saif)" \
  TCF_ACTIVITY_SCOPE=tcf_tb/dut TCF_MIN_ANNOTATED=90 TCF_IR_LIMIT=$(IR_LIMIT) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 flow/ir_map.tcl

ir-map: $(VIRUS_DB) $(VIRUS_SPEF)
	$(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)
	TCF_OUT=$(abspath $(IR_DIR)) $(IR_MAP) 2>&1 | tee $(IR_DIR)/ir_map.log

# a case with the limit below the drop, which the check must reject
.PHONY: test-ir-map
test-ir-map: $(VIRUS_DB) $(VIRUS_SPEF)
	$(IR_ACTIVITY)
	@mkdir -p $(IR_DIR)/limit_low
	@if TCF_OUT=$(abspath $(IR_DIR))/limit_low TCF_IR_CASE=$(CURDIR)/tests/cases/ir_limit_low.tcl $(IR_MAP) \
	  > $(IR_DIR)/limit_low/ir_map.log 2>&1; then \
	  echo "FAIL tests/cases/ir_limit_low.tcl was accepted"; exit 1; fi
	@grep '^MISS' $(IR_DIR)/limit_low/ir_map.log || { tail -5 $(IR_DIR)/limit_low/ir_map.log; \
	  echo "FAIL tests/cases/ir_limit_low.tcl did not reach the limit"; exit 1; }
	@echo "PASS tests/cases/ir_limit_low.tcl was rejected"

# checks on the placed design
ci-flow: $(OUT)/placed.odb
	$(ORFS) TCF_PLACED=$(abspath $<) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks run

PLAN = $(SETUP) flow/floorplan.mk
CHECK_FLOORPLAN = $(OPENROAD) flow/check_floorplan.tcl

check-floorplan: $(OUT)/placed.odb
	TCF_PLACED=$< TCF_SETTINGS="$(PLAN)" $(CHECK_FLOORPLAN) 2>&1 | tee $(OUT)/check_floorplan.log

# the final layout's limits, fill cells left out of the utilization, and the
# crowded channel that they must reject
check-floorplan-final: $(OUT)/$(LAYOUT).odb
	TCF_STAGE=final TCF_PLACED=$< TCF_SETTINGS="$(PLAN)" $(CHECK_FLOORPLAN) 2>&1 | tee $(OUT)/check_floorplan_final.log
	@if TCF_STAGE=final TCF_CASE=tests/cases/floorplan_final_crowded.tcl TCF_PLACED=$< TCF_SETTINGS="$(PLAN)" \
	  $(CHECK_FLOORPLAN) > $(OUT)/floorplan_final_crowded.log 2>&1; then \
	  echo "FAIL tests/cases/floorplan_final_crowded.tcl was accepted"; exit 1; fi
	@grep -q '^MISS channel-density' $(OUT)/floorplan_final_crowded.log && grep -q '^MISS utilization' $(OUT)/floorplan_final_crowded.log || \
	  { tail -5 $(OUT)/floorplan_final_crowded.log; echo "FAIL tests/cases/floorplan_final_crowded.tcl did not reach the limits"; exit 1; }
	@grep '^MISS' $(OUT)/floorplan_final_crowded.log; echo "PASS tests/cases/floorplan_final_crowded.tcl was rejected"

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

# the whole sign-off of the base's final layout and of the antenna ECO's,
# each with its own configuration, then the project's own checks on the
# ECO's layout; a miss of any stands in signoff/pending with its figure.
# Both configurations name the design tcf_chip in runs/signoff.csv, so only
# the ECO's run, the released layout's, records its figures there
SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ECO_OUT = $(BUILD)/signoff/$(DESIGN)_eco
OWN_CHECKS = scan-final check-clocks check-tm2 test-check-tm2 check-floorplan-final ir-map test-ir-map \
  check-top-layer test-check-top-layer

.PHONY: signoff signoff-run signoff-eco scan-final handoff check-floorplan-final

# the two runs go side by side as plain commands: two makes at once would
# both rewrite the stages' stamps, and in run r18 d the base's run stopped
# at its start on that
signoff_run = signoff run signoff/$(1).toml $(3) --out $(2) > $(2).log 2>&1; status=$$?; \
  mkdir -p $(2); cp $(2).log $(2)/signoff.log; tail -1 $(2).log; exit $$status

signoff: $(OUT)/final.odb $(OUT)/final.gds $(OUT)/final.spef $(OUT)/antenna.odb $(OUT)/antenna.gds \
  $(OUT)/antenna.spef $(OUT)/synth.v
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	( $(call signoff_run,$(DESIGN),$(SIGNOFF_OUT),$(filter-out --record,$(SIGNOFF_FLAGS))) ) & base=$$!; \
	( $(call signoff_run,$(DESIGN)_eco,$(SIGNOFF_ECO_OUT),$(SIGNOFF_FLAGS)) ) & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	cat $(SIGNOFF_OUT).log $(SIGNOFF_ECO_OUT).log; \
	passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step LAYOUT=antenna; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED step $$step"; fi; \
	done; \
	echo "own checks on the antenna ECO's layout: $$passed passed, $$failed failed"; \
	tail -1 $(SIGNOFF_OUT).log; \
	tail -1 $(SIGNOFF_ECO_OUT).log; \
	test $$status -eq 0 -a $$failed -eq 0

signoff-run: $(OUT)/final.odb $(OUT)/final.gds $(OUT)/synth.v
	@mkdir -p $(BUILD)/signoff
	@$(call signoff_run,$(DESIGN),$(SIGNOFF_OUT),$(SIGNOFF_FLAGS))

signoff-eco: $(OUT)/final.odb $(OUT)/antenna.odb $(OUT)/antenna.gds $(OUT)/synth.v
	@mkdir -p $(BUILD)/signoff
	@$(call signoff_run,$(DESIGN)_eco,$(SIGNOFF_ECO_OUT),$(SIGNOFF_FLAGS))

# scan shift, capture and four-state simulations of the final netlist
scan-final: $(OUT)/$(LAYOUT).odb
	$(MAKE) --no-print-directory -C tests/scan BUILD=$(abspath $(BUILD)) DB=$(abspath $<) \
	  OUT=$(abspath $(BUILD))/scan/$(LAYOUT) all

include flow/handoff.mk

# worst paths per clock of a database in every mode at both corners, one
# corner loaded at a time; placement parasitics unless a spef is given
TIMING_ODB ?= $(OUT)/cts.odb
TIMING_SPEF ?=
TIMING_NAME ?= $(basename $(notdir $(TIMING_ODB)))

.PHONY: timing
timing: $(TIMING_ODB)
	@for mode in func shift bist; do for corner in slow fast; do \
	  TCF_ROOT=$(CURDIR) TCF_DB=$< TCF_SPEF=$(TIMING_SPEF) TCF_MODE=$$mode TCF_CORNER=$$corner TCF_PATHS=5 \
	    $(OPENROAD) -threads 2 flow/report_timing.tcl > $(OUT)/timing_$(TIMING_NAME)_$${mode}_$$corner.rpt 2>&1 & \
	done; done; wait
	@grep -H '^worst slack' $(OUT)/timing_$(TIMING_NAME)_*.rpt

include flow/band.mk

# layout pictures for the run records: cells, macros, pads and top-metal grid
.PHONY: picture
PICTURE_ODB ?= $(OUT)/placed.odb
PICTURE_PNG ?= $(OUT)/placed.png

picture: $(PICTURE_ODB)
	ODB=$< BOXES=$(OUT)/picture.boxes $(OPENROAD) flow/layout_boxes.tcl
	BOXES=$(OUT)/picture.boxes PNG=$(PICTURE_PNG) klayout -zz -r flow/layout_picture.py

# verification
include tests/formal/proofs.mk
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
FUNCTION_CHECKS = lock,design,bench,mutants,coverage

function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# the bench's count of the rules where requests meet, seen to fail on a row
# left unmarked; runs the binary that make function built
MEET_BENCH ?= $(BUILD)/signoff/function/bench/obj/bench

.PHONY: test-meet
test-meet:
	tests/bench/meet_drop.sh $(MEET_BENCH)

CI_STEPS = unit function test-meet ci-flow early check-floorplan test-check-floorplan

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

include flow/integration.mk

include flow/antenna.mk

include flow/reset_spread.mk
