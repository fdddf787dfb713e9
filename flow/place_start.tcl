# ------------------------------------------------------------------
# place_start.tcl
# Fences and fixed cells before the first placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] passthrough_band.tcl]
source [file join [file dirname [info script]] metal_bits.tcl]
