export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(TCF_FLOW)/synth_keep_pads.tcl
