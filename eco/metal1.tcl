# ------------------------------------------------------------------
# metal1.tcl
# REVISION METAL from 0 to 1 on metal
# ------------------------------------------------------------------

# Bit 0 reads its tie-high cell
move_pin {*g_metal\[0\].u_metal_bit.u_read} A {*g_metal\[0\].u_metal_bit.u_tie_high} H
