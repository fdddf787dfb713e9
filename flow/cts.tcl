# ------------------------------------------------------------------
# cts.tcl
# Constraints again behind the tree, repair in both modes
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Functional repair
# ------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built. The committed SDC is read
# again here, and the stock step's own repair is turned off so that
# repair sees the budgets as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup_before [worst_slack -max]

# ------------------------------------------------------------------
# Shift mode hold repair
# ------------------------------------------------------------------
# Only shift mode times the scan inputs for hold, and the shift
# constraints take over for one hold repair. The test pins sit together
# at the south edge, 40 to 190 um from the first flip-flop of their
# chains, and the placement estimate puts up to 35 ps more delay on these
# sparse wires than extraction finds after routing. Their repair
# therefore has a margin of its own.
source [file join [file dirname [info script]] modes.tcl]
lassign [limit_misses] slews loads
puts "Limits with the test inputs free: $slews slew and $loads capacitance misses"

shift_mode
scan_input_margin $::env(SCAN_INPUT_HOLD_MARGIN)
estimate_parasitics -placement
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Shift mode after hold repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

functional_mode
estimate_parasitics -placement

# ------------------------------------------------------------------
# Functional setup after the shift repair
# ------------------------------------------------------------------
set setup_after [worst_slack -max]
puts [format "Functional setup: worst slack %.1f ps before the shift hold repair, %.1f ps after" \
          $setup_before $setup_after]
if {$setup_after < 0} {
    repair_timing_helper -setup
    detailed_placement
    estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------
report_clock_latency -digits 1
report_clock_skew -digits 1
