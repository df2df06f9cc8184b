# clock trees: own trunks from the clock pads, leaf trees by the tree builder
export PRE_CTS_TCL = $(TCF_FLOW)/pre_cts.tcl
export TCF_TRUNK_BUFFER = sg13g2_buf_16
export TCF_CORE_BAND_LEVELS = 3
export TCF_SAMP_ROW_LEVELS = 3

# clock gates whose registers spread wider than this are cloned
export TCF_GATE_SPAN = 300

# liberty's fanout limit of 8 binds the leaves, and the root of every leaf
# tree needs a buffer distance
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# record outputs: fixed delay against the rec_clk pad at the fast corner
export TCF_RECORD_DELAY_CELL = sg13g2_dlygate4sd3_1
export TCF_RECORD_DELAY_COUNT = 3
export TCF_RECORD_DELAY_MIN = 0.8

# after the tree, early groups of sinks are delayed into a window below the
# latest arrival of their domain
export TCF_BALANCE_CLOCKS = core_clk samp_clk spi_sclk
export TCF_BALANCE_WINDOW = 0.35
export TCF_BALANCE_CELL = sg13g2_buf_2
export TCF_BALANCE_STAGE = 0.13

# timing repair only once the constraints see the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCF_FLOW)/post_cts.tcl

# repair after the tree keeps a margin below the liberty slew and capacitance
# limits, so that global routing's longer wires stay inside them
export TCF_SLEW_MARGIN = 20
export TCF_CAP_MARGIN = 20
export TCF_SETUP_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.1
