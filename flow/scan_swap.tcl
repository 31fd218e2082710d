# Scan flip-flop swap

# The kit has no scan_replace on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and flavour under the same name. SE and SI stay
# open until the chains are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]
set others [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      dict incr others $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH$drive in flavour $flavour for [$inst getName]"
  }

  # Rebuild the flip-flop with its connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  dict incr swapped [$scan_master getName]
}

set total 0
dict for {master count} $swapped {
  puts [format "scan_swap: %6d %s" $count $master]
  incr total $count
}
puts "scan_swap: $total flip-flops swapped"
dict for {master count} $others {
  puts [format "scan_swap: %6d %s left out of scan" $count $master]
}
