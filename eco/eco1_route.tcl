# detailed routing of the nets that the patch changed, with the flow's settings
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_edit.odb eco1_1_edit.sdc
set_propagated_clock [all_clocks]

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 {*}$arguments

# rerouted nets can break the antenna rule again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
  puts "ECO FAIL: the design has unrouted nets"
  exit 1
}

orfs_write_db $::env(RESULTS_DIR)/eco1_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_2_route.sdc
