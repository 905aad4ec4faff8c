# ECO_TIMING_ODB with ECO_TIMING_SPEF, in ECO_TIMING_MODE at ECO_TIMING_CORNER:
# worst setup and hold, and the detection flag's own paths, into ECO_TIMING_OUT
set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
foreach name {ECO_TIMING_ODB ECO_TIMING_SPEF} {
  if {![file exists $::env($name)]} {
    puts "ECO TIMING FAIL: $::env($name) is missing"
    exit 1
  }
}

source $::env(PLATFORM_TCL)
read_db $::env(ECO_TIMING_ODB)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_spef $::env(ECO_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set flag_d [get_pins -quiet {u_select.det_valid$*/D}]
if {[llength $flag_d] != 1} {
  puts "ECO TIMING FAIL: no single D pin of u_select.det_valid"
  exit 1
}

set out [open $::env(ECO_TIMING_OUT) w]
proc line {text} {
  puts $::out $text
  puts $text
}
set flag_setup [get_property $flag_d slack_max]
set flag_hold [get_property $flag_d slack_min]
line [format "%s %s setup %.1f ps hold %.1f ps detection flag setup %.1f ps hold %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  $flag_setup $flag_hold]
close $out

report_checks -to $flag_d -path_delay max -fields {slew cap fanout} -digits 1
report_checks -to $flag_d -path_delay min -digits 1
