# deliberate test fault: the slow shift model written with scan_en held at 0, as
# the functional constraints hold it, so that it has no arc at scan_en
set views $::env(VIEWS_DIR)
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $views/prach_shift_model.sdc
set_case_analysis 0 [get_ports scan_en]
read_spef $views/prach_slow.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name prach_shift_slow -cell_name prach $::env(FAULT_LIB_OUT)
