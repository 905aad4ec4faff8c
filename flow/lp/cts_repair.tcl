set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc mean_flop_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL" && $path ne ""} {
      set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Branch split. The builder's lowest branches drive every leaf buffer of
# their region: in lp5 one BUFx12f drove 19 leaves over the crowded
# south-east corner, its net slewed 71.5 ps at SS and its leaves arrived 62
# to 96 ps after it, up to 49.6 ps after the mean, routed. Routed, branches
# with up to 10 leaves kept their leaves within 12 ps of one another, and
# those with 11 to 19 spread 17 to 34 ps. A branch with more than
# LP_BRANCH_MAX_LOADS buffer loads is split into siblings of the same master,
# each fed from the branch's own input net and driving a compact group of its
# leaves, so no leaf gets another stage and the tree keeps its levels.
# Flip-flops hung straight on a branch net that spans more than
# LP_BRANCH_MAX_SPAN_UM get a leaf buffer of their own beside them: in lp5 a
# flip-flop on a 138 um branch net had the worst clock slew, 73.3 ps at TT.
proc clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
proc net_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# loads cut into count groups of consecutive loads along the longer axis
proc split_groups {iterms count} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set groups {}
  set n [llength $points]
  for {set g 0} {$g < $count} {incr g} {
    set first [expr {$g * $n / $count}]
    set last [expr {($g + 1) * $n / $count - 1}]
    lappend groups [lmap p [lrange $points $first $last] {lindex $p 0}]
  }
  return $groups
}
proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
proc place_near {inst xy} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  lassign $xy x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set max_loads $::env(LP_BRANCH_MAX_LOADS)
set max_span [expr {$::env(LP_BRANCH_MAX_SPAN_UM) * $dbu}]
set split_count 0
set new_buffers 0
set branches {}
foreach inst [$block getInsts] {
  if {![clock_buffer $inst]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  lappend branches $inst
}
foreach inst $branches {
  set output [[$inst getFirstOutput] getNet]
  set input [[$inst findITerm A] getNet]
  set buffer_loads {}
  set sink_loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[clock_buffer [$iterm getInst]]} {
      lappend buffer_loads $iterm
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sink_loads $iterm
    }
  }
  if {[llength $buffer_loads] == 0} {
    continue
  }
  if {[llength $sink_loads] > 0 && [net_span [concat $buffer_loads $sink_loads]] > $max_span} {
    set leaf [odb::dbInst_create $block [$inst getMaster] "clkbuf_branch_leaf_$new_buffers"]
    set net [odb::dbNet_create $block "clknet_branch_leaf_$new_buffers"]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $output
    [$leaf findITerm Y] connect $net
    foreach iterm $sink_loads {
      $iterm disconnect
      $iterm connect $net
    }
    place_near $leaf [centroid $sink_loads]
    utl::info FLW 863 [format "%s: %d flip-flops on a branch net of %.1f um moved to leaf %s" [$inst getName] \
      [llength $sink_loads] [expr {[net_span [concat $buffer_loads $sink_loads]] / double($dbu)}] [$leaf getName]]
    incr new_buffers
    lappend buffer_loads [$leaf findITerm A]
  }
  set count [expr {([llength $buffer_loads] + $max_loads - 1) / $max_loads}]
  if {$count < 2 || $input eq "NULL"} {
    continue
  }
  set groups [split_groups $buffer_loads $count]
  place_near $inst [centroid [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set sibling [odb::dbInst_create $block [$inst getMaster] "clkbuf_branch_split_$new_buffers"]
    set net [odb::dbNet_create $block "clknet_branch_split_$new_buffers"]
    $net setSigType CLOCK
    [$sibling findITerm A] connect $input
    [$sibling findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_near $sibling [centroid $group]
    incr new_buffers
  }
  utl::info FLW 864 [format "%s: %d buffer loads split into %d branches" [$inst getName] [llength $buffer_loads] $count]
  incr split_count
}
utl::info FLW 865 "$split_count branches split, $new_buffers buffers added"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Branch drive. A split adds its siblings to the net above, so a parent
# branch may then drive more buffers over a wider net: in lp6 the level-1
# branch of the registers' tree drove 8 branches over 117 um with 51 ps of
# slew at SS on this estimate, and its flip-flops arrived up to 33 ps after
# the mean, routed. A branch buffer whose output slews more than
# LP_BRANCH_MAX_SLEW_PS at SS here is given the strongest buffer,
# LP_BRANCH_STRONG_CELL, the only step that costs drive. Left out where
# LP_BRANCH_MAX_SLEW_PS is not set.
set upsized 0
set branch_drive [expr {[info exists ::env(LP_BRANCH_MAX_SLEW_PS)] && $::env(LP_BRANCH_MAX_SLEW_PS) ne ""}]
if {$branch_drive} {
  set strong [[ord::get_db] findMaster $::env(LP_BRANCH_STRONG_CELL)]
}
foreach inst [expr {$branch_drive ? [$block getInsts] : {}}] {
  if {![clock_buffer $inst] || [[$inst getMaster] getName] eq [$strong getName]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set buffer_loads 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [clock_buffer [$iterm getInst]]} {
      incr buffer_loads
    }
  }
  if {$buffer_loads < 2} {
    continue
  }
  set vertex [lindex [[sta::find_pin "[$inst getName]/Y"] vertices] 0]
  set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  if {$slew <= $::env(LP_BRANCH_MAX_SLEW_PS)} {
    continue
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $strong
  utl::info FLW 868 [format "%s: output slew %.1f ps with %d buffer loads, %s made %s" [$inst getName] $slew $buffer_loads $old [$strong getName]]
  incr upsized
}
utl::info FLW 869 "$upsized branch buffers given more drive"
if {$upsized > 0} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Leaf clusters bounded by slew. The builder bounds a leaf cluster by its
# count and diameter only. A leaf whose flip-flops see a clock slew over
# LP_LEAF_MAX_SLEW_PS at the slow corner on this estimate is split in two
# siblings of its master, fed from the same branch; the slow corner's slew
# lies above the typical corner's, where the specification's 60 ps applies.
set max_slew $::env(LP_LEAF_MAX_SLEW_PS)
set leaf_splits 0
set worst_leaf 0.0
foreach inst [$block getInsts] {
  if {![clock_buffer $inst]} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || $input eq "NULL"} {
    continue
  }
  set sinks {}
  set slew 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend sinks $iterm
    set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
    }
  }
  set worst_leaf [expr {max($worst_leaf, $slew)}]
  if {$slew <= $max_slew || [llength $sinks] < 2} {
    continue
  }
  lassign [split_groups $sinks 2] kept moved
  set sibling [odb::dbInst_create $block [$inst getMaster] "clkbuf_leaf_split_$new_buffers"]
  set net [odb::dbNet_create $block "clknet_leaf_split_$new_buffers"]
  $net setSigType CLOCK
  [$sibling findITerm A] connect $input
  [$sibling findITerm Y] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  place_near $inst [centroid $kept]
  place_near $sibling [centroid $moved]
  utl::info FLW 866 [format "%s: clock slew %.1f ps at %d flip-flops, split with %s" [$inst getName] $slew [llength $sinks] [$sibling getName]]
  incr new_buffers
  incr leaf_splits
}
utl::info FLW 867 [format "worst leaf clock slew %.1f ps before the split, %d leaves split" $worst_leaf $leaf_splits]
if {$leaf_splits > 0} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Root delay. The SoC's tree is balanced to the block's mean insertion, so a
# shorter tree is brought back to it by buffers between the clock port and
# the root, which every sink shares. LP_INSERTION_PS is the mean that the
# tree of 1.0 had at this point of the flow (slow corner, placement
# parasitics).
set target $::env(LP_INSERTION_PS)
set master [[ord::get_db] findMaster $::env(LP_ROOT_DELAY_CELL)]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set x [expr {max($port_x, [$core xMin]) + round(2 * $dbu)}]
set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
set mean [mean_flop_arrival]
utl::info FLW 861 [format "mean flip-flop arrival %.1f ps before the root delay, target %.1f ps" $mean $target]
set stage 0
while {$mean < $target - 3.0 && $stage < 12} {
  set buffer [odb::dbInst_create $block $master "clkbuf_root_delay_$stage"]
  $buffer setLocation [expr {$x + $stage * [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clknet_root_delay_$stage"]
  $output setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $output
  incr stage
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [mean_flop_arrival]
  utl::info FLW 862 [format "root delay stage %d: mean flip-flop arrival %.1f ps" $stage $mean]
}
detailed_placement

# macro taps and timing repair as in 1.0
source [file join [file dirname [file normalize [info script]]] .. cts_repair.tcl]
