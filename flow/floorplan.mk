# outline: the die width follows from the south pad row; the core height is
# set so that placed cells and macros fill 52% of the core
export PRE_FLOORPLAN_TCL = $(TCF_FLOW)/outline.tcl
export TCF_CORE_HEIGHT = 578
export TCF_RING_SPACE = 50
export TCF_SUPPLY_PAD_GAP = 5

# pad ring, west to east and south to north; a[i:j] is a bus range
export FOOTPRINT_TCL = $(TCF_FLOW)/pad_ring.tcl
export TCF_PADS_SOUTH = IOVSS samp_d[0:15] samp_clk samp_d[16:31] IOVDD IOVSS \
                        rec_d[0:3] rec_clk rec_d[4:7] rec_valid IOVDD
export TCF_PADS_NORTH = scan_in[0] VDD VSS scan_in[1] scan_in[2] IOVDD IOVSS rst_n io_rst_n \
                        VDD core_clk VSS scan_out[0] scan_out[1] IOVSS IOVDD scan_out[2] scan_out[3] \
                        VDD VSS
export TCF_PADS_WEST = VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso
export TCF_PADS_EAST = VDD VSS scan_en scan_in[3] scan_in[4] scan_out[4]
export TCF_NORTH_PAD_PITCH = 180
export TCF_NORTH_CENTRE_PAD = core_clk

# sram band
export MACRO_PLACEMENT_TCL = $(TCF_FLOW)/sram_band.tcl
export TCF_SRAM_UPPER_ORIENT = R0
export TCF_SRAM_LOWER_ORIENT = MX
export TCF_SRAM_CHANNEL = 130
export TCF_SRAM_GAP = 140
export TCF_SRAM_HALO = 10
export TCF_SRAM_CHANNEL_DENSITY = 40
export TAPCELL_TCL = $(TCF_FLOW)/sram_keepout.tcl
export MACRO_PLACE_HALO = 10 10

# tracks and global-route capacity
export MAKE_TRACKS = $(TCF_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TCF_FLOW)/route_layers.tcl

# scan flops go in before the power grid, since scan_replace crashes on a database that has one
export POST_FLOORPLAN_TCL = $(TCF_FLOW)/scan.tcl
export TCF_SCAN_CHAINS = 5

# power grid
export PDN_TCL = $(TCF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TCF_FLOW)/pdn_pads.tcl
