# Scan flop swap of ime

source [file dirname [info script]]/platform.tcl
set out $::env(IME_OUT)

read_db $out/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every DFFHQN for its SDFH twin
# SE joins scan_en. Until the chains are stitched by location after global
# placement, SI shares the net of D, which adds no timing path and leaves no
# open input. Synchronizer flops with an asynchronous clear have no scan
# twin and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
puts "Swapped $swapped flops to SDFH"
dict for {master count} $kept {
  puts "Kept $count $master"
}

# Connect supply pins of the new cells
global_connect

write_db $out/4_scan.odb
