# ------------------------------------------------------------------
# check_views.tcl
# Hand-off views read alone and held to sign-off
# ------------------------------------------------------------------

# failure exit
proc fail {message} {
    puts "FAIL views: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

# The first five faults of a list
proc summary {faults} {
    set text [join [lrange $faults 0 4] "; "]
    if {[llength $faults] > 5} {
        append text " and [expr {[llength $faults] - 5}] more"
    }
    return $text
}

foreach name {CHECK_PART CHECK_VIEWS_DIR CHECK_DESIGN CHECK_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set design $::env(CHECK_DESIGN)
set views  $::env(CHECK_VIEWS_DIR)

foreach lef $::env(CHECK_LEFS) {
    read_lef [need_file $lef]
}

# ------------------------------------------------------------------
# Abstract against the routed DEF
# ------------------------------------------------------------------
# Pins must equal the DEF's ports by name, layer and position. Every
# signal layer is blocked over the core, and the supply pins lie on
# the top layer only.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer  M9

# A shape as {layer xmin ymin xmax ymax} from the die origin, in database units
proc shape {box x0 y0} {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]
}

# The same in microns, for messages
proc microns {shapes} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap shape $shapes {
        concat [lindex $shape 0] [lmap value [lrange $shape 1 end] {expr {double($value) / $units}}]
    }
}

# Whether the boxes {xmin ymin xmax ymax} together cover the rectangle
proc covers {boxes xmin ymin xmax ymax} {
    set xs [list $xmin $xmax]
    set ys [list $ymin $ymax]
    foreach box $boxes {
        lassign $box left bottom right top
        foreach x [list $left $right] {
            if {$x > $xmin && $x < $xmax} { lappend xs $x }
        }
        foreach y [list $bottom $top] {
            if {$y > $ymin && $y < $ymax} { lappend ys $y }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

if {$::env(CHECK_PART) eq "abstract"} {
    if {[catch {read_def [need_file $views/$design.def]} message]} {
        fail "DEF not read: $message"
    }
    if {[catch {read_lef [need_file $views/$design.lef]} message]} {
        fail "LEF not read: $message"
    }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$design.lef has no macro $design"
    }

    set die [$block getDieArea]
    set x0  [$die xMin]
    set y0  [$die yMin]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "LEF size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
    }

    set ports {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [shape $box $x0 $y0]
            }
        }
        dict set ports [$bterm getName] [lsort $shapes]
    }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [shape $box 0 0]
            }
        }
        dict set pins [$mterm getName] [lsort $shapes]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [lsort $shapes]
        }
    }

    # Pins by name, layer and position
    set faults {}
    dict for {name shapes} $ports {
        if {![dict exists $pins $name]} {
            lappend faults "port $name has no LEF pin"
        } elseif {[dict get $pins $name] ne $shapes} {
            lappend faults "pin $name at [microns [dict get $pins $name]] in the LEF, [microns $shapes] in the DEF"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            lappend faults "LEF pin $name is no DEF port"
        }
    }
    if {[llength $faults]} {
        fail [summary $faults]
    }
    puts "views: [dict size $pins] LEF pins equal the DEF ports by name, layer and position"

    # Supply pins
    foreach name {VDD VSS} {
        if {![dict exists $supplies $name] || ![llength [dict get $supplies $name]]} {
            fail "no supply pin $name in the LEF"
        }
        set layers [lsort -unique [lmap shape [dict get $supplies $name] {lindex $shape 0}]]
        if {$layers ne [list $supply_layer]} {
            fail "supply pin $name lies on $layers, not on $supply_layer alone"
        }
    }
    puts "views: VDD and VSS pins on $supply_layer only"

    # Obstructions over the core
    set core [$block getCoreArea]
    set obstructions {}
    foreach box [$master getObstructions] {
        lassign [shape $box 0 0] layer left bottom right top
        dict lappend obstructions $layer [list $left $bottom $right $top]
    }
    foreach layer $signal_layers {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        if {![covers $boxes [expr {[$core xMin] - $x0}] [expr {[$core yMin] - $y0}] \
                  [expr {[$core xMax] - $x0}] [expr {[$core yMax] - $y0}]]} {
            fail "the LEF obstructions on $layer leave part of the core open"
        }
    }
    puts "views: obstructions cover the core on $signal_layers"
    puts "VIEWS PASS abstract"
    exit 0
}

# ------------------------------------------------------------------
# Timing of one mode and corner
# ------------------------------------------------------------------
foreach name {CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_SIGNOFF_DIR CHECK_SETUP_TOLERANCE_PS
              CHECK_HOLD_TOLERANCE_PS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {$::env(CHECK_PART) ne "timing"} {
    fail "unknown part $::env(CHECK_PART)"
}
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set sdc_file  [need_file $views/${design}_$mode.sdc]
set lib_file  [need_file $views/${design}_${mode}_$corner.lib]

# The hand-off SDC must stand alone: no file sourced, no procedure of
# the sign-off folder called
set channel [open $sdc_file]
set text [read $channel]
close $channel
set line_number 0
foreach line [split $text "\n"] {
    incr line_number
    if {[regexp {^\s*#} $line]} {
        continue
    }
    if {[regexp {(^|[\s;\[\{])source\s} $line]} {
        fail "[file tail $sdc_file] line $line_number sources a file: [string trim $line]"
    }
    if {[regexp {(at_mean_arrival|mean_clock_arrival|/opt/signoff)} $line -> word]} {
        fail "[file tail $sdc_file] line $line_number needs the sign-off procedures ($word)"
    }
}

# Sign-off figures of the mode and corner, in ns in the run's report
if {[info exists ::env(TCLLIBPATH)]} {
    lappend ::auto_path {*}$::env(TCLLIBPATH)
}
if {[catch {package require json} message]} {
    fail "no JSON reader: $message"
}
set report_file [need_file [file join $::env(CHECK_SIGNOFF_DIR) report.json]]
set channel [open $report_file]
if {[catch {json::json2dict [read $channel]} report]} {
    fail "[file tail $report_file] not read: $report"
}
close $channel
set figures {}
foreach figure {setup hold} {
    set key ${figure}_slack_${mode}_${corner}_ns
    if {![dict exists $report figures $key] || ![string is double -strict [dict get $report figures $key]]} {
        fail "sign-off figure $key is missing from $report_file"
    }
    dict set figures $figure [expr {[dict get $report figures $key] * 1000.0}]
}

foreach library $::env(CHECK_LIBS) {
    read_liberty [need_file $library]
}
if {[catch {
    read_verilog [need_file $views/$design.v]
    link_design $design
    read_spef [need_file $views/${design}_$corner.spef]
} message]} {
    fail "netlist or parasitics not read: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
    fail "[file tail $sdc_file] not read: $message"
}
if {[catch {source [need_file $::env(SIGNOFF_TIMER_TCL)]} message]} {
    fail "timer model not set: $message"
}

# The SDC serves the routed block, whose clocks run through the tree
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "[file tail $sdc_file] leaves clock [get_name $clock] ideal"
    }
}

# Worst setup and hold against sign-off, in ps
set faults {}
foreach {figure side tolerance} [list setup max $::env(CHECK_SETUP_TOLERANCE_PS) \
                                     hold min $::env(CHECK_HOLD_TOLERANCE_PS)] {
    set measured [worst_slack -$side]
    set signed [dict get $figures $figure]
    set difference [expr {abs($measured - $signed)}]
    puts [format "views: %-5s %-2s %-5s worst slack %7.1f ps, sign-off %7.1f ps, difference %5.1f ps of %s" \
              $mode $corner $figure $measured $signed $difference $tolerance]
    if {$difference > $tolerance} {
        lappend faults "$figure differs from sign-off's by [format %.1f $difference] ps, more than $tolerance"
    }
}
if {[llength $faults]} {
    fail "$mode $corner: [join $faults {; }]"
}

# Clocked ports: those whose timed path starts or ends at the port with
# a clock there
set clocked {}
foreach port [get_ports *] {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable report [list report_checks $option $port -path_delay min_max -format full]
    if {[regexp {\((?:input|output) port clocked by (\S+)\)} $report -> clock]} {
        set source [get_property [get_clocks $clock] sources]
        dict set clocked [get_full_name $port] [get_full_name [lindex $source 0]]
    }
}
if {![dict size $clocked]} {
    fail "$mode $corner: no port is clocked"
}

# ------------------------------------------------------------------
# Liberty view of the mode and corner
# ------------------------------------------------------------------
if {[catch {read_liberty $lib_file} message]} {
    fail "[file tail $lib_file] not read: $message"
}
set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL" || [[$cell liberty_library] name] ne [file rootname [file tail $lib_file]]} {
    fail "[file tail $lib_file] has no cell $design"
}

set faults {}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    dict set arcs [[$arc_set to] name] [[$arc_set from] name] 1
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[$cell find_liberty_port $name] eq "NULL"} {
        lappend faults "no pin $name"
    } elseif {[dict exists $clocked $name]} {
        set clock_port [dict get $clocked $name]
        if {![dict exists $arcs $name $clock_port]} {
            lappend faults "no arc from $clock_port to $name"
        }
    }
}
if {[llength $faults]} {
    fail "[file tail $lib_file]: [summary $faults]"
}
puts "views: [file tail $lib_file] has a pin for each of [llength [get_ports *]] ports\
      and an arc for each of [dict size $clocked] clocked ports"
puts "VIEWS PASS $mode $corner"
exit 0
