# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, scan enable and test mode trees
# ------------------------------------------------------------------

set block [ord::get_db_block]

set chain_count  $::env(SCAN_CHAINS)
set domain_order {clk cfg_clk}
set sync_first   {*sync*stage_first*}
set trunk_cell   BUFx8_ASAP7_75t_R
set output_cell  BUFx2_ASAP7_75t_R

# Leaves of 32 flip-flops on BUFx4 missed the slew limit by 5 ps at SS
set leaf_size    24
set leaf_cell    BUFx6f_ASAP7_75t_R

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------
# Chains follow the cells' places. Every pin is fixed at the floorplan,
# so the stock step leaves the cells unplaced and this hook places them.
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
if {$unplaced > 0} {
    global_placement -density $::env(PLACE_DENSITY) -skip_io
}

# ------------------------------------------------------------------
# Netlist walking
# ------------------------------------------------------------------
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# Port and edge that clock a flip-flop, through buffers, inverters and
# clock gates
proc clock_domain {flop} {
    set falling [string match SDFL* [[$flop getMaster] getName]]
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            utl::error FLW 831 "Clock of [$flop getName] has no driver."
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [expr {$falling ? "[$driver getName]/fall" : [$driver getName]}]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            if {[string match *INV* $cell]} { set falling [expr {!$falling}] }
            set net [[first_input $inst] getNet]
        } else {
            utl::error FLW 832 "Clock of [$flop getName] passes $cell [$inst getName]."
        }
    }
    utl::error FLW 833 "Clock of [$flop getName] is too deep to trace."
}

# The flip-flop whose D a flip-flop's output reaches through buffers and
# inverters alone
proc next_flop {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set onward NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
            if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
                set onward [[$inst findITerm Y] getNet]
            }
        }
        set net $onward
    }
    return NULL
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

proc new_buffer {cell name input_net x y {keep 0}} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {$keep} {
        set_dont_touch [$buffer getName]
    }
    return $output
}

# ------------------------------------------------------------------
# Scan cells by domain
# ------------------------------------------------------------------
# A synchronizer's first stage shifts straight into its second stage, so
# its output feeds one flip-flop only and no chain ends on it.
set paired {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $sync_first [$inst getName]]} {
        set second [next_flop $inst]
        if {$second eq "NULL"} {
            utl::error FLW 834 "Synchronizer stage [$inst getName] drives no second stage."
        }
        dict set paired $inst $second
    }
}
set second_stages [dict values $paired]

set units {}
set total 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $second_stages} continue
    set members [list $inst]
    if {[dict exists $paired $inst]} { lappend members [dict get $paired $inst] }
    set domain [clock_domain $inst]
    foreach member $members {
        if {[clock_domain $member] ne $domain} {
            utl::error FLW 835 "Synchronizer [$inst getName] spans two clock domains."
        }
    }
    dict lappend units $domain [list {*}[center_of $inst] $members]
    incr total [llength $members]
}
foreach domain [dict keys $units] {
    if {$domain ni $domain_order} {
        utl::error FLW 836 "Flip-flops on $domain, which has no scan chain."
    }
}

# ------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------
# Each domain gets chains in proportion to its flip-flops, at least one.
# The first domain takes the first chains and the rest follow in order,
# as the mode constraints expect.
set shares {}
set given 0
foreach domain $domain_order {
    if {![dict exists $units $domain]} continue
    set count [llength [dict get $units $domain]]
    set share [expr {max(1, int(round(double($chain_count) * $count / $total)))}]
    dict set shares $domain $share
    incr given $share
}
set main [lindex $domain_order 0]
dict set shares $main [expr {[dict get $shares $main] + $chain_count - $given}]

# A domain's cells are cut into strips of equal count from west to east.
# Each chain climbs the west half of its strip and comes back down the
# east half, so both its ends lie at the strip's south end. Where the
# sector buffers fill a strip's south end, that is the middle of the die.
set chains {}
foreach domain $domain_order {
    if {![dict exists $units $domain]} continue
    set sorted [lsort -integer -index 0 [dict get $units $domain]]
    set strips [dict get $shares $domain]
    set size   [expr {double([llength $sorted]) / $strips}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {int(round($strip * $size))}]
        set last  [expr {int(round(($strip + 1) * $size)) - 1}]
        set part  [lrange $sorted $first $last]
        set half  [expr {[llength $part] / 2}]
        set up    [lsort -integer -increasing -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 1 [lrange $part $half end]]
        set flops {}
        foreach unit [concat $up $down] {
            lappend flops {*}[lindex $unit 2]
        }
        lappend chains [list $domain $flops]
    }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tdomain"

set scan_en_net [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
    lassign $chain domain flops

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set link [$scan_in getNet]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $link
        set link [output_net $flop QN]
        puts $listing "$index\t$position\t[$flop getName]\t$domain"
        incr position
    }
    set tail [lindex $flops end]
    if {[dict exists $paired $tail]} {
        utl::error FLW 837 "Chain $index ends on synchronizer stage [$tail getName]."
    }

    # The RTL ties the scan output low. Its tie cell, and the buffers
    # that synthesis put behind it, give way to a buffer from the last
    # flip-flop.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $cell]} {
            utl::error FLW 838 "scan_out\[$index\] is driven by $cell [$inst getName], not a tie."
        }
        set onward [expr {[string match TIE* $cell] ? "NULL" : [[first_input $inst] getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $onward
    }
    lassign [center_of $tail] x y
    set out_net [new_buffer $output_cell "scan_out_buffer_$index" $link $x $y]
    $scan_out connect $out_net

    # The scan enable reaches each chain through a trunk buffer and a
    # leaf buffer for each run of neighbouring flip-flops. Repair leaves
    # a net under case analysis unbuffered, and global placement strips
    # every buffer that is not dont_touch, so this tree is built here and
    # kept.
    set leaves {}
    for {set first 0} {$first < [llength $flops]} {incr first $leaf_size} {
        lappend leaves [lrange $flops $first [expr {$first + $leaf_size - 1}]]
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        lassign [center_of [lindex $leaf [expr {[llength $leaf] / 2}]]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set trunk_net [new_buffer $trunk_cell "scan_en_trunk_$index" $scan_en_net \
                       [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}] 1]
    set number 0
    foreach leaf $leaves {
        lassign [center_of [lindex $leaf [expr {[llength $leaf] / 2}]]] x y
        set leaf_net [new_buffer $leaf_cell "scan_en_leaf_${index}_$number" $trunk_net $x $y 1]
        foreach flop $leaf {
            [$flop findITerm SE] connect $leaf_net
        }
        incr number
    }

    puts $report [format "chain %2d  %-8s %5d flip-flops  %3d enable buffers  first %s  last %s" \
                      $index $domain [llength $flops] [llength $leaves] \
                      [[lindex $flops 0] getName] [$tail getName]]
    incr index
}
close $listing
close $report

# ------------------------------------------------------------------
# Test mode tree
# ------------------------------------------------------------------
# test_mode is held by case analysis in both modes, so repair never
# buffers it either. It reaches the write gating of the macro wrappers
# across the die through one inverter, which is sized up and drives a
# trunk buffer and a leaf buffer for each group of neighbouring loads.
set group_span [expr {40 * [$block getDbUnitsPerMicron]}]
set test_net   [[$block findBTerm test_mode] getNet]
set loads      [input_pins $test_net]
if {[llength $loads] == 1} {
    set gate [[lindex $loads 0] getInst]
    if {[regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> kind vt]} {
        $gate swapMaster [[ord::get_db] findMaster ${kind}x4_ASAP7_75t_$vt]
        set_dont_touch [$gate getName]
        set test_net [[$gate findITerm Y] getNet]
        set loads [input_pins $test_net]
    }
}

set groups {}
foreach iterm $loads {
    lassign [center_of [$iterm getInst]] x y
    set joined 0
    for {set number 0} {$number < [llength $groups]} {incr number} {
        lassign [lindex $groups $number] group_x group_y members
        if {abs($x - $group_x) <= $group_span && abs($y - $group_y) <= $group_span} {
            lappend members $iterm
            set count [llength $members]
            lset groups $number [list [expr {($group_x * ($count - 1) + $x) / $count}] \
                                      [expr {($group_y * ($count - 1) + $y) / $count}] $members]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
    }
}

set sum_x 0
set sum_y 0
foreach group $groups {
    incr sum_x [lindex $group 0]
    incr sum_y [lindex $group 1]
}
set test_trunk [new_buffer $trunk_cell "test_mode_trunk" $test_net \
                    [expr {$sum_x / [llength $groups]}] [expr {$sum_y / [llength $groups]}] 1]
set number 0
foreach group $groups {
    lassign $group x y members
    set leaf_net [new_buffer $leaf_cell "test_mode_leaf_$number" $test_trunk $x $y 1]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    incr number
}
puts "Test mode tree: [llength $loads] loads in [llength $groups] groups"

# The new buffers join the supplies by the rules of the power grid
global_connect
puts "Scan stitch: $total flip-flops in $index chains"
