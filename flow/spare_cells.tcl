# ------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters after global placement
# ------------------------------------------------------------------

# The hook is sourced inside a procedure, so the names that its own
# procedures share are global
global block dbu core spare_prefix plan_reach kinds masters layout stack row_height site_width keep_outs \
       cluster_width cluster_height levels level_list orients taken fences clusters joined \
       bins bin_width bin_height

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set spare_prefix $::env(SPARE_PREFIX)
set spare_share  $::env(SPARE_SHARE)
set bin_size     [expr {$::env(SPARE_BIN) * $dbu}]

# Legalisation moves a cluster by a few microns, so clusters are
# planned to four fifths of the reach that the placed DEF must meet
set plan_reach [expr {0.8 * $::env(SPARE_REACH) * $dbu}]

foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        utl::error FLW 871 "Spare [$inst getName] is already placed."
    }
}

# ------------------------------------------------------------------
# Cells of a cluster
# ------------------------------------------------------------------
# Kind, cell family and drive limit. ASAP7 has no MUX2 cell, so AO22
# stands for the two-input multiplexer (with an inverter on the select).
# The flop and the clock gate keep their smallest drive.
set kinds {
    inv    INV     4
    buf    BUF     4
    nand2  NAND2   4
    nor2   NOR2    4
    and2   AND2    4
    or2    OR2     4
    xor2   XOR2    4
    xnor2  XNOR2   4
    aoi22  AOI22   4
    oai22  OAI22   4
    ao22   AO22    4
    dff    DFFHQN  1
    icg    ICG     1
    tielo  TIELO   1
}

# Uses of each cell in the synthesized netlist
set netlist_use [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s} $line -> cell]} {
        dict incr netlist_use $cell
    }
}
close $netlist

proc spare_usable {cell} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $cell]} { return 0 }
    }
    return 1
}

# Each kind takes the drive and threshold flavour that the netlist uses
# most, within its drive limit and without SLVT. Drives above x4 serve
# ports and fan-out trees, not logic fixes.
set masters [dict create]
set flavours [dict create]
dict for {cell count} $netlist_use {
    if {[regexp {_ASAP7_75t_([LR])$} $cell -> flavour]} {
        dict incr flavours $flavour $count
    }
}
set main_flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
foreach {kind family limit} $kinds {
    set best ""
    set best_count 0
    dict for {cell count} $netlist_use {
        if {![regexp "^${family}x(\[0-9\]+)_ASAP7_75t_(L|R)\$" $cell -> drive]} continue
        if {$drive > $limit || ![spare_usable $cell]} continue
        if {$count > $best_count} {
            set best $cell
            set best_count $count
        }
    }
    if {$best eq ""} {
        set best ${family}x1_ASAP7_75t_$main_flavour
        if {[$db findMaster $best] eq "NULL"} {
            set best ${family}x2_ASAP7_75t_$main_flavour
        }
    }
    set master [$db findMaster $best]
    if {$master eq "NULL" || ![spare_usable $best]} {
        utl::error FLW 872 "No spare_usable cell for spare $kind ($best)."
    }
    dict set masters $kind $master
    puts [format "Spare %-6s %-24s %6d uses in the netlist" $kind $best $best_count]
}

# ------------------------------------------------------------------
# Cluster footprint
# ------------------------------------------------------------------
# Three rows, filled widest cell first into the shortest row
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set stack      3

set order {}
foreach {kind family limit} $kinds {
    lappend order [list $kind [[dict get $masters $kind] getWidth]]
}
set stack_widths [lrepeat $stack 0]
set layout {}
foreach entry [lsort -integer -decreasing -index 1 $order] {
    lassign $entry kind width
    set shortest 0
    for {set level 1} {$level < $stack} {incr level} {
        if {[lindex $stack_widths $level] < [lindex $stack_widths $shortest]} { set shortest $level }
    }
    dict set layout $kind [list $shortest [lindex $stack_widths $shortest]]
    lset stack_widths $shortest [expr {[lindex $stack_widths $shortest] + $width}]
}
set cluster_width  [tcl::mathfunc::max {*}$stack_widths]
set cluster_height [expr {$stack * $row_height}]
set cluster_area 0.0
foreach {kind master} $masters {
    set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight]}]
}

# ------------------------------------------------------------------
# Placed cells by bin
# ------------------------------------------------------------------
proc spare_counted {master} {
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type]} { return 0 }
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} { return 0 }
    return [expr {![regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]}]
}

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns     [expr {max(1, round($core_width / $bin_size))}]
set tiers       [expr {max(1, round($core_height / $bin_size))}]
set bin_width   [expr {double($core_width) / $columns}]
set bin_height  [expr {double($core_height) / $tiers}]

# Global placement leaves a few cells over a macro or its keep-out,
# where no row is. Where the reach pass below cannot cover such a cell,
# the cell counts at the nearest point outside every keep-out, which is
# where legalisation puts it.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($::env(SPARE_KEEP_OUT) * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_in_keep_out {x y} {
    foreach keep_out $::keep_outs {
        lassign $keep_out left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
    }
    return 0
}

proc spare_legal_point {x y} {
    if {![spare_in_keep_out $x $y]} { return [list $x $y] }
    set best [list $x $y]
    set best_distance Inf
    foreach keep_out $::keep_outs {
        lassign $keep_out left bottom right top
        foreach point [list [list [expr {$left - 1}] $y] [list [expr {$right + 1}] $y] \
                            [list $x [expr {$bottom - 1}]] [list $x [expr {$top + 1}]]] {
            lassign $point px py
            if {$px < [$::core xMin] || $px > [$::core xMax] || $py < [$::core yMin] || $py > [$::core yMax]} continue
            if {[spare_in_keep_out $px $py]} continue
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
    }
    return $best
}

set cell_area 0.0
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![spare_counted $master] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
    set tier   [expr {min($tiers - 1, int(($y - [$core yMin]) / $bin_height))}]
    dict lappend bins "$column $tier" [list $x $y $area]
    set cell_area [expr {$cell_area + $area}]
}
set cluster_target [expr {round($spare_share * $cell_area / $cluster_area)}]

# ------------------------------------------------------------------
# Rows free for a cluster
# ------------------------------------------------------------------
# Row segments stop at each macro's keep-out. Fixed cells (taps) and
# clusters already placed are taken out of them.
set levels  [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
set level_list [lsort -integer [dict keys $levels]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc spare_subtract {spans cuts} {
    foreach cut $cuts {
        lassign $cut cut_low cut_high
        set kept {}
        foreach span $spans {
            lassign $span low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $span
                continue
            }
            if {$cut_low > $low}   { lappend kept [list $low $cut_low] }
            if {$cut_high < $high} { lappend kept [list $cut_high $high] }
        }
        set spans $kept
    }
    return $spans
}

proc spare_intersect {spans others} {
    set result {}
    foreach span $spans {
        lassign $span low high
        foreach other $others {
            set left  [expr {max($low, [lindex $other 0])}]
            set right [expr {min($high, [lindex $other 1])}]
            if {$left < $right} { lappend result [list $left $right] }
        }
    }
    return $result
}

# ------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------
# A cluster whose cells lie in a region joins that region's group and is
# placed wholly inside it. Every other cluster keeps out of all regions.
set fences {}
foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
        utl::error FLW 873 "Region [$region getName] has no group for its spares."
    }
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
}

proc spare_fence_at {x y} {
    foreach fence $::fences {
        lassign $fence left bottom right top group
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return $fence }
    }
    return ""
}

# Lower left corner of the free spot nearest to a point, in or out of
# the given fence
proc spare_free_spot {x y fence} {
    set best ""
    set best_distance Inf
    set count [llength $::level_list]
    for {set index 0} {$index + $::stack <= $count} {incr index} {
        set bottom [lindex $::level_list $index]
        set top    [expr {$bottom + $::cluster_height}]
        set dy     [expr {($bottom + $top) / 2.0 - $y}]
        if {$dy * $dy >= $best_distance} continue
        if {[lindex $::level_list [expr {$index + $::stack - 1}]] != $top - $::row_height} continue

        set spans {}
        for {set level 0} {$level < $::stack} {incr level} {
            set row_y [lindex $::level_list [expr {$index + $level}]]
            set free [dict get $::levels $row_y]
            if {[dict exists $::taken $row_y]} {
                set free [spare_subtract $free [dict get $::taken $row_y]]
            }
            if {$level} {
                set spans [spare_intersect $spans $free]
            } else {
                set spans $free
            }
        }
        if {$fence ne ""} {
            lassign $fence left fence_bottom right fence_top
            if {$bottom < $fence_bottom || $top > $fence_top} continue
            set spans [spare_intersect $spans [list [list $left $right]]]
        } else {
            foreach other $::fences {
                lassign $other left fence_bottom right fence_top
                if {$bottom < $fence_top && $top > $fence_bottom} {
                    set spans [spare_subtract $spans [list [list $left $right]]]
                }
            }
        }

        foreach span $spans {
            lassign $span low high
            set low  [expr {[$::core xMin] + int(ceil(double($low - [$::core xMin]) / $::site_width)) * $::site_width}]
            set high [expr {[$::core xMin] + int(floor(double($high - [$::core xMin]) / $::site_width)) * $::site_width}]
            if {$high - $low < $::cluster_width} continue
            set left [expr {round($x - $::cluster_width / 2.0)}]
            set left [expr {$low + int(round(double($left - $low) / $::site_width)) * $::site_width}]
            set left [expr {min(max($left, $low), $high - $::cluster_width)}]
            set dx [expr {$left + $::cluster_width / 2.0 - $x}]
            set distance [expr {$dx * $dx + $dy * $dy}]
            if {$distance < $best_distance} {
                set best [list $left $bottom]
                set best_distance $distance
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Cluster placement and wiring
# ------------------------------------------------------------------
set clusters {}
set joined   [dict create]

proc spare_place_cluster {x y} {
    set fence [spare_fence_at $x $y]
    set spot [spare_free_spot $x $y $fence]
    if {$spot eq ""} {
        utl::error FLW 874 [format "No room for a spare cluster near %.1f, %.1f um." \
                                [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    }
    lassign $spot left bottom
    set number [llength $::clusters]
    set name [format "%sc%03d" $::spare_prefix $number]

    set tie_net [odb::dbNet_create $::block ${name}_tie]
    foreach {kind family limit} $::kinds {
        set master [dict get $::masters $kind]
        set inst [odb::dbInst_create $::block $master ${name}_$kind]
        lassign [dict get $::layout $kind] level offset
        set row_y [expr {$bottom + $level * $::row_height}]
        $inst setOrient [dict get $::orients $row_y]
        $inst setLocation [expr {$left + $offset}] $row_y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tielo" || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {$fence ne ""} {
            [lindex $fence 4] addInst $inst
        }
    }
    if {$fence ne ""} {
        dict incr ::joined [[lindex $fence 4] getName]
    }

    for {set level 0} {$level < $::stack} {incr level} {
        dict lappend ::taken [expr {$bottom + $level * $::row_height}] \
            [list $left [expr {$left + $::cluster_width}]]
    }
    lappend ::clusters [list [expr {$left + $::cluster_width / 2.0}] [expr {$bottom + $::cluster_height / 2.0}]]
}

# ------------------------------------------------------------------
# Clusters by bin
# ------------------------------------------------------------------
# Bins get clusters in proportion to their cell area. A bin with a few
# cells at a macro's edge may get none, and the reach pass below covers
# it, because a whole cluster for each such bin put the share at 2.6%.
# Several clusters in one bin go to the spare_centres of its cells' groups,
# found by a few rounds of k-means.
proc spare_centres {cells count} {
    if {$count == 1} {
        set sum_x 0.0
        set sum_y 0.0
        set sum_area 0.0
        foreach cell $cells {
            lassign $cell x y area
            set sum_x [expr {$sum_x + $x * $area}]
            set sum_y [expr {$sum_y + $y * $area}]
            set sum_area [expr {$sum_area + $area}]
        }
        return [list [list [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]]
    }
    set sorted [lsort -real -index 0 $cells]
    set found {}
    for {set index 0} {$index < $count} {incr index} {
        set pick [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend found [lrange $pick 0 1]
    }
    for {set round 0} {$round < 10} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0.0}]
        foreach cell $cells {
            lassign $cell x y area
            set nearest 0
            set nearest_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $found $index] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            lassign [lindex $sums $nearest] sx sy sa
            lset sums $nearest [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
        }
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy sa
            if {$sa > 0} { lset found $index [list [expr {$sx / $sa}] [expr {$sy / $sa}]] }
        }
    }
    return $found
}

# Largest remainders share the target out exactly
set quotas {}
set given 0
foreach key [lsort -dictionary [dict keys $bins]] {
    set area 0.0
    foreach cell [dict get $bins $key] { set area [expr {$area + [lindex $cell 2]}] }
    set quota [expr {$cluster_target * $area / $cell_area}]
    lappend quotas [list $key [expr {int($quota)}] [expr {$quota - int($quota)}]]
    incr given [expr {int($quota)}]
}
set quotas [lsort -real -decreasing -index 2 $quotas]
for {set index 0} {$index < $cluster_target - $given} {incr index} {
    lset quotas $index 1 [expr {[lindex $quotas $index 1] + 1}]
}
foreach quota [lsort -dictionary -index 0 $quotas] {
    lassign $quota key count
    set cells [dict get $bins $key]
    if {$count == 0} continue
    foreach centre [spare_centres $cells [expr {min($count, [llength $cells])}]] {
        spare_place_cluster {*}$centre
    }
}
set bin_clusters [llength $clusters]

# ------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------
# A cell beyond the planned reach gets a cluster at the centre of the
# uncovered cells around it, which brings the cell itself within reach.
proc spare_uncovered {} {
    set far {}
    foreach key [dict keys $::bins] {
        lassign $key column tier
        set centre_x [expr {[$::core xMin] + ($column + 0.5) * $::bin_width}]
        set centre_y [expr {[$::core yMin] + ($tier + 0.5) * $::bin_height}]
        set span [expr {$::plan_reach + hypot($::bin_width, $::bin_height) / 2.0}]
        set near {}
        foreach cluster $::clusters {
            lassign $cluster cx cy
            if {abs($cx - $centre_x) <= $span && abs($cy - $centre_y) <= $span} { lappend near $cluster }
        }
        foreach cell [dict get $::bins $key] {
            lassign $cell x y
            set closest Inf
            foreach cluster $near {
                set closest [expr {min($closest, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
            }
            if {$closest > $::plan_reach} { lappend far [list $x $y $closest] }
        }
    }
    return $far
}

set far [spare_uncovered]
set moved_cells 0
while {[llength $far]} {
    lassign [lindex [lsort -real -decreasing -index 2 $far] 0] worst_x worst_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell $far {
        lassign $cell x y
        if {hypot($x - $worst_x, $y - $worst_y) <= $plan_reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    spare_place_cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]

    lassign [lindex $clusters end] cx cy
    set remaining {}
    foreach cell $far {
        lassign $cell x y
        if {hypot($x - $cx, $y - $cy) > $plan_reach} { lappend remaining $cell }
    }
    if {[llength $remaining] == [llength $far]} {
        if {![spare_in_keep_out $worst_x $worst_y]} {
            utl::error FLW 875 [format "Cells near %.1f, %.1f um remain beyond the reach of every spare cluster." \
                                    [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}]]
        }
        set remaining {}
        foreach cell $far {
            lassign $cell x y closest
            if {[spare_in_keep_out $x $y]} {
                lassign [spare_legal_point $x $y] x y
                incr moved_cells
                set closest Inf
                foreach cluster $clusters {
                    set closest [expr {min($closest, hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1]))}]
                }
                if {$closest <= $plan_reach} continue
            }
            lappend remaining [list $x $y $closest]
        }
    }
    set far $remaining
}

# ------------------------------------------------------------------
# Supplies and dont_touch
# ------------------------------------------------------------------
# The flop and the clock gate stay free, because the tree builder stops
# on a dont_touch flop. Their placement is locked after legalisation.
global_connect
set held {}
set tie_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp {_(dff|icg)$} $name]} { lappend held $name }
    if {[string match *_tielo $name]} { lappend tie_nets [[[$inst findITerm L] getNet] getName] }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $tie_nets]

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------
set count [llength $clusters]
set spare_area [expr {$count * $cluster_area}]
puts [format "Spare cells: %d clusters (%d by bin, %d for reach) of %d cells, %.1f um2" \
          $count $bin_clusters [expr {$count - $bin_clusters}] [expr {$count * [llength $kinds] / 3}] \
          [expr {$spare_area / $dbu / $dbu}]]
puts "Spare cells: $moved_cells cells over a keep-out counted at its edge in the reach pass"
puts [format "Spare cells: %.2f%% of %.1f um2 of placed cells, %d x %d bins of %.1f x %.1f um" \
          [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}] \
          $columns $tiers [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]
dict for {group clusters_in} $joined {
    puts "Spare cells: $clusters_in clusters in region $group"
}
