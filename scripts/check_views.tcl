# VIEWS_PART: layout (LEF and netlist), func or shift (that mode's SDC), or
# MODE_CORNER (func_slow, func_fast, shift_slow, shift_fast: that mode's
# Liberty model at that corner against the block's own timing)
set part $::env(VIEWS_PART)
set views $::env(VIEWS_DIR)
set work $::env(CHECK_VIEWS_WORK)
set constraints [expr {[info exists ::env(CHECK_VIEWS_SDC_DIR)] ? $::env(CHECK_VIEWS_SDC_DIR) : "[pwd]/constraints"}]
set tolerance 5.0
set failures 0
proc fail {message} {
  incr ::failures
  puts "VIEWS FAIL: $::part: $message"
}

proc finish {} {
  if {$::failures > 0} {
    exit 1
  }
  puts "VIEWS PASS: $::part"
  exit
}

# every port but the clock
proc timed_ports {} {
  return [concat [all_inputs -no_clocks] [all_outputs]]
}

proc model_name {mode corner} {
  return [expr {$mode eq "func" ? "prach_$corner" : "prach_${mode}_$corner"}]
}

# The block is timed from the project's constraints of the mode, not from the
# views' own copy, so that a model written under other constraints shows. The
# model was written with the port delays and derates set aside, so both the
# block and the model are timed without them, with a zero delay from the clock
# edge at every port. The ports that the mode holds by case analysis are
# returned.
proc constrain {mode sdc} {
  set source [open $::constraints/$mode.sdc]
  set text [read $source]
  close $source
  set held {}
  foreach {-> ports} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
    lappend held {*}$ports
  }
  regsub -all -line {^\s*set_(input|output)_delay\s.*$} $text {} text
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  set sink [open $sdc w]
  puts $sink $text
  close $sink
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  unset_timing_derate
  foreach port [timed_ports] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock core_clk $port
    } else {
      set_output_delay 0 -clock core_clk $port
    }
  }
  return $held
}

# slack at every port: setup and hold of the inputs, and of the outputs the
# arrival from the clock, as setup slack
proc port_slacks {} {
  set slacks {}
  foreach port [timed_ports] {
    set sides {max_rise max_fall}
    if {[get_property $port direction] eq "input"} {
      lappend sides min_rise min_fall
    }
    foreach side $sides {
      set value [get_property $port slack_$side]
      if {![string is double -strict $value] || abs($value) > 1e20} {
        set value none
      }
      dict set slacks [get_full_name $port] $side $value
    }
  }
  return $slacks
}

# model session, started by a corner session
if {$part eq "model"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set ::part "${mode}_$corner model"
  if {[catch {
    read_liberty $views/[model_name $mode $corner].lib
    read_verilog $work/model_wrapper.v
    link_design model_wrapper
    constrain $mode $work/model_${mode}_${corner}_liberty.sdc
    puts "model slacks: [port_slacks]"
  } message]} {
    fail $message
  }
  finish
}

foreach path [list $::env(CHECK_VIEWS_ODB) $constraints/func.sdc $constraints/shift.sdc] {
  if {![file exists $path]} {
    fail "$path is missing"
    finish
  }
}
source $::env(PLATFORM_TCL)
read_db $::env(CHECK_VIEWS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signals [$bterm getName] $bterm
  }
}

if {$part eq "layout"} {
  foreach name {prach.gds prach.lef prach.v prach_slow.lib prach_fast.lib prach_shift_slow.lib prach_shift_fast.lib
                prach_slow.spef prach_fast.spef prach_func.sdc prach_shift.sdc} {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
      fail "$views/$name is missing or empty"
    }
  }

  # outline, frozen at RTL freeze
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  if {$width != round(381.834 * $dbu) || $height != round(98.55 * $dbu)} {
    fail [format "die is %.3f x %.3f um, not the frozen 381.834 x 98.55 um" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  }

  # abstract LEF
  if {[catch {read_lef -library $views/prach.lef} message]} {
    fail "prach.lef does not read: $message"
    finish
  }
  set master [[ord::get_db] findMaster prach]
  if {$master eq "NULL"} {
    fail "prach.lef holds no MACRO prach"
    finish
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail [format "LEF SIZE %.3f x %.3f um differs from the die" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }

  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      fail "LEF pin $name has no shape"
      continue
    }
    dict set pins $name 1

    # supply pins
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$name ni {VDD VSS}} {
        fail "LEF supply pin $name is neither VDD nor VSS"
      }
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
          break
        }
      }
      continue
    }

    # signal pins
    if {![dict exists $signals $name]} {
      fail "LEF pin $name is no port of the database"
      continue
    }
    switch -regexp -- $name {
      {^s_axis_} { set edge north }
      {^m_axis_} { set edge east }
      {^(core_clk|core_rst_n|scan_en|scan_in|scan_out)} { set edge west }
      default { set edge none }
    }
    set left [$master getWidth]
    set bottom [$master getHeight]
    set right 0
    set top 0
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "signal pin $name has a shape on $layer"
      }
      set on_edge [switch $edge {
        north { expr {[$box yMax] == [$master getHeight]} }
        east { expr {[$box xMax] == [$master getWidth]} }
        west { expr {[$box xMin] == 0} }
        default { expr 0 }
      }]
      if {!$on_edge} {
        fail "signal pin $name has a shape off the $edge edge"
      }
      if {[$box yMin] == 0} {
        fail "signal pin $name lies on the south edge"
      }
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
    set placed [[dict get $signals $name] getBBox]
    if {$left != [$placed xMin] - [$die xMin] || $bottom != [$placed yMin] - [$die yMin] ||
        $right != [$placed xMax] - [$die xMin] || $top != [$placed yMax] - [$die yMin]} {
      fail "LEF pin $name is not where the database places it"
    }
  }
  foreach name [dict keys $signals] {
    if {![dict exists $pins $name]} {
      fail "port $name has no LEF pin"
    }
  }
  foreach name {VDD VSS} {
    if {![dict exists $pins $name]} {
      fail "LEF has no $name pin"
    }
  }

  # obstructions cover every routing layer that carries a wire
  set used {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set used [$layer getName] 1
      }
    }
  }
  set covered {}
  foreach box [$master getObstructions] {
    dict set covered [[$box getTechLayer] getName] 1
  }
  foreach layer [lsort [dict keys $used]] {
    if {![dict exists $covered $layer]} {
      fail "LEF has no OBS on $layer, which the block routes on"
    }
  }
  puts "lef: [dict size $pins] pins, routed layers [lsort [dict keys $used]], OBS on [lsort [dict keys $covered]]"

  # netlist ports
  if {[catch {
    set source [open $views/prach.v]
    set text [read $source]
    close $source
  } message]} {
    fail "prach.v does not read: $message"
    finish
  }
  if {![regexp -indices {(?:^|\n)\s*module\s+prach\s*\(([^)]*)\)\s*;} $text match span]} {
    fail "prach.v holds no module prach"
    finish
  }
  set end [string first "\nendmodule" $text [lindex $match 1]]
  if {$end < 0} {
    fail "module prach in prach.v has no endmodule"
    finish
  }
  set listed [split [regsub -all {\s} [string range $text {*}$span] {}] ,]
  set body [string range $text [lindex $match 1] $end]
  set declared {}
  set bits {}
  foreach {-> direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $body] {
    foreach port [split [regsub -all {\s} $name {}] ,] {
      lappend declared $port
      if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
        for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
          dict set bits "$port\[$i\]" $direction
        }
      } else {
        dict set bits $port $direction
      }
    }
  }
  if {[lsort $listed] ne [lsort $declared]} {
    fail "prach.v lists other ports in its header than it declares"
  }
  dict for {name bterm} $signals {
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $bits $name]} {
      fail "port $name is missing from prach.v"
    } elseif {[dict get $bits $name] ne $direction} {
      fail "port $name is [dict get $bits $name] in prach.v, $direction in the database"
    }
  }
  foreach name [dict keys $bits] {
    if {![dict exists $signals $name]} {
      fail "prach.v port $name is no port of the database"
    }
  }
  puts "netlist: [dict size $bits] port bits, database [dict size $signals] signal ports"
  finish
}

if {$part in {func shift}} {
  set sdc $views/prach_$part.sdc
  if {![file exists $sdc]} {
    fail "$sdc is missing"
    finish
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }

  # every warning while the SDC is read is an error, so that a name matching nothing fails
  set warnings {}
  rename sta::sta_warn sta::sta_warn_unchecked
  proc sta::sta_warn {id message} {
    lappend ::warnings "STA-$id $message"
    sta::sta_warn_unchecked $id $message
  }
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
  }
  rename sta::sta_warn {}
  rename sta::sta_warn_unchecked sta::sta_warn
  foreach warning $warnings {
    fail "$sdc: $warning"
  }
  if {[llength [all_clocks]] == 0} {
    fail "$sdc defines no clock"
  }
  puts "sdc: $sdc, clocks [llength [all_clocks]], inputs [llength [all_inputs]], outputs [llength [all_outputs]]"
  finish
}

# block at one corner, in one mode
if {![regexp {^(func|shift)_(slow|fast)$} $part -> mode corner]} {
  fail "VIEWS_PART is one of layout, func, shift, func_slow, func_fast, shift_slow and shift_fast"
  finish
}
if {![file exists $::env(CHECK_VIEWS_SPEF)]} {
  fail "$::env(CHECK_VIEWS_SPEF) is missing"
  finish
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_spef $::env(CHECK_VIEWS_SPEF)
set held [constrain $mode $work/model_${mode}_$corner.sdc]
set block_slacks [port_slacks]

# the model in an OpenSTA session of its own, on one instance of it
set buses {}
dict for {name bterm} $signals {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
  set direction [string tolower [$bterm getIoType]]
  set width [expr {$index eq "" ? 0 : $index + 1}]
  if {[dict exists $buses $base]} {
    set width [expr {max($width, [lindex [dict get $buses $base] 1])}]
  }
  dict set buses $base [list $direction $width]
}
set declarations {}
set connections {}
dict for {base port} $buses {
  lassign $port direction width
  set range [expr {$width ? [format {[%d:0] } [expr {$width - 1}]] : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set sink [open $work/model_wrapper.v w]
puts $sink "module model_wrapper ([join [dict keys $buses] {, }]);"
puts $sink [join $declarations \n]
puts $sink "  prach model ([join $connections {, }]);"
puts $sink "endmodule"
close $sink

set ::env(VIEWS_PART) model
set ::env(VIEWS_MODE) $mode
set ::env(VIEWS_CORNER) $corner
catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output
set model_slacks ""
set model_failures $failures
foreach line [split $output \n] {
  if {[string match "VIEWS FAIL:*" $line]} {
    incr failures
    puts $line
  }
  regexp {^model slacks: (.*)$} $line -> model_slacks
}
if {$model_slacks eq ""} {
  if {$failures == $model_failures} {
    fail "the model session gave no slacks:\n$output"
  }
  finish
}

# A difference in slack is the difference in the arc (setup, hold or clock to
# output) with the sign turned, because the port delay is zero on both sides.
# Every port that the mode does not hold by case analysis must be timed in the
# block, and the model must carry each of its arcs. A held port has no path on
# either side, and the top holds it the same way, so it is not compared.
set arcs {}
set worst {}
dict for {name sides} $block_slacks {
  set input [dict exists $sides min_rise]
  set group [expr {[regexp {^(s|m)_axis_} $name] ? "stream" : "scan and reset"}]
  dict for {side block} $sides {
    lassign [split $side _] bound edge
    set arc [expr {!$input ? "clock-to-output" : $bound eq "max" ? "setup" : "hold"}]
    set label "$name $arc $edge"
    if {![dict exists $model_slacks $name $side]} {
      fail "$label: the model has no port $name"
      continue
    }
    if {$name in $held} {
      continue
    }
    set model [dict get $model_slacks $name $side]
    if {$block eq "none" || $model eq "none"} {
      fail "$label: slack $block in the block, $model with the model"
      continue
    }
    dict incr arcs $group
    set difference [expr {$block - $model}]
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference $label]
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s: model %+.1f ps from the block (slack %.1f ps in the block, %.1f ps with the model)" \
        $label $difference $block $model]
    }
  }
}
foreach group {stream "scan and reset"} {
  if {![dict exists $arcs $group]} {
    fail "no arc of the $group ports was compared"
    continue
  }
  lassign [dict get $worst $group] difference label
  puts [format "mode %s corner %s: %d arcs of the %s ports, largest difference %+.2f ps (%s), limit %.0f ps" \
    $mode $corner [dict get $arcs $group] $group $difference $label $tolerance]
}
puts "mode $mode corner $corner: held by case analysis, not compared: [expr {$held eq "" ? "none" : $held}]"
finish
