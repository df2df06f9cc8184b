# logic band figures of a routed database, one corner per session
BAND_ODB ?= $(OUT)/$(LAYOUT).odb
BAND_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
BAND_IR_DIR ?= $(SIGNOFF_OUT)/ir
BAND_TILE ?= 50
BAND_WORST ?= 20
BAND_DIR = $(BUILD)/band
BAND_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C

# the database and the sign-off's files are inputs only, so that no flow stage
# is built for them
.PHONY: band-figures
band-figures:
	@mkdir -p $(BAND_DIR)
	@for file in $(BAND_ODB) $(BAND_IR_DIR)/VDD.voltage.csv $(BAND_IR_DIR)/VSS.voltage.csv \
	  $(foreach corner,$(BAND_CORNERS),$(BAND_SPEF_DIR)/$(lastword $(subst :, ,$(corner))).spef); do \
	  test -s $$file || { echo "band-figures: $$file is missing"; exit 1; }; \
	done
	TCF_DB=$(abspath $(BAND_ODB)) TCF_TILE=$(BAND_TILE) TCF_IR_DIR=$(abspath $(BAND_IR_DIR)) \
	  $(OPENROAD) flow/band_layout.tcl > $(BAND_DIR)/layout.log 2>&1 || { tail -5 $(BAND_DIR)/layout.log; exit 1; }
	@for corner in $(BAND_CORNERS); do \
	  role=$${corner%%:*}; view=$${corner#*:}; \
	  TCF_ROOT=$(CURDIR) TCF_DB=$(abspath $(BAND_ODB)) TCF_SPEF=$(abspath $(BAND_SPEF_DIR))/$$view.spef \
	    TCF_CORNER=$$role TCF_MODE=func TCF_WORST=$$([ $$role = slow ] && echo $(BAND_WORST) || echo 0) \
	    $(OPENROAD) flow/band_timing.tcl > $(BAND_DIR)/timing_$$role.log 2>&1 || { tail -5 $(BAND_DIR)/timing_$$role.log; exit 1; }; \
	done
	@grep -h '^band:' $(BAND_DIR)/layout.log $(BAND_DIR)/timing_slow.log $(BAND_DIR)/timing_fast.log
