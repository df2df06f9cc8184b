# second ECO round: repair against sign-off's own parasitics of the first
# round's database, with only the touched nets routed again. The first
# round's figures came from the flow's extraction, one set of wire rules for
# every corner, which read the worst setup path of run r07 a at +0.145 ns
# where sign-off read -0.243; its clock pins reached 160 ps at the typical
# corner while their drivers stayed under 0.22 ns at the slow one
# The setup margin covers what routing the touched nets again costs: in run
# r13 a the round ended at +0.065 ns on bank 0's bank_addr[5], 2,334 um from
# the compressor, and sign-off read -0.003 ns there on the new wires, 0.068 ns
# less; the margin is that loss and the 0.05 ns aimed at before
export TCF_ECO_TIMING_SETUP_MARGIN = 0.12

# the round judges the nets that it creates without their wire, and the
# nets that it routes again on their old wire: in run r14 c the round ended
# at +0.122 ns in its session and sign-off read -1.345 ns at a BIST fail
# flag, behind a compare net of 549 fF, so a second pass repairs on the
# sign-off's parasitics of the first one's database
export TCF_ECO_TIMING_PASSES = 2

# hold likewise: in run r13 b the round repaired to +0.05 ns and sign-off
# read +0.025 ns at the fast corner on record_rest[1]'s scan input once the
# touched nets were routed again; the margin is the 0.05 ns aimed at and
# that loss, rounded up
export TCF_ECO_TIMING_HOLD_MARGIN = 0.08

# an endpoint that the repair leaves under that margin gets a delay cell
# beside its pin when its setup slack, in the round's session, is at least
# the floor: a dlygate4sd3_1 takes 1.04 ns at the slow corner with 1.26 ns
# of input slew into 23 fF, and the setup margin of 0.12 ns comes on top. In
# run r16 c's second round the scan input left at +0.011 ns had 1.43 ns of
# setup slack in the round's session
export TCF_ECO_TIMING_HOLD_CELL = sg13g2_dlygate4sd3_1
export TCF_ECO_TIMING_HOLD_SETUP_FLOOR = 1.3
export TCF_ECO_TIMING_CLOCK_SLEW = 0.2

# and 145 ps at the typical corner, read in a session of its own, against
# sign-off's 150 ps there: run r09 a left 2 pins at 153.6 ps that read
# 0.195 ns at the slow corner
export TCF_ECO_TIMING_CLOCK_SLEW_TYPICAL = 0.145

# drivers of slew and load misses left after repair_design grow; the slew
# is searched 5% below the library's 2.507 ns at the slow corner, since run
# r08 a left pins 0.3 ps over it
export TCF_ECO_TIMING_SLEW_SEARCH = 2.38
export TCF_ECO_TIMING_BUFFER = sg13g2_buf_4

# routed capacitance per um of half-perimeter (pF), for the new buffers,
# whose nets have no extracted wires in the round
export TCF_ECO_TIMING_WIRE_CAP = 0.00025

# sign-off's own clock-pin slew limit at the typical corner: a leaf that the
# slow rounds grew to the largest buffer is split only for a pin over it
export TCF_ECO_TIMING_CLOCK_SLEW_SIGNOFF = 0.150

# delay cells, which the kit has in size 1 only, move beside their sinks
# when their load is within 15% of the kit's 0.3 pF for them: routing again
# beside such a net added 11% to it in run r11 a
export TCF_ECO_TIMING_DELAY_CAP = 0.3
export TCF_ECO_TIMING_DELAY_CAP_MARGIN = 0.15
