# the seal ring is merged into the top cell with the layout
export SEAL_GDS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/base/sealring.gds

# the grid's drop is analysed by the project's own script, fed at the supply pads
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
