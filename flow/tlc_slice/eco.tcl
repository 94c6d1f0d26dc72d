# -----------------------------------------------------------------------------
# eco.tcl : tlc_slice engineering changes on the routed database
# -----------------------------------------------------------------------------

# Not yet used: no change has been asked for on a frozen tlc_slice.
