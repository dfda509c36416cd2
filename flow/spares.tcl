source flow/setup.tcl

read_db $build_dir/3_global_place.odb

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Gates of one cluster. The kit has no MUX2, so an AOI22 with an inverter stands in for one, and the
# BUFx4 are LVT for repeaters along the strip and setup fixes. A third NAND2 and NOR2 bring the
# partition's spares to 1% of its cells.
set spare_gates {
  INVx2_ASAP7_75t_R 3
  BUFx2_ASAP7_75t_R 2
  BUFx4_ASAP7_75t_L 2
  NAND2xp5_ASAP7_75t_R 3
  NOR2xp33_ASAP7_75t_R 3
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AOI21xp5_ASAP7_75t_R 1
  OAI21xp5_ASAP7_75t_R 1
  AOI22xp5_ASAP7_75t_R 2
  OAI22xp5_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_R 1
  XNOR2xp5_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R

# a cluster's cells are packed into rows of this width, in um, from the row nearest its centre outward
set spare_block_width 4.32

# sample step of the reach, in um
set spare_sample_step 0.25

# a level may add gates to each cluster of its grid, and small clusters in rows that a region keeps
# for its own cells (spare_edge_clusters: region, clusters a box, gates)
set spare_more_gates {}
set spare_edge_clusters {}

source flow/$block/spares.tcl

proc um {value} {
  expr {double($value) / $::dbu}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc region_boxes {region} {
  lmap box [$region getBoundaries] {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
}

# standard-cell area: the rows, less those of regions kept for other cells
set excluded_boxes {}
foreach name $spare_excluded_regions {
  set region [$db_block findRegion $name]
  if {$region eq "NULL"} {
    error "no region $name to leave out of the spare area"
  }
  lappend excluded_boxes {*}[region_boxes $region]
}
set area_rows {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set excluded 0
  foreach excluded_box $excluded_boxes {
    if {[inside $x $y $excluded_box]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend area_rows $row
  }
}
set area_x0 1e9
set area_y0 1e9
set area_x1 -1e9
set area_y1 -1e9
foreach row $area_rows {
  set box [$row getBBox]
  set area_x0 [expr {min($area_x0, [um [$box xMin]])}]
  set area_y0 [expr {min($area_y0, [um [$box yMin]])}]
  set area_x1 [expr {max($area_x1, [um [$box xMax]])}]
  set area_y1 [expr {max($area_y1, [um [$box yMax]])}]
}
puts [format "spares: standard-cell area %.3f %.3f to %.3f %.3f, %d rows" $area_x0 $area_y0 $area_x1 $area_y1 [llength $area_rows]]

# fences, each with the boxes of its region
set fence_boxes {}
dict for {name settings} $spare_fences {
  set group [$db_block findGroup $name]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    error "no fenced group $name for spare cells"
  }
  dict set fence_boxes $name [region_boxes [$group getRegion]]
}

# Clusters on a regular grid, numbered from the south-west corner along the rows. A centre inside
# a fence makes that fence's cluster.
lassign $spare_grid columns rows
set step_x [expr {($area_x1 - $area_x0) / $columns}]
set step_y [expr {($area_y1 - $area_y0) / $rows}]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell [list [expr {$area_x0 + $column * $step_x}] [expr {$area_y0 + $row * $step_y}] \
      [expr {$area_x0 + ($column + 1) * $step_x}] [expr {$area_y0 + ($row + 1) * $step_y}]]
    set x [expr {$area_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$area_y0 + ($row + 0.5) * $step_y}]
    set fence ""
    dict for {name boxes} $fence_boxes {
      foreach box $boxes {
        if {[inside $x $y $box]} {
          set fence $name
        }
      }
    }
    dict set clusters [expr {$row * $columns + $column}] [dict create centre [list $x $y] cell $cell fence $fence]
  }
}
dict for {name boxes} $fence_boxes {
  if {[lsearch -exact [lmap settings [dict values $clusters] {dict get $settings fence}] $name] < 0} {
    error "no cluster centre falls inside the fence $name"
  }
}

# small clusters in a region's own rows, spread evenly along each of its boxes
set edge_rows {}
foreach {name per_box gates} $spare_edge_clusters {
  set group [$db_block findGroup $name]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    error "no grouped region $name for spare cells"
  }
  set index 0
  foreach box [region_boxes [$group getRegion]] {
    lassign $box x0 y0 x1 y1
    for {set part 0} {$part < $per_box} {incr part} {
      set x [expr {$x0 + ($part + 0.5) * ($x1 - $x0) / $per_box}]
      dict set clusters "${name}_$index" [dict create centre [list $x [expr {($y0 + $y1) / 2}]] \
        cell [list [expr {$x0 + $part * ($x1 - $x0) / $per_box}] $y0 [expr {$x0 + ($part + 1) * ($x1 - $x0) / $per_box}] $y1] \
        fence "" edge $name gates $gates bounds $box]
      incr index
    }
  }
  foreach row [$db_block getRows] {
    set row_box [$row getBBox]
    set x [um [expr {([$row_box xMin] + [$row_box xMax]) / 2}]]
    set y [um [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
    foreach box [region_boxes [$group getRegion]] {
      if {[inside $x $y $box]} {
        lappend edge_rows $row
        break
      }
    }
  }
}

# reach, the largest Manhattan distance from a point of the area to its nearest centre, sampled
# along the lower and upper edge of every row
set centres [lmap settings [dict values $clusters] {dict get $settings centre}]
set reach 0.0
set reach_point {}
foreach row [concat $area_rows $edge_rows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set samples [expr {int(ceil(($x1 - $x0) / $spare_sample_step))}]
  foreach y [list [um [$box yMin]] [um [$box yMax]]] {
    for {set index 0} {$index <= $samples} {incr index} {
      set x [expr {min($x0 + $index * $spare_sample_step, $x1)}]
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set reach_point [list $x $y]
      }
    }
  }
}
puts [format "spares: %d clusters, largest distance to a cluster centre %.2f um at %.2f %.2f" \
  [dict size $clusters] $reach {*}$reach_point]
if {$reach > $spare_reach} {
  error [format "the point %.2f %.2f lies %.2f um from the nearest spare cluster centre, over the %.1f um aimed at" \
    {*}$reach_point $reach $spare_reach]
}

# flops of each domain: those clocked from its net through buffers, inverters and, where the
# domain says so, clock gates
proc clock_net {spec} {
  if {[regexp {^(.+)/([^/]+)$} $spec -> inst_name pin]} {
    set inst [$::db_block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "no clock pin $spec"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$::db_block findBTerm $spec]
    if {$bterm eq "NULL"} {
      error "no clock port $spec"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "clock $spec has no net"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc domain_flops {net through_gates} {
  set flops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match "SDF*" $master] || [string match "DFF*" $master]) && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
        lappend pending [output_net $inst]
      } elseif {$through_gates && [string match "ICG*" $master] && $pin eq "CLK"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $flops
}

set domain_nets {}
dict for {domain settings} $spare_domains {
  set net [clock_net [dict get $settings clock]]
  dict set domain_nets $domain $net
  set flops [domain_flops $net [dict get $settings gates]]
  dict for {cluster cluster_settings} $clusters {
    set count 0
    foreach inst $flops {
      set box [$inst getBBox]
      if {[inside [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [dict get $cluster_settings cell]]} {
        incr count
      }
    }
    dict set clusters $cluster near $domain $count
  }
  puts "spares: domain $domain on [$net getName], [llength $flops] flops"
}
foreach {domain count} [concat {*}[lmap settings [dict values $spare_fences] {dict get $settings flops}]] {
  if {![dict exists $domain_nets $domain]} {
    dict set domain_nets $domain [clock_net $domain]
  }
}

# spare flops of a cluster: a fence's own list, else one for each domain that the plan puts there
dict for {cluster settings} $clusters {
  set flops {}
  set fence [dict get $settings fence]
  if {[dict exists $settings edge]} {
    set flops {}
  } elseif {$fence ne ""} {
    set flops [dict get $spare_fences $fence flops]
  } else {
    dict for {domain domain_settings} $spare_domains {
      set where [dict get $domain_settings clusters]
      if {$where eq "every" || ($where eq "near" && [dict get $settings near $domain] >= $spare_flop_neighbours)} {
        lappend flops $domain 1
      }
    }
  }
  dict set clusters $cluster flops $flops
}

set scan_enable [[$db_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

proc cell_label {master} {
  string tolower [lindex [split $master _] 0]
}

proc new_cell {cluster master label} {
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db eq "NULL"} {
    error "no master $master for a spare cell"
  }
  dict incr ::label_counts "$cluster $label"
  set count [dict get $::label_counts "$cluster $label"]
  odb::dbInst_create $::db_block $master_db "spare_${cluster}_${label}_$count"
}

# Every input of a cluster is tied low through the cluster's own tie cell. Gates, tie cells and tie
# nets are dont_touch, so that no repair buffers or resizes them. The flops stay free, because the
# tree builder stops on a dont_touch flop, and their SI loops to QN until the chains are stitched.
set label_counts {}
set spares {}
dict for {cluster settings} $clusters {
  set fence [dict get $settings fence]
  set copies [expr {$fence eq "" ? 1 : [dict get $spare_fences $fence copies]}]
  set cells {}
  set ties {}
  for {set copy 1} {$copy <= $copies} {incr copy} {
    set tie [new_cell $cluster $spare_tie [cell_label $spare_tie]]
    set low [odb::dbNet_create $db_block "spare_${cluster}_low_$copy"]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    lappend cells $tie
    lappend ties $low
  }
  foreach {domain count} [dict get $settings flops] {
    for {set index 0} {$index < $count} {incr index} {
      set flop [new_cell $cluster $spare_flop "[cell_label $spare_flop]_$domain"]
      set output [odb::dbNet_create $db_block "[$flop getName]_qn"]
      [$flop findITerm CLK] connect [dict get $domain_nets $domain]
      [$flop findITerm D] connect [lindex $ties 0]
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm QN] connect $output
      [$flop findITerm SI] connect $output
      lappend cells $flop
    }
  }
  if {[dict exists $settings edge]} {
    set gates [dict get $settings gates]
  } elseif {$fence eq ""} {
    set gates [concat $spare_gates $spare_more_gates]
  } else {
    set gates $spare_gates
  }
  foreach low $ties {
    foreach {master count} $gates {
      for {set index 0} {$index < $count} {incr index} {
        set gate [new_cell $cluster $master [cell_label $master]]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $gate setDoNotTouch 1
        lappend cells $gate
      }
    }
  }
  # a dont_touch net takes no new pin, so the tie nets are marked last
  foreach low $ties {
    $low setDoNotTouch 1
  }
  set group_name [expr {[dict exists $settings edge] ? [dict get $settings edge] : $fence}]
  if {$group_name ne ""} {
    set group [$db_block findGroup $group_name]
    foreach inst $cells {
      $group addInst $inst
    }
  }
  dict set clusters $cluster cells $cells
  lappend spares {*}$cells
}

# each cluster packed around its centre, nearest row first, within its fence if it has one
proc place_cluster {cells centre bounds {rows {}}} {
  lassign $centre cx cy
  lassign $bounds bx0 by0 bx1 by1
  set candidates {}
  if {![llength $rows]} {
    set rows $::area_rows
  }
  foreach row $rows {
    set box [$row getBBox]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$y0 < $by0 || $y1 > $by1} continue
    lappend candidates [list $row [expr {abs(($y0 + $y1) / 2 - $cy)}]]
  }
  set pending $cells
  foreach candidate [lsort -real -index 1 $candidates] {
    set row [lindex $candidate 0]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {max(max([$box xMin], round($bx0 * $::dbu)), round(($cx - $::spare_block_width / 2) * $::dbu))}]
    set right [expr {min(min([$box xMax], round($bx1 * $::dbu)), round(($cx + $::spare_block_width / 2) * $::dbu))}]
    set x [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $right} break
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      set pending [lrange $pending 1 end]
    }
    if {![llength $pending]} {
      return
    }
  }
  error "no room for [llength $pending] spare cells around [format "%.2f %.2f" $cx $cy]"
}

dict for {cluster settings} $clusters {
  set fence [dict get $settings fence]
  if {[dict exists $settings edge]} {
    place_cluster [dict get $settings cells] [dict get $settings centre] [dict get $settings bounds] $edge_rows
    continue
  }
  if {$fence ne ""} {
    set bounds [lindex [dict get $fence_boxes $fence] 0]
  } else {
    set bounds [list $area_x0 $area_y0 $area_x1 $area_y1]
    lassign [dict get $settings centre] cx cy
    dict for {name boxes} $fence_boxes {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx + $spare_block_width / 2 > $x0 && $cx - $spare_block_width / 2 < $x1 && $cy > $y0 && $cy < $y1} {
          error "cluster $cluster at $cx $cy reaches into the fence $name"
        }
      }
    }
  }
  place_cluster [dict get $settings cells] [dict get $settings centre] $bounds
}

global_connect

# counts against the level's cells, fill and taps aside
set cells 0
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match "TAPCELL*" $master] || [string match "FILLER*" $master]} continue
  incr cells
}
set kinds {gates 0 flops 0 ties 0}
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {$master eq $spare_flop} {
    dict incr kinds flops
  } elseif {$master eq $spare_tie} {
    dict incr kinds ties
  } else {
    dict incr kinds gates
  }
}
puts [format "spares: %d cells (%d gates, %d flops, %d tie cells), %.2f%% of %d cells" [llength $spares] \
  [dict get $kinds gates] [dict get $kinds flops] [dict get $kinds ties] [expr {100.0 * [llength $spares] / $cells}] $cells]

# the list of clusters and spares that the table of spares is made from
set handle [open $build_dir/reports/spares.txt w]
puts $handle "# written by flow/spares.tcl: clusters with their centre and part of the area, then every spare cell"
puts $handle [format "level %s cells %d spares %d gates %d flops %d ties %d" $block $cells [llength $spares] \
  [dict get $kinds gates] [dict get $kinds flops] [dict get $kinds ties]]
puts $handle [format "reach %.3f at %.3f %.3f limit %.1f step %.2f" $reach {*}$reach_point $spare_reach $spare_sample_step]
dict for {cluster settings} $clusters {
  set fence [dict get $settings fence]
  puts $handle [format "cluster %s centre %.3f %.3f part %.3f %.3f %.3f %.3f fence %s flops %s" $cluster \
    {*}[dict get $settings centre] {*}[dict get $settings cell] [expr {$fence eq "" ? "-" : $fence}] \
    [join [lmap {domain count} [dict get $settings flops] {format %s:%d $domain $count}] ,]]
}
dict for {cluster settings} $clusters {
  foreach inst [dict get $settings cells] {
    lassign [$inst getLocation] x y
    puts $handle [format "spare %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $cluster [um $x] [um $y]]
  }
}
close $handle

dict for {cluster settings} $clusters {
  puts [format "spares: cluster %-2s at %7.2f %7.2f %s flops %s" $cluster {*}[dict get $settings centre] \
    [expr {[dict get $settings fence] eq "" ? "" : "fence [dict get $settings fence],"}] \
    [join [lmap {domain count} [dict get $settings flops] {format %s:%d $domain $count}] " "]]
}

write_db $build_dir/3_spares.odb
write_def $build_dir/3_spares.def
write_verilog $build_dir/3_spares.v
