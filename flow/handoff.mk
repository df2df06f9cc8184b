# hand-off views of the final layout: gds, abstract lef, liberty and spef per
# corner, netlists with and without the physical cells, and sdc per mode
.PHONY: handoff handoff-check test-handoff-check

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_ODB ?= $(OUT)/$(LAYOUT).odb
HANDOFF_GDS ?= $(OUT)/$(LAYOUT).gds

# a layout given on make's command line is taken as it stands, so that a
# frozen one is handed off without the flow's stages being rebuilt
handoff_input = $(if $(filter command line,$(origin $(1))),,$($(1)))

# corners and modes as the sign-off times them; the views of a corner are
# named by the first word of its name, which flow/corner_views.tcl knows
HANDOFF_TIMING = signoff/$(DESIGN).timing.toml
HANDOFF_SIGNOFF_CORNERS = $(shell awk -F'"' '/^\[/ { table = $$0 } table == "[[corner]]" && /^name *=/ { print $$2 }' $(HANDOFF_TIMING))
HANDOFF_MODES = $(shell awk -F'"' '/^\[/ { table = $$0 } table == "[[mode]]" && /^name *=/ { print $$2 }' $(HANDOFF_TIMING))
HANDOFF_CORNERS = $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(firstword $(subst _, ,$(corner))))
handoff_signoff_corner = $(filter $(1)_%,$(HANDOFF_SIGNOFF_CORNERS))
handoff_mode_sdc = $(shell awk -v mode=$(1) '/^\[/ { table = $$0; name = "" } \
  table == "[[mode]]" && /^name *=/ { split($$0, word, "\""); name = word[2] } \
  table == "[[mode]]" && name == mode && /^sdc *=/ { sub(/^[^[]*\[/, ""); sub(/\].*/, ""); gsub(/[",]/, " "); print }' \
  $(HANDOFF_TIMING))
HANDOFF_CONSTRAINTS = $(HANDOFF_TIMING) $(wildcard constraints/*.sdc)

# parasitics from a sign-off run of the hand-off's own on the layout. The
# sign-off names its layout build/tcf_chip/$layout.odb, so a layout in another
# build folder is named by its path from there.
HANDOFF_SIGNOFF = $(BUILD)/signoff/handoff_parasitics
HANDOFF_SPEF_DIR = $(HANDOFF_SIGNOFF)/parasitics

$(HANDOFF_WORK)/parasitics.log: $(call handoff_input,HANDOFF_ODB)
	@mkdir -p $(@D) $(dir $(HANDOFF_SIGNOFF))
	@layout=$$(realpath -m --relative-to=build/$(DESIGN) $(HANDOFF_ODB)); \
	if ! test build/$(DESIGN)/$$layout -ef $(HANDOFF_ODB); then \
	  echo "handoff: $(HANDOFF_ODB) cannot be named from build/$(DESIGN)"; exit 1; fi; \
	set -x; signoff run signoff/$(DESIGN).toml --only parasitics -j 4 -D layout=$${layout%.odb} \
	  --out $(HANDOFF_SIGNOFF) 2>&1 | tee $@.new
	@for corner in $(HANDOFF_SIGNOFF_CORNERS); do test -s $(HANDOFF_SPEF_DIR)/$$corner.spef || \
	  { echo "handoff: the sign-off wrote no parasitics for $$corner"; exit 1; }; done
	@mv $@.new $@

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/parasitics.log
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF_DIR)/$(call handoff_signoff_corner,$*).spef $@

# liberty of each corner in a session of its own, from the func sdc
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/parasitics.log $(call handoff_input,HANDOFF_ODB) flow/handoff.tcl \
  flow/corner_views.tcl $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(@D)
	TCF_ROOT=$(CURDIR) TCF_DB=$(HANDOFF_ODB) TCF_CORNER=$* \
	  TCF_SPEF=$(HANDOFF_SPEF_DIR)/$(call handoff_signoff_corner,$*).spef \
	  TCF_SDC="$(call handoff_mode_sdc,func)" TCF_LIBERTY=$@ \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/liberty_$*.log

# each mode's constraints, resolved on the layout as the sign-off reads them
$(HANDOFF)/$(DESIGN)_%.sdc: $(call handoff_input,HANDOFF_ODB) flow/handoff_sdc.tcl flow/corner_views.tcl \
  $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	TCF_ROOT=$(CURDIR) TCF_DB=$(HANDOFF_ODB) TCF_CORNER=$(firstword $(HANDOFF_CORNERS)) \
	  TCF_SDC="$(call handoff_mode_sdc,$*)" TCF_OUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: $(call handoff_input,HANDOFF_ODB) \
  flow/handoff_views.tcl flow/handoff_common.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	TCF_ROOT=$(CURDIR) TCF_DB=$(HANDOFF_ODB) TCF_OUT=$(abspath $(HANDOFF)) \
	  $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/views.log

# the flow's gds already holds the seal ring and fill
$(HANDOFF)/$(DESIGN).gds: $(call handoff_input,HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)
	@test -n "$(HANDOFF_CORNERS)" -a -n "$(HANDOFF_MODES)" || { echo "handoff: no corners or modes in $(HANDOFF_TIMING)"; exit 1; }
	@$(MAKE) --no-print-directory handoff-check
	ls -l $(HANDOFF)

# read-back of every view in fresh sessions, into a short record; any view
# that is missing, empty or unreadable fails it. A view can be swapped for a
# bad case by giving its variable.
HANDOFF_RECORD = $(HANDOFF)/readback.txt
HANDOFF_CHECK = $(HANDOFF_WORK)/$(basename $(notdir $(HANDOFF_RECORD)))
HANDOFF_VIEW_LEF = $(HANDOFF)/$(DESIGN).lef
HANDOFF_VIEW_GDS = $(HANDOFF)/$(DESIGN).gds
HANDOFF_VIEW_NETLIST = $(HANDOFF)/$(DESIGN).v
HANDOFF_VIEW_PHYSICAL = $(HANDOFF)/$(DESIGN)_physical.v
HANDOFF_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
HANDOFF_DATABASE_RECORD = $(HANDOFF_CHECK)/database_$(firstword $(HANDOFF_CORNERS)).txt

# runs one read-back into its own part of the record, or notes its failure
handoff_read = { $(2) > $(HANDOFF_CHECK)/$(1).log 2>&1 && test -s $(HANDOFF_CHECK)/$(1).txt; } || { status=1; \
  grep -qs '^FAIL' $(HANDOFF_CHECK)/$(1).txt || echo "FAIL $(1): $$(grep -h -m1 -E '^(Error|FAIL|\[ERROR)' \
  $(HANDOFF_CHECK)/$(1).log)" >> $(HANDOFF_CHECK)/$(1).txt; }

handoff-check:
	@rm -rf $(HANDOFF_CHECK); mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_read,database_$$corner,TCF_ROOT=$(CURDIR) TCF_DB=$(HANDOFF_ODB) TCF_CORNER=$$corner \
	    TCF_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef TCF_SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
	    TCF_RECORD=$(HANDOFF_CHECK)/database_$$corner.txt TCF_PORTS=$(HANDOFF_CHECK)/ports_$$corner.txt \
	    $(OPENROAD) flow/handoff_check_database.tcl); \
	  $(call handoff_read,liberty_$$corner,TCF_ROOT=$(CURDIR) TCF_CORNER=$$corner \
	    TCF_LIBERTY=$(HANDOFF)/$(DESIGN)_$$corner.lib TCF_NETLIST=$(HANDOFF_VIEW_NETLIST) TCF_SDC=$(HANDOFF)/$(DESIGN)_func.sdc \
	    TCF_WORK=$(HANDOFF_CHECK) TCF_PORTS=$(HANDOFF_CHECK)/ports_$$corner.txt \
	    TCF_RECORD=$(HANDOFF_CHECK)/liberty_$$corner.txt sta -no_init -exit flow/handoff_check_liberty.tcl); \
	done; \
	$(call handoff_read,netlist_physical,TCF_ROOT=$(CURDIR) TCF_CORNER=$(firstword $(HANDOFF_CORNERS)) \
	  TCF_NETLIST=$(HANDOFF_VIEW_PHYSICAL) TCF_PHYSICAL=1 TCF_DATABASE_RECORD=$(HANDOFF_DATABASE_RECORD) \
	  TCF_RECORD=$(HANDOFF_CHECK)/netlist_physical.txt \
	  sta -no_init -exit flow/handoff_check_netlist.tcl); \
	for mode in $(filter-out func,$(HANDOFF_MODES)); do \
	  $(call handoff_read,netlist_$$mode,TCF_ROOT=$(CURDIR) TCF_CORNER=$(firstword $(HANDOFF_CORNERS)) \
	    TCF_NETLIST=$(HANDOFF_VIEW_NETLIST) TCF_PHYSICAL=0 TCF_DATABASE_RECORD=$(HANDOFF_DATABASE_RECORD) \
	    TCF_MODE=$$mode TCF_SDC=$(HANDOFF)/$(DESIGN)_$$mode.sdc \
	    TCF_RECORD=$(HANDOFF_CHECK)/netlist_$$mode.txt sta -no_init -exit flow/handoff_check_netlist.tcl); \
	done; \
	$(call handoff_read,layout,klayout -b -r flow/handoff_check_layout.py -rd lef_file=$(HANDOFF_VIEW_LEF) \
	  -rd gds_file=$(HANDOFF_VIEW_GDS) -rd database_record=$(HANDOFF_DATABASE_RECORD) \
	  -rd layer_properties=$(HANDOFF_LAYERS) -rd record_file=$(HANDOFF_CHECK)/layout.txt); \
	{ echo "read-back of the hand-off views in $(HANDOFF)"; \
	  for part in $(foreach corner,$(HANDOFF_CORNERS),database_$(corner) liberty_$(corner)) netlist_physical \
	    $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),netlist_$(mode)) layout; do \
	    cat $(HANDOFF_CHECK)/$$part.txt; done; \
	  if [ $$status -eq 0 ]; then echo "PASS every view read back"; else echo "FAIL some views did not read back"; fi; \
	} | awk '!(($$1 == "database" || $$1 == "netlist") && seen[$$0]++)' > $(HANDOFF_RECORD); \
	cat $(HANDOFF_RECORD); \
	exit $$status

# abstracts that the read-back must reject, each in place of the written one
HANDOFF_CASES = tests/cases/handoff_empty.lef tests/cases/handoff_truncated.lef

test-handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@for case in $(HANDOFF_CASES); do \
	  record=$(abspath $(HANDOFF_WORK))/case_$$(basename $$case .lef).txt; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_VIEW_LEF=$(CURDIR)/$$case HANDOFF_RECORD=$$record \
	    > $$record.log 2>&1; then echo "FAIL $$case was accepted"; exit 1; fi; \
	  grep '^FAIL lef' $$record || { tail -5 $$record.log; echo "FAIL $$case was not rejected by the lef read-back"; exit 1; }; \
	  echo "PASS $$case was rejected"; \
	done
