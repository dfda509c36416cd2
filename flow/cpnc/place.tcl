# Ports wired straight to a partition get their buffers here. Those on the south edge stand in the
# rows under their partition; a bank clock's too, since the trees leave the bank clocks alone.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set south_group [$db_block findGroup south_ports]
set buffered 0
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set only_blocks 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set only_blocks 0
    }
  }
  if {!$only_blocks} continue

  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set south [expr {[string match adc_* $name] || [string match bank_* $name]}]
  if {$south} {
    set y 0.6
  }
  set cell BUFx3_ASAP7_75t_SL
  if {[$net getSigType] eq "CLOCK"} {
    set cell BUFx4_ASAP7_75t_L
  }
  # bus brackets in a cell's name would not survive the parasitics' files
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name ${label}_buffer -net_name ${label}_partition
  if {$south} {
    foreach iterm [$net getITerms] {
      $south_group addInst [$iterm getInst]
    }
  }
  incr buffered
}
puts "ports wired straight to partitions, buffered: $buffered"
