# repair on the routed database: the slew and load margins of the repair after
# the tree, and setup and hold margins against the extracted wires; the new
# route of every net moved single paths by up to 0.4 ns (r06 b: repair to
# +0.05, then -0.33 after the route), so setup keeps 0.3 ns in hand
export TCF_ECO_SETUP_MARGIN = 0.3
export TCF_ECO_HOLD_MARGIN = 0.05
export TCF_ECO_HOLD_CELL = sg13g2_dlygate4sd3_1

# sign-off holds clock pins to 150 ps of slew at the typical corner, about
# 0.22 ns at the slow one; bank outputs drive at most 64 fF; the reset trees
# need more drive than placement gave them for their recovery checks
export TCF_ECO_CLOCK_SLEW = 0.22
export TCF_ECO_BANK_BUFFER = sg13g2_buf_4
export TCF_ECO_BANK_SPAN = 150
export TCF_ECO_RESET_BUFFER = sg13g2_buf_4

# a leaf net whose sinks still miss the clock slew spans too far; its sinks
# beyond this radius (um, Manhattan) from the driver get buffers of their own
export TCF_ECO_SINK_RADIUS = 60
export TCF_ECO_SINK_BUFFER = sg13g2_buf_8

# core_clk skew at the slow corner, against the project's limit of 0.6 ns:
# sinks earlier than the window below the latest get delay gates of about
# 0.6 ns, then buffers of about 0.12 ns each at the slow corner, strong
# enough to drive a leaf
export TCF_ECO_BALANCE_CLOCKS = core_clk
# the window is less than the limit by what the round's own new route of
# every net and the second round add: in run r14 b the round left the sinks
# 0.381 ns apart on sign-off's parasitics of the routed database, and
# sign-off's parasitics of the final one read 0.588 ns
export TCF_ECO_BALANCE_WINDOW = 0.25
export TCF_ECO_BALANCE_CELL = sg13g2_buf_4
export TCF_ECO_BALANCE_STAGE = 0.12
export TCF_ECO_BALANCE_COARSE_CELL = sg13g2_dlygate4sd3_1
export TCF_ECO_BALANCE_COARSE_STAGE = 0.6

# global-route reserve for the nets that the ECO routes again (0.65 and 0.5
# for the first route). With the first route's reserve the ECO's global
# route overflowed and the router of the antenna round refused its guides
# (DRT-0352); at 0.5 and 0.35 it still overflowed (GRT-0115), and at 0.4
# and 0.25 it did not
export TCF_ECO_METAL2_ADJUSTMENT = 0.4
export TCF_ECO_METAL3_ADJUSTMENT = 0.25
