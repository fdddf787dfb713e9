# ------------------------------------------------------------------
# metal_bits.tcl
# Revision tie pairs placed beside the register file
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Cells of each bit
# ------------------------------------------------------------------
# Each bit has a TIEHI, a TIELO and the AND gate that reads it. They
# are placed in one row, side by side, before the first placement and
# LOCKED, so that neither placement nor repair moves them and the bit's
# net stays a few sites long for a later metal-only change.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set metal_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    set cells {}
    foreach part {u_tie_low u_tie_high u_read} {
        set inst [$block findInst "u_config_regs.g_metal\[$bit\].u_metal_bit.$part"]
        if {$inst eq "NULL"} {
            utl::error FLW 861 "Metal bit $bit has no cell $part."
        }
        lappend cells $inst
    }
    lappend metal_bits $cells
}

# ------------------------------------------------------------------
# Place under the register port
# ------------------------------------------------------------------
# The register port's pins sit on the north edge over the estimate
# column. The pairs take the first free span of the rows below them,
# nearest the pins' centre.
set left  [[$block getDieArea] xMax]
set right 0
foreach bterm [$block getBTerms] {
    if {![string match reg_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set left  [expr {min($left, [[$bpin getBBox] xMin])}]
        set right [expr {max($right, [[$bpin getBBox] xMax])}]
    }
}
if {$right <= $left} {
    utl::error FLW 862 "No placed register-port pin."
}
set centre [expr {($left + $right) / 2}]

# Rows from the top down, and the boxes that already take sites there
set rows [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [$block getRows]]
proc taken {block row} {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    return $spans
}

set gap 2
set bit_index 0
foreach row $rows {
    if {$bit_index >= [llength $metal_bits]} break
    set site  [[$row getSite] getWidth]
    set box   [$row getBBox]
    set cells [lindex $metal_bits $bit_index]
    set width [expr {$gap * $site}]
    foreach inst $cells {
        incr width [expr {[[$inst getMaster] getWidth] + $gap * $site}]
    }

    # Nearest free span to the centre, on the row's sites
    set spans [taken $block $row]
    set best ""
    for {set step 0} {$step < 400} {incr step} {
        foreach side {1 -1} {
            set start [expr {$centre - $width / 2 + $side * $step * $site}]
            set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
            if {$start < [$box xMin] || $start + $width > [$box xMax]} continue
            set free 1
            foreach span $spans {
                if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best $start
                break
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} continue

    set x [expr {$best + $gap * $site}]
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        set x [expr {$x + [[$inst getMaster] getWidth] + $gap * $site}]
    }
    incr bit_index
}
if {$bit_index < [llength $metal_bits]} {
    utl::error FLW 863 "Only $bit_index of [llength $metal_bits] metal bits found room."
}

foreach cells $metal_bits {
    set read [lindex $cells 2]
    puts [format "Metal bit: %s at %.3f %.3f um" [$read getName] \
              [expr {double([lindex [$read getLocation] 0]) / $dbu}] \
              [expr {double([lindex [$read getLocation] 1]) / $dbu}]]
}
