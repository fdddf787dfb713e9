# ------------------------------------------------------------------
# eco.tcl
# Repair round on the routed database
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# Sign-off's own SPEF of each corner where ECO_SPEF_DIR names the
# folder of a sign-off run of this database, else a fresh extraction for
# both. The run belongs to this database when its report lists a DEF
# input with the same SHA-256 as 6_final.def, whatever the files' dates.
proc signed_off {folder} {
    set report [file join [file dirname $folder] report.json]
    set def    $::env(RESULTS_DIR)/6_final.def
    if {![file exists $report] || ![file exists $def]} {
        return 0
    }
    set digest  [lindex [exec sha256sum $def] 0]
    set channel [open $report]
    set text    [read $channel]
    close $channel
    return [regexp "\"\[^\"\]*\\.def\": \"$digest\"" $text]
}

proc read_parasitics {} {
    set folder $::env(ECO_SPEF_DIR)
    if {$folder ne "" && [file exists $folder/SS.spef] && [file exists $folder/FF.spef] && [signed_off $folder]} {
        read_spef -corner slow $folder/SS.spef
        read_spef -corner fast $folder/FF.spef
        puts "ECO: parasitics from $folder"
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/7_eco_extracted.spef
        read_spef $::env(RESULTS_DIR)/7_eco_extracted.spef
        puts "ECO: parasitics extracted afresh"
    }
}
read_parasitics

# ------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------
source [file join [file dirname [info script]] modes.tcl]

proc misses {} {
    return [list [worst_slack -max] [worst_slack -min] {*}[limit_misses]]
}

lassign [misses] setup hold slews loads
shift_mode
set shift_hold [worst_slack -min]
functional_mode
puts [format "ECO before: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew and %d load misses" \
          $setup $hold $shift_hold $slews $loads]

# The round's own hold margin, where a grade sets one
set margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set margin $::env(ECO_HOLD_MARGIN)
}
if {$setup >= 0 && $hold >= 0 && $shift_hold >= 0 && $slews == 0 && $loads == 0} {
    puts "ECO: nothing to repair"
} else {
    # --------------------------------------------------------------
    # Repair
    # --------------------------------------------------------------
    remove_fillers
    global_route -start_incremental
    # Nets under case analysis are repaired too, as sign-off checks them
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    read_sdc $::env(FLOW_SDC_FILE)
    repair_timing -setup_margin 0 -hold_margin $margin -verbose
    shift_mode
    repair_timing -hold -hold_margin $margin -verbose
    functional_mode
    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # --------------------------------------------------------------
    # Routing and fill
    # --------------------------------------------------------------
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect

    read_parasitics
    lassign [misses] setup hold slews loads
    shift_mode
    set shift_hold [worst_slack -min]
    functional_mode
    puts [format "ECO after: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew and %d load misses" \
              $setup $hold $shift_hold $slews $loads]
}

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
