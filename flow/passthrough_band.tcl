# ------------------------------------------------------------------
# passthrough_band.tcl
# Pass-through stages fenced under their pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Band size
# ------------------------------------------------------------------
# Each region is 40 rows (10.8 um) deep from the core edge and reaches
# 2.16 um past the pins on either side. The registers and gate of a
# stage take about 30% of it, and band_fill bounds that share, so that
# the hold and scan-enable buffers, which join no group, fit beside
# them. scripts/check_floorplan.py holds the placed stages to this
# depth.
set ::band_rows  40
set ::band_widen 2.16
set ::band_fill  0.40

# ------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------
proc band_pins {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
                utl::error FLW 851 "Pin [$bterm getName] is not placed."
            }
            lappend found [$bpin getBBox]
        }
    }
    if {![llength $found]} {
        utl::error FLW 852 "No pin matches $pattern."
    }
    return $found
}

proc band_cells {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Registers of one stage, one for each pin of its side, and one gate
proc band_stage {name pin_pattern patterns} {
    set cells [band_cells $patterns]
    set flops 0
    set gates 0
    foreach inst $cells {
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] || [string match DFF* $cell]} {
            incr flops
        } elseif {[string match ICG* $cell]} {
            incr gates
        } else {
            utl::error FLW 853 "$name holds [$inst getName] ($cell), neither register nor gate."
        }
    }
    set pins [llength [band_pins $pin_pattern]]
    if {$flops != $pins || $gates != 1} {
        utl::error FLW 854 "$name has $flops registers and $gates gates for $pins pins."
    }
    return $cells
}

# ------------------------------------------------------------------
# Region of one stage
# ------------------------------------------------------------------
# The box spans the pins' x range, widened and snapped to sites, and
# runs band_rows rows from the core edge next to the pins.
proc band_region {name edge pin_pattern cells} {
    global band_rows band_widen band_fill
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set widen [expr {round($band_widen * $dbu)}]

    set left  [$core xMax]
    set right [$core xMin]
    foreach box [band_pins $pin_pattern] {
        set left  [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
    }
    set left  [expr {max([$core xMin], [$core xMin] + (($left - $widen - [$core xMin]) / $site_width) * $site_width)}]
    set right [expr {min([$core xMax], [$core xMin] + (($right + $widen - [$core xMin] + $site_width - 1) / $site_width) * $site_width)}]

    set depth [expr {$band_rows * $row_height}]
    if {$edge eq "north"} {
        set top    [$core yMax]
        set bottom [expr {$top - $depth}]
    } else {
        set bottom [$core yMin]
        set top    [expr {$bottom + $depth}]
    }

    # Rows stop at each macro's keep-out, so a band whole in rows keeps
    # clear of every macro
    set strips 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] <= $left && [$box xMax] >= $right} {
            incr strips
        }
    }
    if {$strips != $band_rows} {
        utl::error FLW 855 "$name band has whole rows at $strips of its $band_rows rows."
    }

    # Share of the box that the stage takes
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set fill [expr {$area / (double($right - $left) * ($top - $bottom))}]
    if {$fill > $band_fill} {
        utl::error FLW 856 [format "%s band is %.0f%% full, over %.0f%%." $name [expr {100 * $fill}] [expr {100 * $band_fill}]]
    }

    # Inclusive, so that buffers of the stage's paths may stand in it
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Pass-through band %s: %d cells in x %.3f to %.3f, y %.3f to %.3f um, %.0f%% full" \
              $name [llength $cells] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
              [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [expr {100 * $fill}]]
}

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
set north_cells [band_stage passthrough_north wp_in_* {
    u_write_passthrough.north_data*
    u_write_passthrough.north_side*
    u_write_passthrough.north_valid*
    u_write_passthrough.u_north_gate.*
}]
set south_cells [band_stage passthrough_south wp_out_* {
    u_write_passthrough.wp_out_data*
    u_write_passthrough.wp_out_side*
    u_write_passthrough.wp_out_valid*
    u_write_passthrough.u_south_gate.*
}]

band_region passthrough_north north wp_in_*  $north_cells
band_region passthrough_south south wp_out_* $south_cells
