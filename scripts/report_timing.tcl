# REPORT_ODB in REPORT_MODE at REPORT_CORNER into REPORT_OUT, with REPORT_SPEF
# or else placement parasitics, and REPORT_IDEAL=1 before the clock tree
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set out $::env(REPORT_OUT)

source $::env(PLATFORM_TCL)
read_db $::env(REPORT_ODB)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ideal [expr {[info exists ::env(REPORT_IDEAL)] && $::env(REPORT_IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/$mode.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

set report [open $out w]
proc line {text} {
  puts $::report $text
  puts $text
}
line "mode $mode, corner $corner, $parasitics parasitics, [expr {$ideal ? "ideal" : "propagated"}] clocks"
line [format "setup: worst slack %.1f ps, total negative slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]
line [format "hold: worst slack %.1f ps, total negative slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}]]

# leakage at this corner, from the Liberty state tables at default activity
set cell_leakage 0.0
set macro_leakage 0.0
set counted 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[string match fake* [get_property $inst ref_name]]} {
    set macro_leakage [expr {$macro_leakage + $leakage}]
  } else {
    set cell_leakage [expr {$cell_leakage + $leakage}]
    incr counted
  }
}
if {$counted == 0} {
  error "no standard cell has a Liberty model at corner $corner"
}
line [format "leakage: standard cells %.3f mW over %d cells, macros %.3f mW" \
  [expr {$cell_leakage * 1e3}] $counted [expr {$macro_leakage * 1e3}]]
close $report

# worst paths
sta::redirect_file_append_begin $out
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# hold into the macros, whose clock pins are tapped early
set macro_pins {}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
if {[llength $macro_pins] > 0} {
  report_checks -path_delay min -to $macro_pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -to $macro_pins -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
