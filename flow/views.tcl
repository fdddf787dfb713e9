# ------------------------------------------------------------------
# views.tcl
# Parasitics and abstract of the routed block
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set folder $::env(VIEWS_DIR)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).spef

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
