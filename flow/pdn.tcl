# ------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# Straps run the full core, over the lanes as over the rest, so the
# grid does not thin out where the logic switches every cycle. M5 to M7
# carry signals too, and M8 and M9 carry only power. The pitches come
# from the flow's own drop analysis of routed trials at the slow
# corner, in which VDD dropped 5.8% with 10.8 um on M5 and M6 and
# 21.6 um above, and 1.7% as set here.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 1.080
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 2.160
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.160
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.160

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cut pitch is set wider
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------
# The SRAM supplies are horizontal M4 bars. Dense M5 straps over each
# macro pick them up and meet the core grid on M6. The grid ends at the
# macro outline, so the core straps still reach the rails beside it.
define_pdn_grid -name sram -macro -cells {fakeram7_.* fakeregfile_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
