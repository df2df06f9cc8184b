# repair on the routed database: the slew and load margins of the repair after
# the tree, and small setup and hold margins against the extracted wires
export TCF_ECO_SETUP_MARGIN = 0.05
export TCF_ECO_HOLD_MARGIN = 0.05
export TCF_ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
