# ------------------------------------------------------------------
# spare_lock.tcl
# Spare cells locked after detailed placement
# ------------------------------------------------------------------

set block  [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------
# The regions are inclusive, so legalisation may push a spare outside
# every group into one. Such a spare would be read as part of the
# fenced logic, and an ECO there would have to keep the region's rules.
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ------------------------------------------------------------------
# Lock and checks
# ------------------------------------------------------------------
set locked 0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}* $name]} continue
    $inst setPlacementStatus LOCKED
    incr locked

    set box   [$inst getBBox]
    set group [$inst getGroup]
    set home  [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
    foreach fence $fences {
        lassign $fence region left bottom right top
        set overlaps [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
        set inside   [expr {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top}]
        if {$region eq $home && !$inside} {
            lappend faults "$name leaves its region $region"
        } elseif {$region ne $home && $overlaps} {
            lappend faults "$name lies in region $region outside its group"
        }
    }

    # Clock pins stay on the tie net, off every clock
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        set net [$clock_pin getNet]
        if {$net eq "NULL" || ![string match ${prefix}*_tie [$net getName]]} {
            lappend faults "$name/CLK is not tied"
        }
    }
}

if {!$locked} {
    utl::error FLW 881 "No spare cells to lock."
}
foreach fault [lrange $faults 0 19] {
    puts "Spare fault: $fault"
}
if {[llength $faults]} {
    utl::error FLW 882 "[llength $faults] spare cells are misplaced or not tied."
}
puts "Spare cells: $locked locked"
