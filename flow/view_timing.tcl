# ------------------------------------------------------------------
# view_timing.tcl
# Liberty timing view of one mode and corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_spef $::env(VIEW_SPEF)

# The hand-off SDC without its set_driving_cell lines, because the
# model would count the driver into every arc of its port
read_sdc $::env(VIEW_SDC)

# The timer's delay model as sign-off's
source $::env(SIGNOFF_TIMER_TCL)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set name $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -library_name $name $::env(VIEWS_DIR)/$name.lib
