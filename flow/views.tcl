source flow/setup.tcl
source flow/checks.tcl

read_db $build_dir/final.odb
file mkdir $build_dir/views

# the model is written in the functional mode, where scan_en is held low, so that the top is not
# held to the partition's own scan_en budget. It counts the clock port's driving cell into every
# arc, so it is written from a copy of the constraints without set_driving_cell.
set ::env(SIGNOFF_MODE) func
set handle [open $sdc_file]
set text [read $handle]
close $handle
set kept {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[string index [string trimright $line] end] eq "\\"} continue
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    append kept $command
  }
  set command ""
}
set model_sdc $build_dir/views/model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $kept
close $handle

# the routed partition with its tree, extracted
set ::clock_tree_built 1
read_constraints $model_sdc
# the top's own tree gives core_gclk its offset at the pin, so the model has none
set gated_clock [get_clocks -quiet core_gclk]
if {[llength $gated_clock]} {
  set_clock_latency -source 0 $gated_clock
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
set corner $::env(FLOW_CORNER)
write_spef $build_dir/views/${block}_$corner.spef
read_spef $build_dir/views/${block}_$corner.spef
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/views/${block}_$corner.lib
