# Logic patch of release 1.1 on the final database of 1.0: the detection flag
# takes an AND with the OR of the zone peak's 32 power bits. The peak's
# scan flip-flops give only QN, so the OR is a NAND of AND4 groups of QN.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    fail "no master $name"
  }
  return $cell
}

# registers of 1.0
set det_flags [find_insts {u_select.det_valid$*}]
if {[llength $det_flags] != 1} {
  fail "expected one u_select.det_valid register, found [llength $det_flags]"
}
set det_flag [lindex $det_flags 0]
set det_d [$det_flag findITerm D]
set old_d_net [$det_d getNet]
if {$old_d_net eq "NULL"} {
  fail "[$det_flag getName] has no net on D"
}

# the database keeps the brackets of a bit name escaped
set peak_registers {}
foreach inst [find_insts {u_select.peak_power*}] {
  if {![regexp {^u_select\.peak_power\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    fail "unexpected register name [$inst getName]"
  }
  if {[dict exists $peak_registers $bit]} {
    fail "two registers of u_select.peak_power\[$bit\]"
  }
  dict set peak_registers $bit $inst
}
set peak_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {![dict exists $peak_registers $bit]} {
    fail "no register of u_select.peak_power\[$bit\]"
  }
  set qn [[dict get $peak_registers $bit] findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    fail "u_select.peak_power\[$bit\] has no QN net"
  }
  lappend peak_bits [$qn getNet]
}
puts "ECO: [$det_flag getName] D on [$old_d_net getName], peak power QN on [llength $peak_bits] nets"

# timing of the detection flag before the patch, with the routed parasitics
# of 1.0 at the slow corner
read_spef $::env(RESULTS_DIR)/../base/6_final.spef
set_propagated_clock [all_clocks]
puts "ECO: detection flag before the patch"
set flag_d [get_pins {u_select.det_valid$*/D}]
report_checks -to $flag_d -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -to $flag_d -path_delay min -digits 1

# fillers are taken out only around the flag, where the new cells go
set flag_box [$det_flag getBBox]
set flag_x [$flag_box xMin]
set flag_y [$flag_box yMin]
set dbu [$block getDbUnitsPerMicron]
set window [expr {int(6.0 * $dbu)}]
set removed_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - $flag_x) < $window && abs([$box yMin] - $flag_y) < $window} {
    lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $removed_fillers] fillers lifted within 6 um of the flag"

global_route -start_incremental

# new logic
set new_insts {}
set changed_nets [list $old_d_net {*}$peak_bits]

# instances and nets need names of their own, since a Verilog netlist
# gives both one name space
proc add_cell {master_name name inputs output_name} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master_name] $name]
  set pins {A B C D}
  foreach input $inputs pin [lrange $pins 0 [expr {[llength $inputs] - 1}]] {
    [$inst findITerm $pin] connect $input
  }
  set net [odb::dbNet_create [ord::get_db_block] $output_name]
  [$inst findITerm Y] connect $net
  lappend ::new_insts $inst
  lappend ::changed_nets $net
  return $net
}

# each AND4 of QN is high when its four power bits are all zero
set zero4 {}
for {set group 0} {$group < 8} {incr group} {
  lappend zero4 [add_cell AND4x1_ASAP7_75t_L eco1_zero4_$group \
    [lrange $peak_bits [expr {4 * $group}] [expr {4 * $group + 3}]] eco1_peak_zero4_$group]
}
set zero16 {}
for {set group 0} {$group < 2} {incr group} {
  lappend zero16 [add_cell AND4x1_ASAP7_75t_L eco1_zero16_$group \
    [lrange $zero4 [expr {4 * $group}] [expr {4 * $group + 3}]] eco1_peak_zero16_$group]
}
set nonzero [add_cell NAND2x1_ASAP7_75t_L eco1_nonzero $zero16 eco1_peak_nonzero]

$det_d disconnect
set new_d_net [add_cell AND2x2_ASAP7_75t_L eco1_det_valid [list $old_d_net $nonzero] eco1_det_valid_d]
$det_d connect $new_d_net

foreach inst $new_insts {
  $inst setLocation $flag_x $flag_y
  $inst setPlacementStatus PLACED
}
global_connect

# only the new cells may move: every cell of 1.0 is locked while they are
# legalised, and gets its own status back afterwards
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "ECO: placed %s (%s) at %.3f %.3f, %.2f um from the flag" [$inst getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {(abs([$box xMin] - $flag_x) + abs([$box yMin] - $flag_y)) / double($dbu)}]]
}

# every lifted filler that no new cell overlaps goes back under its own name
set restored 0
foreach filler $removed_fillers {
  lassign $filler name master_name x y orient
  set filler_master [find_master $master_name]
  set x_end [expr {$x + [$filler_master getWidth]}]
  set y_end [expr {$y + [$filler_master getHeight]}]
  set free 1
  foreach inst $new_insts {
    set box [$inst getBBox]
    if {$x < [$box xMax] && [$box xMin] < $x_end && $y < [$box yMax] && [$box yMin] < $y_end} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $filler_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
puts "ECO: [expr {[llength $removed_fillers] - $restored}] fillers removed under the new cells, $restored put back"
check_placement -verbose

# the changed nets lose their wires and are routed again
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/eco1_1_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_1_edit.sdc
