# ------------------------------------------------------------------
# syndrome_band.tcl
# Syndrome rows fenced as a band through the lanes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Band size
# ------------------------------------------------------------------
# The band spans the lane array between the keep-outs of the channel
# buffers and of the estimate column, less a channel in front of each
# pin edge for the packer, the macros' port logic and their hold
# buffers. It is centred on the core's mid-height, and its height
# follows from the cells of the three rows at band_fill, rounded up to an
# even number of rows. scripts/check_floorplan.py holds the placed rows
# to the band.
set ::syndrome_band_fill    $::env(SYNDROME_BAND_FILL)
set ::syndrome_band_channel $::env(SYNDROME_BAND_CHANNEL)

# ------------------------------------------------------------------
# Cells of the rows
# ------------------------------------------------------------------
# Synthesis keeps the names of the registers only. A row is its
# syndrome registers and their whole fan-in back to the next register,
# which is the backward rotation, both scalings and the addition. The
# forward rotation is left to the placer, which puts it between the
# band and the lanes that it feeds.
proc band_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [$master getName]
    foreach pattern {DFF* SDF* ICG* TIE*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc band_fan_in {registers} {
    set found [dict create]
    set queue {}
    foreach inst $registers {
        dict set found [$inst getName] $inst
        lappend queue $inst
    }
    while {[llength $queue]} {
        set inst  [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $found [$source getName]] || [band_sequential $source]} continue
                dict set found [$source getName] $source
                lappend queue $source
            }
        }
    }
    return [dict values $found]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set row_registers {}
foreach inst [$block getInsts] {
    if {[string match g_row*.u_syndrome_row.syndrome* [$inst getName]]} {
        lappend row_registers $inst
    }
}
if {[llength $row_registers] != 576} {
    utl::error FLW 861 "Expected 576 syndrome registers, found [llength $row_registers]."
}
set band_cells [band_fan_in $row_registers]

# ------------------------------------------------------------------
# Band box
# ------------------------------------------------------------------
proc band_macro_box {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {![llength $boxes]} {
        utl::error FLW 862 "No macro matches $pattern."
    }
    return $boxes
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_out   [expr {round($::env(SYNDROME_BAND_KEEP_OUT) * $dbu)}]
set channel    [expr {round($::syndrome_band_channel * $dbu / $site_width) * $site_width}]
set left [$core xMin]
foreach box [band_macro_box *u_chan_buf*] {
    set left [expr {max($left, [$box xMax] + $keep_out + $channel)}]
}
set right [$core xMax]
foreach box [band_macro_box *u_est_rf*] {
    set right [expr {min($right, [$box xMin] - $keep_out - $channel)}]
}

set area 0.0
foreach inst $band_cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows   [expr {int(ceil($area / ($::syndrome_band_fill * ($right - $left) * $row_height)))}]
set rows   [expr {$rows + ($rows % 2)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bottom [expr {[$core yMin] + (($middle - [$core yMin]) / $row_height - $rows / 2) * $row_height}]
set top    [expr {$bottom + $rows * $row_height}]

# Inclusive, so that lane cells and repair buffers may stand in it
set region [odb::dbRegion_create $block syndrome_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region syndrome_band]
foreach inst $band_cells {
    $group addInst $inst
}
puts [format "Syndrome band: %d cells, %.0f um2, in x %.3f to %.3f, y %.3f to %.3f um (%d rows), %.0f%% full" \
          [llength $band_cells] [expr {$area / $dbu / $dbu}] \
          [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
          [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $rows \
          [expr {100.0 * $area / (double($right - $left) * ($top - $bottom))}]]
