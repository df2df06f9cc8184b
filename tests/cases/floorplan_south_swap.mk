# rec_clk swapped with rec_d[3], which breaks the board's pin order
export TCF_PADS_SOUTH = IOVSS samp_d[0:15] samp_clk samp_d[16:31] IOVDD IOVSS \
                        rec_d[0:2] rec_clk rec_d[3] rec_d[4:7] rec_valid IOVDD
