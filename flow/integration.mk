# figures of the integration notes and the pinout check of a final database.
# The database and the sign-off's outputs for it are inputs only, so no flow
# stage is built for them.
INTEGRATION = $(BUILD)/integration
FIGURES_ODB ?= $(OUT)/$(LAYOUT).odb
FIGURES_SIGNOFF ?= $(if $(filter antenna,$(LAYOUT)),$(SIGNOFF_ECO_OUT),$(SIGNOFF_OUT))
FIGURES_SPEF_DIR ?= $(FIGURES_SIGNOFF)/parasitics
FIGURES_CHAINS ?= $(OUT)/scan_chains.txt
FIGURES_IR_MAP ?= $(IR_DIR)/summary.txt
FIGURES_RUN ?= $(notdir $(FIGURES_SIGNOFF))
FIGURES_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
FIGURES_SPEF = $(foreach corner,$(FIGURES_CORNERS),$(FIGURES_SPEF_DIR)/$(lastword $(subst :, ,$(corner))).spef)

# none of these settings reaches a stage
REPORT_SETTINGS += FIGURES_%

define integration_pads
	@mkdir -p $(INTEGRATION)
	@test -f $(FIGURES_ODB) || { echo "$@: no $(FIGURES_ODB)"; exit 1; }
	TCF_DB=$(FIGURES_ODB) TCF_OUT=$(INTEGRATION)/pads.tsv $(OPENROAD) flow/integration_pads.tcl \
	  > $(INTEGRATION)/pads.log 2>&1 || { tail -5 $(INTEGRATION)/pads.log; exit 1; }
endef

.PHONY: integration-figures check-pinout test-check-pinout

# port timing, one corner a session on the sign-off's own parasitics of that
# corner, then the tables of the integration notes
integration-figures:
	@for file in $(FIGURES_CHAINS) $(FIGURES_IR_MAP) $(FIGURES_SIGNOFF)/report.json $(FIGURES_SPEF); do \
	  test -f $$file || { echo "$@: no $$file"; exit 1; }; \
	done
	$(integration_pads)
	@rm -f $(INTEGRATION)/ports_*.tsv $(INTEGRATION)/figures.txt
	@pids=""; for corner in $(FIGURES_CORNERS); do \
	  name=$${corner%%:*}; \
	  TCF_ROOT=$(CURDIR) TCF_CORNER=$$name TCF_DB=$(FIGURES_ODB) TCF_SPEF=$(FIGURES_SPEF_DIR)/$${corner#*:}.spef \
	    TCF_OUT=$(INTEGRATION)/ports_$$name.tsv $(OPENROAD) -threads 1 flow/integration_ports.tcl \
	    > $(INTEGRATION)/ports_$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(FIGURES_CORNERS); do \
	  grep '^ports:' $(INTEGRATION)/ports_$${corner%%:*}.log || { tail -5 $(INTEGRATION)/ports_$${corner%%:*}.log; status=1; }; \
	done; exit $$status
	python3 flow/integration_figures.py --run "$(FIGURES_RUN)" --database $(FIGURES_ODB) \
	  --parasitics $(FIGURES_SPEF_DIR) --ports $(foreach corner,$(FIGURES_CORNERS),$(INTEGRATION)/ports_$(firstword $(subst :, ,$(corner))).tsv) \
	  --pads $(INTEGRATION)/pads.tsv --chains $(FIGURES_CHAINS) --signoff $(FIGURES_SIGNOFF) --ir-map $(FIGURES_IR_MAP) \
	  --limits signoff/$(DESIGN).limits.toml --out $(INTEGRATION)/figures.txt

# the pad table of the pinout against the pad ring of the database
check-pinout:
	$(integration_pads)
	python3 flow/integration_pinout.py $(INTEGRATION)/pads.tsv doc/pinout.rst | tee $(INTEGRATION)/check_pinout.log

# a copy of the table with two south pads swapped, which the check must reject
test-check-pinout:
	$(integration_pads)
	@if python3 flow/integration_pinout.py $(INTEGRATION)/pads.tsv tests/cases/pinout_south_swap.rst \
	  > $(INTEGRATION)/pinout_south_swap.log 2>&1; then \
	  echo "FAIL tests/cases/pinout_south_swap.rst was accepted"; exit 1; fi
	@grep -q '^MISS south 16 pad' $(INTEGRATION)/pinout_south_swap.log && grep -q '^MISS south 17 pad' $(INTEGRATION)/pinout_south_swap.log || \
	  { tail -5 $(INTEGRATION)/pinout_south_swap.log; echo "FAIL tests/cases/pinout_south_swap.rst was not rejected for the swap"; exit 1; }
	@grep '^MISS' $(INTEGRATION)/pinout_south_swap.log; echo "PASS tests/cases/pinout_south_swap.rst was rejected"

# the pinout check and its bad case run with the project's own checks of make signoff
OWN_CHECKS += check-pinout test-check-pinout
