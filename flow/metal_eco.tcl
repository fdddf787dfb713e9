# ------------------------------------------------------------------
# metal_eco.tcl
# Metal-only ECO on the routed base database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)

read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
file mkdir $results

# ------------------------------------------------------------------
# Wiring of the base
# ------------------------------------------------------------------
# Cut shapes are named after their cut layer, so that a change can be
# told by mask
proc shape_layer {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [[[$via getBottomLayer] getUpperLayer] getName]
}

proc wiring {block} {
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    set nets  [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes {}
        $walk begin $wire
        while {[$walk next $shape]} {
            lappend shapes [list [shape_layer $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set nets [$net getName] [lsort $shapes]
    }
    return $nets
}

set base_wiring [wiring $block]

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
# Names are matched with their escapes removed, so a pattern writes a
# bracket of the netlist as \[ (u_x.g_bit\[0\].u_read).
proc find_instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: $pattern matches [llength $found] instances, not one"
    }
    return [lindex $found 0]
}

proc find_pin {pattern pin} {
    set inst [find_instance $pattern]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# A reconnected cell is freed from dont_touch only for its own edit,
# and a net of the edits until all are made
set touched_nets {}
set kept_nets    {}
proc reconnect {iterm net} {
    set inst  [$iterm getInst]
    set kept  [$inst isDoNotTouch]
    set old   [$iterm getNet]
    $inst setDoNotTouch 0
    foreach held [list $old $net] {
        if {$held ne "NULL" && [$held isDoNotTouch]} {
            $held setDoNotTouch 0
            lappend ::kept_nets $held
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched_nets $old
    }
    $iterm connect $net
    lappend ::touched_nets $net
    $inst setDoNotTouch $kept
    puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] from\
          [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# Moves a load pin onto the net of a driver pin, which gets a net of
# its own if it has none
proc move_pin {load_pattern load_pin driver_pattern driver_pin} {
    set load   [find_pin $load_pattern $load_pin]
    set driver [find_pin $driver_pattern $driver_pin]
    set net    [$driver getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[[$driver getInst] getName]_$driver_pin"]
        reconnect $driver $net
    }
    if {[$load getNet] eq $net} {
        error "ECO: [[$load getInst] getName]/$load_pin is on [$net getName] already"
    }
    reconnect $load $net
}

global_route -start_incremental
source $::env(ECO_EDITS)

# Dont_touch again
foreach net $kept_nets {
    $net setDoNotTouch 1
}

set touched_nets [lsort -unique $touched_nets]
if {$touched_nets eq ""} {
    error "ECO: $::env(ECO_EDITS) made no edit"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Wires of the touched nets only
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The touched nets are routed below the held layers. The flow's range
# is set again before the database is written.
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
source $::env(FASTROUTE_TCL)

# The router leaves its report empty when no violation is left
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "ECO: routing violations left, see $drc_report"
}

# ------------------------------------------------------------------
# Changed wiring
# ------------------------------------------------------------------
proc difference {first second} {
    set counts [dict create]
    foreach shape $second {
        dict incr counts $shape
    }
    set left {}
    foreach shape $first {
        if {[dict exists $counts $shape] && [dict get $counts $shape] > 0} {
            dict incr counts $shape -1
        } else {
            lappend left $shape
        }
    }
    return $left
}

set eco_wiring    [wiring $block]
set touched_names [lmap net $touched_nets {$net getName}]
set layer_changes [dict create]
set others        {}
foreach name [lsort -unique [concat [dict keys $base_wiring] [dict keys $eco_wiring]]] {
    set before [expr {[dict exists $base_wiring $name] ? [dict get $base_wiring $name] : {}}]
    set after  [expr {[dict exists $eco_wiring $name] ? [dict get $eco_wiring $name] : {}}]
    if {$before eq $after} {
        continue
    }
    if {$name ni $touched_names} {
        lappend others $name
    }
    foreach {sign shapes} [list - [difference $before $after] + [difference $after $before]] {
        foreach shape $shapes {
            dict incr layer_changes "[lindex $shape 0] $sign"
            dict set layer_nets [lindex $shape 0] $name 1
        }
    }
}

# Touched nets, others and the shapes of each layer, which name the
# masks of the ECO. The frozen check of sign-off judges them.
puts "ECO: touched nets: [join $touched_names {, }]"
puts "ECO: other nets with new wiring: [llength $others]"
foreach name $others {
    puts "ECO:   $name"
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    set removed [expr {[dict exists $layer_changes "$name -"] ? [dict get $layer_changes "$name -"] : 0}]
    set added   [expr {[dict exists $layer_changes "$name +"] ? [dict get $layer_changes "$name +"] : 0}]
    if {$removed || $added} {
        puts [format "ECO: layer %-4s %5d shapes removed, %5d added, on %d nets" \
                  $name $removed $added [dict size [dict get $layer_nets $name]]]
    }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------
# No fill step follows. The base's fill cells stay in place, and the
# kit's flow has no metal fill.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
