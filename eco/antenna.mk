# a gate within this share of its antenna limit is mended. In release 1.1
# the stricter deck read 200.51 where OpenROAD read 199.79 on the same gate,
# 0.36% more, and 5% leaves room for that many times over
TCF_ANTENNA_ECO_MARGIN = 5
TCF_ANTENNA_ECO_DIODE = sg13g2_antennanp
TCF_ANTENNA_ECO_ROUNDS = 5
