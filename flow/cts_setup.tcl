# ------------------------------------------------------------------
# cts_setup.tcl
# Clock tree cells and clock wire values
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, more than twice what
# any of M4 to M7 has, so the tree is built with the values of M5
set_wire_rc -clock -layer M5

# Root, trunk and leaves in LVT, like the flip-flops
set_cts_config -root_buf BUFx12_ASAP7_75t_L \
               -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
