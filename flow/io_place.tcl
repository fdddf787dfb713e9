# ------------------------------------------------------------------
# io_place.tcl
# Pins by interface and side
# ------------------------------------------------------------------

set block     [ord::get_db_block]
set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
set keep_out  $::env(MACRO_ROWS_HALO_Y)

# Two tracks between neighbouring pins on M4 and M5
set pin_pitch 0.096

# Each pin snaps to its track with a note of its own, and 700 of them
# would bury the log
suppress_message PPL 70

proc ports {args} {
    set names {}
    foreach pattern $args {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

# Pins in a row along one edge, the first at start, pitch apart
proc place_row {names edge start pitch} {
    set block [ord::get_db_block]
    set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
    set die_top   [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set at $start
    foreach name $names {
        switch $edge {
            north { set location [list $at $die_top] }
            south { set location [list $at 0] }
            west  { set location [list 0 $at] }
            east  { set location [list $die_right $at] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
}

proc macro_box {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    utl::error FLW 821 "No macro matches $pattern."
}

# ------------------------------------------------------------------
# Pass-through, north to south over the channel buffers
# ------------------------------------------------------------------
# Bit i enters and leaves at the same x, so each of the 264 nets runs
# straight down over the west macro column.
lassign [macro_box *u_chan_buf1*] chan_left chan_bottom chan_right -
set pass_in  [ports wp_in_data* wp_in_valid wp_in_side*]
set pass_out [ports wp_out_data* wp_out_valid wp_out_side*]
set pass_start [expr {($chan_left + $chan_right - [llength $pass_in] * $pin_pitch) / 2.0}]
place_row $pass_in  north $pass_start $pin_pitch
place_row $pass_out south $pass_start $pin_pitch

# ------------------------------------------------------------------
# Read channel, west, between the channel buffers
# ------------------------------------------------------------------
lassign [macro_box *u_chan_buf0*] - - - rx_bottom
set read_channel [ports rx_valid rx_ready rx_last rx_id* rx_data*]
set rx_start [expr {($rx_bottom + $chan_bottom - [llength $read_channel] * $pin_pitch) / 2.0}]
place_row $read_channel west $rx_start $pin_pitch

# ------------------------------------------------------------------
# Sector stream, east, above the sector buffers
# ------------------------------------------------------------------
lassign [macro_box *u_sector_buf1*] - - - sector_top
set stream [ports m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tid* m_axis_tuser* m_axis_tdata*]
place_row $stream east [expr {$sector_top + $keep_out}] $pin_pitch

# ------------------------------------------------------------------
# Clocks and register port, north
# ------------------------------------------------------------------
# The core clock enters at the middle of the north edge. The register
# port is centred over the estimate column, next to the register file.
place_row [ports clk rst_n] north [expr {$die_right / 2.0}] [expr {4.0 * $pin_pitch}]

lassign [macro_box *u_est_rf0*] est_left - est_right -
set register_port [ports cfg_clk cfg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*]
set register_start [expr {($est_left + $est_right - [llength $register_port] * $pin_pitch) / 2.0}]
place_row $register_port north $register_start $pin_pitch

# ------------------------------------------------------------------
# Test, south, between the west column and the sector buffers
# ------------------------------------------------------------------
lassign [macro_box *u_sector_buf0*] sector_left - - -
set test [ports scan_en test_mode]
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_pitch [expr {4.0 * $pin_pitch}]
place_row $test south [expr {($chan_right + $sector_left - [llength $test] * $test_pitch) / 2.0}] $test_pitch

# ------------------------------------------------------------------
# Every port has a side
# ------------------------------------------------------------------
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed} { lappend loose [$bterm getName] }
}
if {[llength $loose]} {
    utl::error FLW 822 "Ports without a side: [join [lrange $loose 0 19] {, }]"
}
