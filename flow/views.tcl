# ------------------------------------------------------------------
# views.tcl
# Parasitics, timing and abstract views of one corner
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC has no set_driving_cell lines here, because the model would
# count the driver into every arc of its port
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set name $::env(DESIGN_NAME)_$::env(VIEW_CORNER)
set folder $::env(VIEWS_DIR)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/$name.spef
read_spef $folder/$name.spef

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $name $folder/$name.lib

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
