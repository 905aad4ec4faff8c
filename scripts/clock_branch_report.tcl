# The branches of the clock tree of BRANCH_ODB: for every tree buffer that
# drives other tree buffers, its buffer and flip-flop loads, the pin and wire
# load of its net, the net's span, its output slew, and the earliest and
# latest clock arrival at the flip-flops under its leaves against the mean of
# all flip-flops, in func at BRANCH_CORNER (slow, fast). Parasitics from
# BRANCH_SPEF, or the placement estimate where it is "placement".
#
# Fails (CLOCK BRANCH FAIL) where a branch has more than BRANCH_MAX_LOADS
# buffer loads, where a flip-flop hangs on a branch net that spans more than
# BRANCH_MAX_SPAN_UM, or where the flip-flops under one branch spread over
# more than BRANCH_MAX_SPREAD_PS. Bounds, from the routed lp5 tree: its
# branches with up to 10 leaves kept their flip-flops within 12 ps of one
# another, those with 11 to 19 leaves spread 17 to 34 ps and ran up to
# 49.6 ps after the mean; 30 ps is the window that the port registers keep
# around the mean. A leaf cluster spans up to 60 um.
#
# BRANCH_FAULT=overload plants an overloaded branch before the check: the
# leaves of the two branches with the most buffer loads are all moved onto
# the first, in memory only.
set corner $::env(BRANCH_CORNER)
foreach name {BRANCH_ODB BRANCH_MAX_LOADS BRANCH_MAX_SPAN_UM BRANCH_MAX_SPREAD_PS} {
  if {![info exists ::env($name)]} {
    puts "CLOCK BRANCH FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(BRANCH_ODB)]} {
  puts "CLOCK BRANCH FAIL: $::env(BRANCH_ODB) is missing"
  exit 1
}
source $::env(PLATFORM_TCL)
read_db $::env(BRANCH_ODB)
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc flip_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc branch_loads {inst} {
  set buffers {}
  set flops {}
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL"} {
    return [list {} {}]
  }
  if {[$output getSigType] ne "CLOCK" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
    return [list {} {}]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[clock_buffer [$iterm getInst]]} {
      lappend buffers $iterm
    } elseif {[flip_flop [$iterm getInst]]} {
      lappend flops $iterm
    }
  }
  return [list $buffers $flops]
}

if {[info exists ::env(BRANCH_FAULT)] && $::env(BRANCH_FAULT) eq "overload"} {
  set ranked {}
  foreach inst [$block getInsts] {
    if {[clock_buffer $inst]} {
      lappend ranked [list [llength [lindex [branch_loads $inst] 0]] $inst]
    }
  }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  set target [[[lindex $ranked 0 1] getFirstOutput] getNet]
  foreach iterm [lindex [branch_loads [lindex $ranked 1 1]] 0] {
    $iterm disconnect
    $iterm connect $target
  }
  puts "CLOCK BRANCH FAULT: the leaves of [[lindex $ranked 1 1] getName] moved onto [[lindex $ranked 0 1] getName]"
}

if {$::env(BRANCH_SPEF) eq "placement"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
} else {
  read_spef $::env(BRANCH_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set scene [sta::cmd_scene]

# An arrival is taken midway between the early and the late arrival of the
# rising edge, as the sign-off and the own clock check take it.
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
proc arrival {iterm} {
  return [pin_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set value [pin_arrival $pin]
  if {$value ne ""} {
    set sum [expr {$sum + $value}]
    incr count
  }
}
if {$count == 0} {
  puts "CLOCK BRANCH FAIL: no flip-flop has a clock arrival"
  exit 1
}
set mean [expr {$sum / $count}]
puts [format "flip-flops: %d, mean clock arrival %.1f ps at %s" $count $mean $corner]

# the flip-flops under a buffer, through any further tree buffers
proc flops_under {inst} {
  set flops {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [branch_loads $next] buffers sinks
    set flops [concat $flops $sinks]
    foreach iterm $buffers {
      lappend queue [$iterm getInst]
    }
    # through the clock gates on the net
    set output [[$next getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  return $flops
}

set failures {}
set branches 0
set worst_loads 0
set worst_spread 0.0
set worst_late -1e9
set worst_early 1e9
puts [format "%-46s %-8s %5s %5s %7s %7s %7s %7s %7s %7s %7s" branch master bufs flops pin_fF wire_fF span_um slew_ps early late spread]
foreach inst [$block getInsts] {
  if {![clock_buffer $inst]} {
    continue
  }
  lassign [branch_loads $inst] buffers flops
  if {[llength $buffers] == 0} {
    continue
  }
  incr branches
  set output [[$inst getFirstOutput] getNet]
  set net [sta::find_net [$output getName]]
  set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
  set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  set xs {}
  set ys {}
  foreach iterm [concat $buffers $flops] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set vertex [lindex [[sta::find_pin "[$inst getName]/Y"] vertices] 0]
  set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  set arrivals {}
  foreach iterm [flops_under $inst] {
    set value [arrival $iterm]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    lappend failures "[$inst getName]: no flip-flop under it has a clock arrival"
    continue
  }
  set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  set spread [expr {$late - $early}]
  puts [format "%-46s %-8s %5d %5d %7.1f %7.1f %7.1f %7.1f %+7.1f %+7.1f %7.1f" [$inst getName] \
    [regsub {_ASAP7.*} [[$inst getMaster] getName] {}] [llength $buffers] [llength $flops] \
    $pin_cap $wire_cap $span $slew $early $late $spread]
  set worst_loads [expr {max($worst_loads, [llength $buffers])}]
  set worst_late [expr {max($worst_late, $late)}]
  set worst_early [expr {min($worst_early, $early)}]
  # the spread is judged on the lowest branches, whose leaves drive flip-flops
  set lowest 1
  foreach iterm $buffers {
    set leaf_net [[[$iterm getInst] getFirstOutput] getNet]
    if {$leaf_net eq "NULL"} {
      continue
    }
    foreach load [$leaf_net getITerms] {
      if {![$load isOutputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
        set lowest 0
      }
    }
  }
  if {$lowest} {
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > $::env(BRANCH_MAX_SPREAD_PS)} {
      lappend failures [format "%s: flip-flops under it spread %.1f ps (at most %s)" [$inst getName] $spread $::env(BRANCH_MAX_SPREAD_PS)]
    }
  }
  if {[llength $buffers] > $::env(BRANCH_MAX_LOADS)} {
    lappend failures "[$inst getName]: [llength $buffers] buffer loads (at most $::env(BRANCH_MAX_LOADS))"
  }
  if {[llength $flops] > 0 && $span > $::env(BRANCH_MAX_SPAN_UM)} {
    lappend failures [format "%s: %d flip-flops on a branch net of %.1f um (at most %s)" [$inst getName] [llength $flops] $span $::env(BRANCH_MAX_SPAN_UM)]
  }
}
if {$branches == 0} {
  puts "CLOCK BRANCH FAIL: no branch found"
  exit 1
}
puts [format "branches: %d, most buffer loads %d, widest spread of a lowest branch %.1f ps, flip-flops from %+.1f to %+.1f ps about the mean" \
  $branches $worst_loads $worst_spread $worst_early $worst_late]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CLOCK BRANCH FAIL: $failure"
  }
  exit 1
}
puts "CLOCK BRANCH PASS"
