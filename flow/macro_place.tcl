# ------------------------------------------------------------------
# macro_place.tcl
# Placement of the nine SRAM macros by data flow
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_middle [expr {($core_bottom + double([$core yMax]) / $dbu) / 2.0}]

# ------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------
# The channels in front of the SRAM pins hold their port logic and the
# buffers that hold repair puts there. The gap between the channel
# buffers takes the read-channel pins and their input registers. Every
# value is a whole number of rows and sites. The keep-out is the ring
# free of rows that the tap step cuts around each macro. The channel
# between the estimate column and the sector buffers is a setting.
set keep_out       $::env(MACRO_ROWS_HALO_X)
set rx_channel     10.8
set writer_channel $::env(ESTIMATE_COLUMN_GAP)
set sector_channel 21.6
set rs_gap         8.64
set stack_gap      [expr {2.0 * $keep_out}]

# ------------------------------------------------------------------
# Macros by master and instance
# ------------------------------------------------------------------
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 811 "Expected one $master matching $pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The macro pins sit on the left edge of each LEF view, so R0 turns
# them west and MY east. place_macro fixes the macro and puts its pins
# on the routing tracks.
#
# The router reaches the M4 pins through V4 on the M5 tracks. A track
# that runs just inside the pin edge puts those vias against the
# macro's own M4 supply bars, which left 315 spacing faults at one
# register file of the compact derivative. A macro whose nearest M5
# track inside the pin edge is closer than a quarter pitch therefore
# moves towards its pins until the edge lies halfway between tracks.
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set tracks [$grid getGridX]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set box    [$inst getBBox]
    if {$orient eq "R0"} {
        set edge   [$box xMin]
        set inside $pitch
        foreach track $tracks {
            if {$track >= $edge} {
                set inside [expr {$track - $edge}]
                break
            }
        }
        set toward -1
    } else {
        set edge   [$box xMax]
        set inside $pitch
        foreach track $tracks {
            if {$track <= $edge} { set inside [expr {$edge - $track}] }
        }
        set toward 1
    }
    if {$inside >= $pitch / 4} return

    set shift [expr {$toward * ($pitch / 2 - $inside)}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list [expr {$x + double($shift) / $dbu}] $y]
    puts [format "Macro placement: %s moved %+.3f um off the M5 track %.3f um inside its pins" \
              [$inst getName] [expr {double($shift) / $dbu}] [expr {double($inside) / $dbu}]]
}

# ------------------------------------------------------------------
# Channel buffers, west edge
# ------------------------------------------------------------------
# Stacked at mid-height and flush with the west edge, with the pins east
# towards the packer. The read-channel pins enter between them.
set chan_buf0 [find_macro fakeram7_64x256 *u_chan_buf0*u_macro]
set chan_buf1 [find_macro fakeram7_64x256 *u_chan_buf1*u_macro]
lassign [macro_size $chan_buf0] chan_width chan_height

place_at $chan_buf1 $core_left [expr {$core_middle + $rx_channel / 2.0}] MY
place_at $chan_buf0 $core_left [expr {$core_middle - $rx_channel / 2.0 - $chan_height}] MY

# ------------------------------------------------------------------
# Sector buffers, south-east corner
# ------------------------------------------------------------------
# Side by side and flush with the south edge, pins facing a common
# channel that holds their port multiplexers and the drain.
set sector_buf0 [find_macro fakeram7_256x256 *u_sector_buf0*u_macro]
set sector_buf1 [find_macro fakeram7_256x256 *u_sector_buf1*u_macro]
lassign [macro_size $sector_buf0] sector_width sector_height

set sector_right_x [expr {$core_right - $sector_width}]
set sector_left_x  [expr {$sector_right_x - $sector_channel - $sector_width}]
place_at $sector_buf1 $sector_right_x $core_bottom R0
place_at $sector_buf0 $sector_left_x  $core_bottom MY

# ------------------------------------------------------------------
# RS register files, north of the sector buffers
# ------------------------------------------------------------------
# They flank the northern end of the sector channel, pins facing it, so
# the accumulator and solver sit between all four macros.
set rs_syn_rf [find_macro fakeregfile_128x64 *u_rs_syn_rf*u_macro]
set rs_era_rf [find_macro fakeregfile_128x64 *u_rs_era_rf*u_macro]
lassign [macro_size $rs_syn_rf] rs_width rs_height

set rs_y [expr {$core_bottom + $sector_height + $rs_gap}]
place_at $rs_syn_rf [expr {$sector_left_x + $sector_width - $rs_width}] $rs_y MY
place_at $rs_era_rf $sector_right_x $rs_y R0

# ------------------------------------------------------------------
# Estimate register files, east of the lanes
# ------------------------------------------------------------------
# A column at mid-height with the pins west towards the lanes. The
# sector writer fills the channel between the column and the sector
# buffers.
set est_rf0 [find_macro fakeregfile_64x64 *u_est_rf0*u_macro]
set est_rf1 [find_macro fakeregfile_64x64 *u_est_rf1*u_macro]
set est_rf2 [find_macro fakeregfile_64x64 *u_est_rf2*u_macro]
lassign [macro_size $est_rf0] est_width est_height

set est_x      [expr {$sector_left_x - $writer_channel - $est_width}]
set est_bottom [expr {$core_middle - 1.5 * $est_height - $stack_gap}]
place_at $est_rf0 $est_x [expr {$est_bottom + 2.0 * ($est_height + $stack_gap)}] R0
place_at $est_rf1 $est_x [expr {$est_bottom + $est_height + $stack_gap}] R0
place_at $est_rf2 $est_x $est_bottom R0

puts [format "Macro placement: channel buffers x %.2f, estimate column x %.2f, sector buffers x %.2f and %.2f" \
          $core_left $est_x $sector_left_x $sector_right_x]
