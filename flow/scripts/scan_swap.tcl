set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Each DFFHQN becomes the SDFH of the same drive and flavour, which has QN
# as well. SE goes to scan_en. SI joins D until the chains are stitched, so
# the scan mux passes D in either state and the netlist stays equal to the RTL.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  if {[dict get $nets D] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  [$scan findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "scan: $swapped flops swapped to their scan twins"
dict for {name count} $kept {
  puts "scan: $count $name kept"
}
