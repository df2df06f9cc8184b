# repair on the routed database: the slew and load margins of the repair after
# the tree, and small setup and hold margins against the extracted wires
export TCF_ECO_SETUP_MARGIN = 0.05
export TCF_ECO_HOLD_MARGIN = 0.05
export TCF_ECO_HOLD_CELL = sg13g2_dlygate4sd3_1

# sign-off holds clock pins to 150 ps of slew at the typical corner, about
# 0.22 ns at the slow one; bank outputs drive at most 64 fF; the reset trees
# need more drive than placement gave them for their recovery checks
export TCF_ECO_CLOCK_SLEW = 0.22
export TCF_ECO_BANK_BUFFER = sg13g2_buf_4
export TCF_ECO_BANK_SPAN = 150
export TCF_ECO_RESET_BUFFER = sg13g2_buf_4
