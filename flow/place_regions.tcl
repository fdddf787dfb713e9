# ------------------------------------------------------------------
# place_regions.tcl
# Regions of the 1.2 GHz grade before the first placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] passthrough_band.tcl]
source [file join [file dirname [info script]] syndrome_band.tcl]
source [file join [file dirname [info script]] metal_bits.tcl]
