# ------------------------------------------------------------------
# floorplan.tcl
# Starting utilization of the frozen outline
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# DIE_AREA and CORE_AREA hold the outline frozen with the RTL, so a new
# netlist changes only the utilization reported here.
lassign $::env(DIE_AREA)  die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top

set die_width   [expr {$die_right - $die_left}]
set die_height  [expr {$die_top - $die_bottom}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.4f)" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height \
          [expr {$die_width / $die_height}]]
puts [format "Floorplan: starting utilization %.2f%% (outline frozen at %s%%)" \
          $utilization $::env(CORE_TARGET_UTILIZATION)]

# ------------------------------------------------------------------
# Metal-programmable bits
# ------------------------------------------------------------------
# The tie cells of the revision bits, their nets and the gates that
# read them are dont_touch before the tie fan-out repair, which would
# otherwise split the TIELO nets and remove the unloaded TIEHI cells.
set metal_cells 0
foreach inst [$block getInsts] {
    if {![string match *.u_metal_bit.* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr metal_cells
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}
if {$metal_cells != 24} {
    utl::error FLW 860 "Found $metal_cells cells of the metal bits, not 24."
}
puts "Floorplan: $metal_cells cells of the metal bits are dont_touch"
