# ------------------------------------------------------------------
# view_constraints.tcl
# Stand-alone hand-off SDC of one mode
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
dict for {corner spef} $::env(VIEW_SPEFS) {
    read_spef -corner $corner $spef
}

# The committed SDC counts its port budgets from the register chosen by
# the sign-off procedures, which choose one once the tree is built
set source_sdc $::env(VIEW_SOURCE_SDC)
set ::clock_tree_built 1
read_sdc $source_sdc

set channel [open $source_sdc]
set text [read $channel]
close $channel

# ------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------
# With both corners loaded, the procedure takes the register clock pin
# whose arrival is nearest the mean at both at once
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\s\]]+)\]} $text] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "no reference register for $clock, so the tree is not built"
    }
    set pin [get_full_name [lindex $words $at+1]]
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "reference pin $pin of $clock is not found again by name"
    }
    dict set references $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    puts "Reference pin of $clock: $pin"
}
if {![dict size $references]} {
    error "$source_sdc names no reference register"
}

# ------------------------------------------------------------------
# Hand-off text
# ------------------------------------------------------------------
# The procedure file is left out, the reference pins are spelled out,
# and the clocks are propagated as the tree is built
set lines {}
set banner_end -1
set last_clock -1
foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
        if {[file tail $file] ne "sdc.tcl"} {
            error "$source_sdc sources $file, which the hand-off cannot hold"
        }
        continue
    }
    if {[string match *mean_clock_arrival* $line]} {
        error "$source_sdc uses mean_clock_arrival, which the hand-off cannot hold"
    }
    lappend lines [string map $references $line]
    if {$banner_end < 0 && [llength $lines] > 1 && [regexp {^# -{20,}$} $line]} {
        set banner_end [expr {[llength $lines] - 1}]
    }
    if {[regexp {^\s*create_clock\s} $line]} {
        set last_clock [expr {[llength $lines] - 1}]
    }
}
if {$banner_end < 0 || $last_clock < 0} {
    error "$source_sdc has no ruled banner or no create_clock"
}

set lines [linsert $lines [expr {$last_clock + 1}] "" \
               "# Clocks through the built tree" "set_propagated_clock \[all_clocks\]"]
set lines [linsert $lines [expr {$banner_end + 1}] "" \
               "# Written by make views from [file join [file tail [file dirname $source_sdc]] [file tail $source_sdc]] and" \
               "# the routed layout. Port delays count from the register clock pins" \
               "# named below, whose arrival is nearest the mean at both the SS and" \
               "# the FF corner."]

set handoff [join $lines "\n"]
foreach word {at_mean_arrival /opt/signoff} {
    if {[string first $word $handoff] >= 0} {
        error "the hand-off SDC still holds $word"
    }
}

set channel [open $::env(VIEW_HANDOFF_SDC) w]
puts $channel $handoff
close $channel
puts "Wrote $::env(VIEW_HANDOFF_SDC)"
