# a pad whose core side is unread (scan_in until the chains are stitched) is
# still a pin of the package, so no pad may be swept
setattr -set keep 1 t:sg13g2_IOPad*
