# reset assertion of each fifo half at its partner's synchronizers, through
# the preset and clear arcs, at every corner on the sign-off's own parasitics
RESET_SPREAD_ODB ?= $(OUT)/$(LAYOUT).odb
RESET_SPREAD_PARASITICS = $(BUILD)/signoff/$(LAYOUT)_reset_parasitics
RESET_SPREAD_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
CHECK_RESET_SPREAD = TCF_ROOT=$(CURDIR) TCF_DB=$(RESET_SPREAD_ODB) $(OPENROAD) flow/check_reset_spread.tcl

# the stamps of the stages leave this setting out, like the other report settings
REPORT_SETTINGS += RESET_SPREAD_%

.PHONY: check-reset-spread test-check-reset-spread

$(RESET_SPREAD_PARASITICS)/report.json: $(RESET_SPREAD_ODB)
	signoff run signoff/$(DESIGN).toml --only parasitics -D layout=$(LAYOUT) --out $(RESET_SPREAD_PARASITICS) \
	  > $(OUT)/$(LAYOUT)_reset_parasitics.log 2>&1 || { tail -5 $(OUT)/$(LAYOUT)_reset_parasitics.log; exit 1; }

check-reset-spread: $(RESET_SPREAD_PARASITICS)/report.json
	@status=0; for view in $(RESET_SPREAD_CORNERS); do \
	  corner=$${view%%:*}; log=$(OUT)/check_reset_spread_$(LAYOUT)_$$corner.log; \
	  TCF_CORNER=$$corner TCF_SPEF=$(RESET_SPREAD_PARASITICS)/parasitics/$${view#*:}.spef \
	    $(CHECK_RESET_SPREAD) > $$log 2>&1 || status=1; \
	  grep -E '^(pair|sample_|record_|PASS|FAIL)' $$log || { echo "FAIL check-reset-spread $$corner did not run"; status=1; }; \
	done; exit $$status

# each case changes the timing in memory and names the line that must reject it
RESET_SPREAD_CASES = late_flag arcs_off
RESET_SPREAD_REJECT_late_flag = ^sample_write +slow .* FAIL$$
RESET_SPREAD_REJECT_arcs_off = ^FAIL sample_write slow: no path

test-check-reset-spread: $(RESET_SPREAD_PARASITICS)/report.json
	@$(foreach name,$(RESET_SPREAD_CASES), \
	  case=tests/cases/reset_spread_$(name).tcl; log=$(OUT)/reset_spread_$(name).log; \
	  if TCF_CORNER=slow TCF_SPEF=$(RESET_SPREAD_PARASITICS)/parasitics/slow_1p08V_125C.spef TCF_RESET_SPREAD_CASE=$$case $(CHECK_RESET_SPREAD) > $$log 2>&1; then \
	    echo "FAIL $$case was accepted"; exit 1; \
	  fi; \
	  grep -E '^(sample_write|FAIL)' $$log; \
	  grep -qE '$(RESET_SPREAD_REJECT_$(name))' $$log || { tail -5 $$log; \
	    echo "FAIL $$case was not rejected for its own fault"; exit 1; }; \
	  echo "PASS $$case was rejected";)

OWN_CHECKS += check-reset-spread test-check-reset-spread
