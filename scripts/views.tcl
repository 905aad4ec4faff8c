# VIEW_CORNER writes that corner's parasitics and functional timing model, with
# VIEW_MODEL=shift its shift-mode model instead, and VIEW_MODE that mode's
# constraints
set out $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $out

source $::env(PLATFORM_TCL)
read_db $results/6_final.odb
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
set ::clock_tree_built 1

# mode constraints, with the port delays' reference pins resolved
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $results/6_final.spef
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $out/prach_$::env(VIEW_MODE).sdc
  exit
}

# parasitics, extracted in the functional model's session
set model [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : "func"}]
if {$model eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/prach_$corner.spef
} elseif {![file exists $out/prach_$corner.spef]} {
  puts "VIEWS ERROR: $out/prach_$corner.spef is missing; write the functional model first"
  exit 1
}

# Timing model from the mode's constraints without set_driving_cell, because
# write_timing_model adds the clock port's driver to every arc. The shift
# model leaves scan_en free, so it carries scan_en's setup and hold arcs, which
# the functional model cannot have under its case analysis.
set source [open constraints/$model.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set model_sdc $out/prach_${model}_model.sdc
set sink [open $model_sdc w]
puts $sink $text
close $sink
read_sdc $model_sdc

# The parasitics are read after the constraints. write_timing_model sets the
# port loads aside, but a net already reduced keeps its load, and every
# clock-to-output table then counted the load twice.
read_spef $out/prach_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set name [expr {$model eq "func" ? "prach_$corner" : "prach_${model}_$corner"}]
write_timing_model -library_name $name -cell_name prach $out/$name.lib

# corner-free views, once
if {$corner eq "slow" && $model eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/prach.lef
  file copy -force $results/6_final.v $out/prach.v
  file copy -force $results/6_final.gds $out/prach.gds
}
