# Worst setup and hold slack of the paths into and out of the SRAM and
# register-file macros of MACRO_ODB with MACRO_SPEF at MACRO_CORNER (slow,
# fast), in func, read as the sign-off reads it (parasitics, constraints,
# parasitics again). Prints MACRO SLACK lines; fails (MACRO SLACK FAIL) where
# a file, a macro or a path is missing.
set corner $::env(MACRO_CORNER)
foreach name {MACRO_ODB MACRO_SPEF} {
  if {![file exists $::env($name)]} {
    puts "MACRO SLACK FAIL: $::env($name) is missing"
    exit 1
  }
}
source $::env(PLATFORM_TCL)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(MACRO_ODB)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(MACRO_SPEF)

set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  puts "MACRO SLACK FAIL: no macro"
  exit 1
}
set inputs {}
set clocks {}
foreach pin [get_pins -of_objects $macros] {
  set direction [get_property $pin direction]
  if {[sta::is_clock $pin] || [string match */clk [get_full_name $pin]]} {
    lappend clocks $pin
  } elseif {$direction eq "input"} {
    lappend inputs $pin
  }
}
foreach {label option pins} [list into -to $inputs "out of" -from $clocks] {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths $option $pins -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "MACRO SLACK FAIL: no $check path $label the macros"
      exit 1
    }
    set path [lindex $paths 0]
    puts [format "MACRO SLACK %s %s %s: %+.1f ps, %s to %s" $corner $label $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "MACRO SLACK DONE"
