# deliberate test fault: the fast timing model written in one session with both corners loaded, which gives it the slow corner's clock arrival
set views $::env(VIEWS_DIR)
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $views/prach_func_model.sdc
read_spef -corner slow $views/prach_slow.spef
read_spef -corner fast $views/prach_fast.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene fast -library_name prach_fast -cell_name prach $::env(FAULT_LIB_OUT)
