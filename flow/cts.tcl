# ------------------------------------------------------------------
# cts.tcl
# Constraints read again behind the tree, then repair
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built. The committed SDC is read
# again here, and the stock step's own repair is turned off so that
# repair sees the budgets as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
