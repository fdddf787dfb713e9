# ------------------------------------------------------------------
# check_place.tcl
# Constraint, macro and supply checks of a placed stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The committed SDC is read afresh, so a name that matches nothing in
# the placed netlist shows as a warning of its own
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_SDC_FILE)]
foreach line [split $sdc_log \n] {
    if {[regexp {not found|does nothing|matches nothing|no .* match} $line]} {
        lappend failures "SDC: [string trim $line]"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup counts endpoints and ports that only a set_max_delay times
# as unconstrained. Those pass if a bounded path reaches them.
proc bounded {option object} {
    tee -variable text -quiet [list report_checks $option $object -format end]
    return [regexp {\((MET|VIOLATED)\)} $text]
}

tee -variable setup_log -quiet {check_setup -verbose}
set kind ""
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue
    switch -glob $kind {
        "input port* missing set_input_delay" {
            set ok [bounded -from [get_ports $name]]
        }
        "output port* missing set_output_delay" {
            set ok [bounded -to [get_ports $name]]
        }
        "unclocked register/latch pin*" {
            # Spare flip-flops keep their clock pins tied until an ECO
            # uses them
            set ok [string match $::env(SPARE_PREFIX)* $name]
        }
        "unconstrained endpoint*" {
            set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
            set ok [bounded -to $object]
        }
        default {
            set ok 0
        }
    }
    if {!$ok} {
        lappend failures "constraints: $kind: $name"
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 9} {
    lappend failures "[llength $macros] macros, not 9"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {[incr loose] <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
}
if {$loose > 10} {
    lappend failures "... and [expr {$loose - 10}] more supply pins off VDD and VSS"
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
set cells      0
set slvt_cells 0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "Placed: %d cells without taps, %.1f um2 of standard cells, %.1f%% SLVT" \
          $cells $cell_area [expr {100.0 * $slvt_cells / $cells}]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    utl::error FLW 841 "[llength $failures] placement checks failed."
}
puts "Placement checks passed."
