# One round of the stage after routing, on LP_IN.odb with the parasitics
# LP_IN_SPEF from an extraction run of its own, written as LP_OUT.odb.
#
# LP_ROUND=recover: root delay stages are taken out, as many as bring the
#   routed mean flip-flop insertion at SS and FF within LP_INSERTION_TOLERANCE_PS
#   of 1.1's (read from the timing runs LP_TIME_slow and LP_TIME_fast of the
#   input), cells on paths with setup slack to spare are made smaller or moved
#   from SLVT to LVT, and hold is repaired to LP_HOLD_MARGIN_PS.
# LP_ROUND=hold: hold only, to LP_HOLD_MARGIN_PS, where the timing of the
#   previous round's extracted layout still misses.
#
# A Vt swap keeps the cell's layout, so only the nets of removed, resized and
# new cells are routed again. The round's own figures are from before its
# reroute; the layout is judged afterwards by a new extraction and a timing
# run for each corner in a session of its own (time_corner.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LP_IN).odb $::env(LP_IN).sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set round $::env(LP_ROUND)

proc fail {message} {
  puts "RECOVER FAIL: $message"
  exit 1
}

proc report_state {label} {
  puts [format "RECOVER %s: setup %.1f ps, hold %.1f ps, total negative %.1f ps (both corners in this session, before the reroute)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# The parasitics, then the flow's constraints, then the parasitics again, as
# the sign-off reads them: the constraints ask for the mean clock arrival, and
# a set_load after that is not timed until the parasitics are read again. In
# lp5, whose stage read the constraints after the parasitics, its hold at FF
# read 6.5 ps better than the sign-off's.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(LP_IN_SPEF)
  }
}
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_parasitics
}
read_parasitics
read_constraints
report_state "before"

set masters {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$inst getName] [list [$master getName] [$master getWidth]]
  if {[string match *_SL [$master getName]] && [$master getType] eq "CORE"} {
    incr slvt
  }
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# A cell made larger stays where it is if it fits in the free space of its
# row (fillers are out), or moves within that space; otherwise it goes back
# to its own master and is kept from resizing. No other cell moves. In lp6's
# first round the resized cells were placed again with the new ones, moved
# under the wires of nets that were not routed again, and the router ended
# with 663 violations. Returns the cells sent back.
proc fit_larger_cells {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $::masters [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_origin [lindex [$row getOrigin] 0]
  set core [$block getCoreArea]
  set kept 0
  set shifted 0
  set back {}
  foreach inst [$block getInsts] {
    if {![dict exists $::masters [$inst getName]]} {
      continue
    }
    lassign [dict get $::masters [$inst getName]] original width
    set master [$inst getMaster]
    if {[$master getWidth] <= $width} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set left [$core xMin]
    set right [$core xMax]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry xmin xmax name
      if {$name eq [$inst getName]} {
        continue
      }
      if {$xmax <= $x && $xmax > $left} {
        set left $xmax
      }
      if {$xmin >= $x && $xmin < $right} {
        set right $xmin
      }
    }
    set need [$master getWidth]
    if {$right - $left < $need} {
      $inst swapMaster [[ord::get_db] findMaster $original]
      lappend back $inst
      continue
    }
    set new_x [expr {min($x, $right - $need)}]
    set new_x [expr {$row_origin + (($new_x - $row_origin) / $site_width) * $site_width}]
    if {$new_x < $left} {
      set new_x [expr {$new_x + $site_width}]
    }
    if {$new_x == $x} {
      incr kept
    } else {
      $inst setLocation $new_x [$box yMin]
      incr shifted
    }
  }
  puts "RECOVER: larger cells: $kept fit in place, $shifted moved within their gap, [llength $back] back to their own master"
  return $back
}

remove_fillers
global_route -start_incremental

set trimmed {}
if {$round eq "recover"} {
  # Root delay. The routed mean falls 65 to 83 ps below the estimate at the
  # tree step, by layout, and one stage moves it by 13 to 17 ps, so the
  # number of stages to take out is computed from the routed input. Taking
  # out the n stages next to the port moves every sink earlier by the
  # arrival at the first stage kept (or the tree) less the arrival at the
  # stage next to the port, each read in the timing run of its corner.
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_root_delay_* [$inst getName]]} {
      lappend stages [$inst getName]
    }
  }
  set stages [lsort -dictionary $stages]
  set count [llength $stages]
  set tolerance $::env(LP_INSERTION_TOLERANCE_PS)
  set choices {}
  foreach corner {slow fast} {
    set text [read [open $::env(LP_TIME_$corner)]]
    if {![regexp -line "^LP TIME $corner insertion: (\[0-9.\]+) ps" $text found mean($corner)]} {
      fail "no insertion in $::env(LP_TIME_$corner)"
    }
    foreach name [concat $stages tree] {
      if {![regexp -line "^LP TIME $corner stage $name: input (\[-0-9.\]+) ps" $text found stage_input($corner,$name)]} {
        fail "no arrival at root delay stage $name in $::env(LP_TIME_$corner)"
      }
    }
  }
  set best ""
  for {set n 0} {$n <= $count} {incr n} {
    set worst 0.0
    set line "RECOVER: $n stages out:"
    foreach corner {slow fast} {
      if {$n == 0} {
        set shift 0.0
      } else {
        set kept [expr {$n == $count ? "tree" : [lindex $stages end-$n]}]
        set shift [expr {$stage_input($corner,$kept) - $stage_input($corner,[lindex $stages end])}]
      }
      set predicted [expr {$mean($corner) - $shift}]
      set target $::env(LP_INSERTION_$corner)
      set worst [expr {max($worst, abs($predicted - $target))}]
      append line [format " %s %.1f ps (1.1: %.1f)" $corner $predicted $target]
    }
    puts $line
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $n $worst]
    }
  }
  lassign $best trim worst
  if {$worst > $tolerance} {
    fail [format "no count of root delay stages brings the mean insertion within %.1f ps of 1.1's at both corners (best %d, %.1f ps off)" $tolerance $trim $worst]
  }
  puts "RECOVER: $trim of $count root delay stages taken out"
  foreach name [lrange $stages [expr {$count - $trim}] end] {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend trimmed $input
  }
  # port delays count from the flip-flops' mean arrival, which the trim moved
  read_constraints

  # Recovery lets a path's setup slack fall towards zero whatever the flow's
  # setup margin, so the setup uncertainty is raised by LP_RECOVER_MARGIN_PS
  # while it runs. Paths within that margin are then left alone.
  set sdc_text [read [open $::env(RESULTS_DIR)/$::env(LP_IN).sdc]]
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) core_clk} $sdc_text found uncertainty]} {
    fail "no setup uncertainty in $::env(LP_IN).sdc"
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $::env(LP_RECOVER_MARGIN_PS)}] [get_clocks core_clk]
  repair_timing -recover_power $::env(LP_RECOVER_PERCENT) -verbose
  set_clock_uncertainty -setup $uncertainty [get_clocks core_clk]

  # Recovery does not hold the slew limit: in lp4 it left 385 pins above the
  # 320 ps limit at SS. A changed cell that drives a pin above
  # LP_RECOVER_SLEW_PS goes back to its own master, in rounds, since that
  # changes its neighbours. repair_design cannot run here, as it builds its
  # trees from global routes that the routed nets no longer have (RSZ-0074).
  set slew_limit $::env(LP_RECOVER_SLEW_PS)
  for {set pass 0} {$pass < 3} {incr pass} {
    set reverted 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name]} {
        continue
      }
      set original [lindex [dict get $masters $name] 0]
      if {[[$inst getMaster] getName] eq $original} {
        continue
      }
      set over 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          if {$pin eq "NULL" || $pin eq ""} {
            continue
          }
          set vertex [lindex [$pin vertices] 0]
          foreach edge {rise fall} {
            if {[sta::time_sta_ui [$vertex slew $edge max]] > $slew_limit} {
              set over 1
            }
          }
        }
      }
      if {$over} {
        $inst swapMaster [[ord::get_db] findMaster $original]
        incr reverted
      }
    }
    puts "RECOVER: slew pass $pass, $reverted cells back to their own size"
    if {$reverted == 0} {
      break
    }
  }

  # Setup that routing took. In lp6 the input paths from m_axis_tready into
  # the egress registers read +4.8 ps at SS after routing, against at least
  # 20 ps at global route: a BUFx3 driving 26 fF slewed 88 ps into an OA211.
  # The paths under LP_SETUP_MARGIN_PS are repaired by making cells larger
  # only (no buffers, whose new nets the routed design cannot estimate, and no
  # move to SLVT).
  # A cell that does not fit where it stands is sent back and kept from
  # resizing, and the repair runs again, up to three times.
  set held {}
  for {set pass 0} {$pass < 3} {incr pass} {
    repair_timing -setup -setup_margin $::env(LP_SETUP_MARGIN_PS) -sequence sizeup \
      -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
    set back [fit_larger_cells]
    report_state "setup pass $pass, after fitting the larger cells"
    if {[llength $back] == 0} {
      break
    }
    foreach inst $back {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
} elseif {$round ne "hold"} {
  fail "LP_ROUND is $round, not recover or hold"
}

# Hold buffers lengthen paths: in a trial of this round on lp4's routed
# design with a 16 ps hold margin, setup at SS fell from +17.5 to +15.1 ps.
# Hold repair keeps setup at LP_HOLD_SETUP_MARGIN_PS, and with 20 ps setup
# stayed at +17.5 ps in that trial.
repair_timing -hold -hold_margin $::env(LP_HOLD_MARGIN_PS) -setup_margin $::env(LP_HOLD_SETUP_MARGIN_PS) -verbose
if {[llength [fit_larger_cells]] > 0} {
  report_state "after the last cells that did not fit went back"
}
report_state "after the round"
if {$round eq "recover" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_before - 0.5} {
  fail "setup fell from $setup_before ps"
}

set resized {}
set added {}
set swapped 0
set slvt_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_SL [$master getName]] && [$master getType] eq "CORE"} {
    incr slvt_after
  }
  if {![dict exists $masters [$inst getName]]} {
    lappend added $inst
    continue
  }
  lassign [dict get $masters [$inst getName]] name width
  if {$name eq [$master getName]} {
    continue
  }
  if {$width == [$master getWidth] && [regsub {_(L|SL|R)$} $name {}] eq [regsub {_(L|SL|R)$} [$master getName] {}]} {
    incr swapped
  } else {
    lappend resized $inst
  }
}
if {$slvt_after > $slvt} {
  fail "SLVT cells rose from $slvt to $slvt_after"
}
puts "RECOVER: [llength $resized] cells resized, $swapped swapped in flavour, [llength $added] cells added, SLVT cells $slvt before and $slvt_after after"


# only the new cells are placed, every other cell keeps its place
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# the nets of removed, resized and new cells are routed again
set nets {}
foreach net $trimmed {
  dict set nets [$net getName] $net
}
foreach inst [concat $resized $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "RECOVER: [dict size $nets] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(LP_OUT)_congestion.rpt

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that the round did not touch (lp6: a flip-flop's scan input beside
# resized cells). The pins are named in this run's log; their nets' wires are
# taken out too and the routing runs again, up to three times.
proc route_with_retries {arguments} {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set seen {}
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/$::env(LP_OUT)_drc.rpt -verbose 1 {*}$arguments} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      fail "detailed routing: $message"
    }
    set stream [open $log_file]
    set text [read $stream]
    close $stream
    set block [ord::get_db_block]
    set destroyed 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      set name $pin
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set name [string map {\\ {}} $pin]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      }
      if {$inst eq "NULL"} {
        fail "no instance for the pin $pin"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
      puts "RECOVER: no access point at $pin, the wires of [$net getName] taken out"
    }
    if {$destroyed == 0} {
      fail "detailed routing stopped on DRT-1231 and no new pin is named in $log_file"
    }
  }
}
route_with_retries $arguments
set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas
  route_with_retries $arguments
  incr passes
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(LP_OUT)_antennas.log
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(LP_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(LP_OUT).sdc
puts "RECOVER DONE: $::env(LP_OUT)"
