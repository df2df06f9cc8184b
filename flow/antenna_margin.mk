# trial settings of flow/antenna_margin.tcl (make antenna-margin, not a stage
# of make final): a gate within this share of its antenna limit on the last
# round's routed database gets a diode beside it. In run r16 c the kit's deck
# made stricter read 200.51 where OpenROAD's check read 199.79 on the same
# gate, 0.36% more; 5% leaves room for that difference many times over. In
# run r17 c it took 10 pins on 9 nets, then 3 more gates of two of those nets
# once they were routed again
export TCF_ANTENNA_CHECK_MARGIN = 5
export TCF_ANTENNA_DIODE = sg13g2_antennanp
