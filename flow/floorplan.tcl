# ------------------------------------------------------------------
# floorplan.tcl
# Outline and core from the synthesized cell area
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
# The die is 1.2 times as wide as tall and the core sits a fixed margin
# inside it, so (W - 2m) (W / 1.2 - 2m) equals the core area.
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set ratio       $::env(DIE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

set a [expr {1.0 / $ratio}]
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Whole rows and sites, so that the core starts on the placement grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {round(($die_width / $ratio - 2.0 * $margin) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set core_width  [expr {round(($die_height * $ratio - 2.0 * $margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

# The stock step builds the rows from these two once this hook returns
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um (%.4f)" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
          $die_width $die_height [expr {$die_width / $die_height}]]
