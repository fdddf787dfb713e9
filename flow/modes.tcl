# ------------------------------------------------------------------
# modes.tcl
# Switching between functional and shift constraints
# ------------------------------------------------------------------

# The functional exceptions on the scan ports go and the shift
# constraints take over. Read again, the functional SDC restores its
# own constraints exactly once the scan port delays are gone.
proc shift_mode {} {
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    read_sdc $::env(SHIFT_SDC_FILE)
}

proc functional_mode {} {
    foreach clock {clk cfg_clk} {
        unset_input_delay  -clock $clock [get_ports {scan_in[*]}]
        unset_output_delay -clock $clock [get_ports {scan_out[*]}]
    }
    read_sdc $::env(FLOW_SDC_FILE)
}

# Scan inputs taken as changing this much before the mean clock arrival
# of their chain's domain, for hold repair only
proc scan_input_margin {margin} {
    set listing [open $::env(RESULTS_DIR)/scan_chains.tsv]
    gets $listing
    set domains {}
    while {[gets $listing line] >= 0} {
        lassign [split $line \t] chain - - domain
        dict set domains $chain $domain
    }
    close $listing
    dict for {chain domain} $domains {
        set_input_delay {*}[at_mean_arrival $domain] -min [expr {-$margin}] [get_ports "scan_in\[$chain\]"]
    }
}

# Slew and load limit misses of functional mode, counted with the test
# inputs free. The timer checks no limit on a net that case analysis
# holds constant, and sign-off does.
proc limit_misses {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    read_sdc $::env(FLOW_SDC_FILE)
    return $misses
}
