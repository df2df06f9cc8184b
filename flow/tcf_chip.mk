TCF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export TCF_FLOW := $(TCF_ROOT)/flow

export DESIGN_NAME = tcf_chip
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(TCF_ROOT)/build/orfs
export NUM_CORES = 8

# design sources
export VERILOG_FILES ?= $(sort $(wildcard $(TCF_ROOT)/rtl/*.v))
export SDC_FILE ?= $(TCF_ROOT)/constraints/tcf_chip_flow.sdc
export TCF_SDC = $(SDC_FILE)

# libraries and corners
SRAM_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds

# the kit's own Liberty views of the cells (revision 0.1.4), the pad ring and
# the banks, the same files as the sign-off's corners read; the flow
# platform's copies are older (0.1.3) and are not read (plan, section
# Libraries and corners)
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# input pads would otherwise serve abc as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# routing layers, read from the floorplan on
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

include $(TCF_FLOW)/synth.mk
include $(TCF_FLOW)/floorplan.mk
include $(TCF_FLOW)/place.mk
include $(TCF_FLOW)/cts.mk
include $(TCF_FLOW)/route.mk
include $(TCF_FLOW)/gds.mk
