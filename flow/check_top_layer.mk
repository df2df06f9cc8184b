# signal wires and vias above Metal5 on the final database, and the cases that
# the check must reject. A database given on the command line has no rule of
# its own, so no stage of the flow is built for it.
TOP_LAYER_ODB ?= $(OUT)/$(LAYOUT).odb
CHECK_TOP_LAYER = TCF_DB=$(TOP_LAYER_ODB) $(OPENROAD) flow/check_top_layer.tcl

# the stamps of the stages leave this setting out, like the other report settings
REPORT_SETTINGS += TOP_LAYER_%

.PHONY: check-top-layer test-check-top-layer

check-top-layer: $(TOP_LAYER_ODB)
	@mkdir -p $(OUT)
	$(CHECK_TOP_LAYER) 2>&1 | tee $(OUT)/check_top_layer.log

# each case edits the database in memory and names the line that must reject it
TOP_LAYER_CASES = signal_wire no_wires
TOP_LAYER_REJECT_signal_wire = ^FAIL net .* on TopMetal1: wire
TOP_LAYER_REJECT_no_wires = ^FAIL top layer: no routed wires

test-check-top-layer: $(TOP_LAYER_ODB)
	@mkdir -p $(OUT)
	@$(foreach name,$(TOP_LAYER_CASES), \
	  case=tests/cases/top_layer_$(name).tcl; log=$(OUT)/top_layer_$(name).log; \
	  if TCF_TOP_LAYER_CASE=$$case $(CHECK_TOP_LAYER) > $$log 2>&1; then \
	    echo "FAIL $$case was accepted"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log; \
	  grep -q '$(TOP_LAYER_REJECT_$(name))' $$log || { tail -5 $$log; \
	    echo "FAIL $$case was not rejected for its own fault"; exit 1; }; \
	  echo "PASS $$case was rejected";)
