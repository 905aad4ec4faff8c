# fill the sites left free around the new cells, then the final database's input
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_route.odb eco1_2_route.sdc

filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
