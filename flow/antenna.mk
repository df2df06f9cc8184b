# the kit's antenna deck made stricter, so that a driver which only a higher
# metal joins counts no diode: the kit's own deck passes most nets across a
# bank's edge on that ground, and sign-off does not see them
ANTENNA_GDS ?= $(OUT)/$(LAYOUT).gds
ANTENNA_DIR = $(BUILD)/antenna
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

REPORT_SETTINGS += ANTENNA_%

.PHONY: antenna-strict

antenna-strict: $(ANTENNA_GDS)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@grep -q '"d" => diode' $(ANTENNA_DIR)/strict.drc || { echo "antenna-strict: the kit's deck no longer takes the edit"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1
	python3 flow/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/summary.txt

# a report with one marker, which the summary must fail
.PHONY: test-antenna-report
test-antenna-report:
	@mkdir -p $(ANTENNA_DIR)
	@if python3 flow/antenna_report.py tests/cases/antenna_marker.lyrdb > $(ANTENNA_DIR)/antenna_marker.log 2>&1; then \
	  echo "FAIL tests/cases/antenna_marker.lyrdb was accepted"; exit 1; fi
	@grep -q '^FAIL antenna: 1 markers' $(ANTENNA_DIR)/antenna_marker.log || \
	  { cat $(ANTENNA_DIR)/antenna_marker.log; echo "FAIL tests/cases/antenna_marker.lyrdb was not rejected for its marker"; exit 1; }
	@grep '^FAIL' $(ANTENNA_DIR)/antenna_marker.log; echo "PASS tests/cases/antenna_marker.lyrdb was rejected"
OWN_CHECKS += antenna-strict test-antenna-report
