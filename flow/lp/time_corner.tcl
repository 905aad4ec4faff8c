# Timing of LP_TIME_ODB with LP_TIME_SPEF at one corner (LP_TIME_CORNER slow
# or fast), in a session of its own, read as the sign-off reads it: the
# parasitics, then the committed constraints of func, then the parasitics
# again, since once the constraints have asked for a clock arrival (port
# budgets count from the mean arrival) a later set_load is not timed until
# the parasitics are read again. Prints the worst setup and hold slack with
# their paths, the mean flip-flop insertion, the data slew checks, and the
# arrival at the input of each root delay stage, which the stage after
# routing uses to choose how many stages to take out.
set corner $::env(LP_TIME_CORNER)
foreach name {LP_TIME_ODB LP_TIME_SPEF} {
  if {![file exists $::env($name)]} {
    puts "LP TIME FAIL: $::env($name) is missing"
    exit 1
  }
}
source $::env(PLATFORM_TCL)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(LP_TIME_ODB)
read_spef $::env(LP_TIME_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(LP_TIME_SPEF)

proc pin_arrival {pin} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path ne "NULL" && $path ne ""} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  if {[llength $times] != 2} {
    return ""
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

foreach side {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "LP TIME FAIL: no $label path"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "LP TIME %s %s: %+.1f ps, %s to %s" $corner $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 2
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 2

set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set value [pin_arrival $pin]
  if {$value eq ""} {
    puts "LP TIME FAIL: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set sum [expr {$sum + $value}]
  incr count
}
puts [format "LP TIME %s insertion: %.1f ps mean over %d flip-flops" $corner [expr {$sum / $count}] $count]

report_check_types -max_slew -violators -digits 1
puts [format "LP TIME %s slew: %d pins over their limit" $corner [sta::max_slew_violation_count]]

# the chain of root delay stages from the port, and the input that it feeds
set block [ord::get_db_block]
set stages [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clkbuf_root_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
foreach name $stages {
  puts [format "LP TIME %s stage %s: input %.2f ps" $corner $name [pin_arrival [sta::find_pin $name/A]]]
}
if {[llength $stages] > 0} {
  set net [[[$block findInst [lindex $stages 0]] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      puts [format "LP TIME %s stage tree: input %.2f ps at %s" $corner [pin_arrival [sta::find_pin $name]] $name]
      break
    }
  }
}
puts "LP TIME DONE"
