source flow/setup.tcl

read_db $build_dir/1_floorplan.odb

source flow/chains.tcl

set db_block [ord::get_db_block]
set scan_enable [[$db_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# every plain flop becomes the scan flop of the same edge, drive and threshold voltage.
# ASAP7's SDFH and SDFL have QN only, like DFFHQN and DFFLQN, so data keep their polarity; the chain inverts at each stage.
# The reset synchronizers' flops have an asynchronous reset that no scan flop has, and stay as they are.
set swapped 0
set falling 0
set kept {}
set domains {}
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[string match "DFF*" $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  # the master has two more pins, so the flop is made anew under its own name, nets and group
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $db_block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $db_block "${name}_scan_qn"]
  }
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $scan_enable

  # each flop's output loops to its own scan input until the chains are stitched
  [$inst findITerm SI] connect [dict get $nets QN]

  set clock [[[$inst findITerm CLK] getNet] getName]
  dict incr domains $clock
  incr swapped
  if {$edge eq "L"} {
    incr falling
  }
}

global_connect

puts "scan flops: $swapped, $falling of them on the falling edge"
foreach {clock count} $domains {
  puts "  on $clock: $count"
}
puts "flops kept without scan: [llength $kept]"
foreach name $kept {
  puts "  $name"
}
puts "chain plan for $block:"
dict for {chain plan} [dict get $chain_plan $block] {
  puts "  scan_in\[$chain\] to scan_out\[$chain\]: [dict get $plan domain] clocks, [dict get $plan share] of their flops"
}

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
write_verilog $build_dir/2_scan.v
