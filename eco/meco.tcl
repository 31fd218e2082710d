# Metal-only ECO of ibc_search on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set figures [open $::env(MECO_FIGURES) w]

proc note {key value} {
  global figures
  puts "meco: $key $value"
  puts $figures "$key\t$value"
  flush $figures
}

# Time both corners on wires extracted with the level's rules
proc report_extracted {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/meco_$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    note ${stage}_setup_slack_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    note ${stage}_hold_slack_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    note ${stage}_setup_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  }
  note ${stage}_slew_violations [sta::max_slew_violation_count]
  note ${stage}_capacitance_violations [sta::max_capacitance_violation_count]
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

# Worst setup slack through the patched registers' D pins
proc report_patched {stage registers} {
  set pins [lmap name $registers {sta::find_pin $name/D}]
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins]]
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [$path slack])}]
  }
  note ${stage}_patched_setup_slack_ps [format %.1f [expr {$worst * 1e12}]]
  report_checks -to $pins -path_delay max -format full_clock_expanded
}

# Read the base
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MECO_BASE_ODB)
read_sdc $::env(MECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "meco: base $::env(MECO_BASE_ODB), [llength [$block getInsts]] instances"

# Read the patch table
set gates {}
set registers {}
set stream [open $::env(MECO_PATCH)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] kind name master pins
  set connections {}
  foreach pair [split $pins " "] {
    lassign [split $pair =] pin source
    lappend connections $pin $source
  }
  if {$kind eq "gate"} {
    lappend gates [list $name $master $connections]
  } elseif {$kind eq "register"} {
    lappend registers [list $name $connections]
  } else {
    error "meco: unknown kind '$kind' in $::env(MECO_PATCH)"
  }
}
close $stream
note patch_gates [llength $gates]
note patched_registers [llength $registers]
if {![llength $gates] || ![llength $registers]} {
  error "meco: $::env(MECO_PATCH) holds no gate or no register"
}

# Note where every cell stands, fillers too
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find the patched registers and their centre. Each is a scan flip-flop
# whose D pin carries the function and SI the chain, so the patch takes D.
set register_names {}
set sum_x 0
set sum_y 0
foreach entry $registers {
  lassign $entry name connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "meco: no register $name in the base"
  }
  foreach pin {D SI SE} {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "meco: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
  }
  if {[dict keys $connections] ne "D"} {
    error "meco: $name is patched on [dict keys $connections], not D"
  }
  lappend register_names $name
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $registers]}]
set centre_y [expr {$sum_y / [llength $registers]}]
set dbu [$block getDbUnitsPerMicron]
note register_centre_um [format "%.2f %.2f" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Time the base
report_extracted before
report_patched before $register_names

# Collect the free spare gates by master. A spare is free while its
# inputs hang on its cluster's tie-low net and its output is open.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [string match TIE* [$master getName]]} {
    continue
  }
  set low [$block findNet spare_${cluster}_low]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $low} {
      set open 0
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend free [$master getName] [list $x $y $inst $cluster]
  }
}
dict for {master list} $free {
  puts "meco: [llength $list] free spares of $master"
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the registers that each patch net reaches
set gate_output [dict create]
set consumers [dict create]
foreach gate $gates {
  lassign $gate name master connections
  foreach {pin source} $connections {
    if {![string match patch:* $source]} {
      continue
    }
    if {[[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set gate_output $name $source
    } else {
      dict lappend consumers $source $name
    }
  }
}
foreach entry $registers {
  lassign $entry name connections
  dict lappend consumers [dict get $connections D] register:$name
}
proc reached {source} {
  global consumers gate_output
  set found {}
  if {![dict exists $consumers $source]} {
    return $found
  }
  foreach consumer [dict get $consumers $source] {
    if {[string match register:* $consumer]} {
      lappend found [string range $consumer 9 end]
    } else {
      lappend found {*}[reached [dict get $gate_output $consumer]]
    }
  }
  return [lsort -unique $found]
}

# Take for each gate the nearest free spare of its master to the registers
# that it reaches. A buffer that the patch puts on a weak input goes beside
# that input's driver instead, so that the weak net gets no long wire.
set chosen [dict create]
set used [dict create]
foreach gate $gates {
  lassign $gate name master connections
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "meco: the spares of $master run out at patch gate $name"
  }
  set points {}
  if {[string match buffer_* $name]} {
    set net [$block findNet [string range [dict get $connections A] 4 end]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  if {![llength $points]} {
    set targets [reached [dict get $gate_output $name]]
    if {![llength $targets]} {
      error "meco: patch gate $name reaches no register"
    }
    foreach register $targets {
      lappend points [centre [$block findInst $register]]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set target_x [expr {$sum_x / [llength $points]}]
  set target_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance inf
  set index 0
  foreach spare [dict get $free $master] {
    lassign $spare x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex [dict get $free $master] $best] x y inst cluster
  dict set free $master [lreplace [dict get $free $master] $best $best]
  dict set chosen $name [list $inst $cluster]
  dict incr used $master
  puts [format "meco: %s (%s) on %s, %.1f um from its target, %.1f um from the registers" $name $master \
    [$inst getName] [expr {double($best_distance) / $dbu}] \
    [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]]
}
dict for {master count} $used {
  note used_$master $count
}

# Open an incremental route on the routed layers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find or make the net of a patch source
set touched [dict create]
proc patch_net {source cluster} {
  global block touched
  lassign [split $source :] kind name
  switch -- $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "meco: no net $name in the base"
      }
      if {[$net getSigType] eq "CLOCK"} {
        error "meco: the patch would load clock net $name"
      }
    }
    patch {
      set net [$block findNet meco_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block meco_$name]
      }
    }
    low {
      set net [$block findNet spare_${cluster}_low]
    }
    default {
      error "meco: unknown source $source"
    }
  }
  dict set touched [$net getName] $net
  return $net
}

# Wire the spares. Their dont-touch mark is lifted meanwhile, since odb
# refuses to reconnect a held instance or net.
foreach gate $gates {
  lassign $gate name master connections
  lassign [dict get $chosen $name] inst cluster
  set low [$block findNet spare_${cluster}_low]
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  dict set touched [$low getName] $low
  foreach {pin source} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "meco: $master has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [patch_net $source $cluster]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "meco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Move each patched register's D pin onto the patch. The old cone keeps
# driving its net, which then has no load.
foreach entry $registers {
  lassign $entry name connections
  set iterm [[$block findInst $name] findITerm D]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  $iterm disconnect
  $iterm connect [patch_net [dict get $connections D] ""]
  puts "meco: $name/D from [$old getName] to [[$iterm getNet] getName]"
}

# Hold the used spares again
foreach gate $gates {
  lassign [dict get $chosen [lindex $gate 0]] inst cluster
  $inst setDoNotTouch 1
  [$block findNet spare_${cluster}_low] setDoNotTouch 1
}
global_connect

# Check that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]
      || [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "meco: $name differs from the base"
    incr changed
  }
}
if {$changed || [dict size $start] != [llength [$block getInsts]]} {
  error "meco: $changed cells changed, [llength [$block getInsts]] against [dict size $start] in the base"
}

# Route the touched nets globally, then take their old wires off, so that
# the router does not keep wires that end on pins of other nets now
global_route -end_incremental
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    error "meco: touched net $name is a clock or supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note nets_rerouted [dict size $touched]
puts "meco: nets rerouted: [lsort [dict keys $touched]]"

# Time the base with the patch on global routes
estimate_parasitics -global_routing
report_patched global_route $register_names

# Route in detail below M8
set route_args [list -output_drc $::env(REPORTS_DIR)/5_meco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# A pin without an access point (DRT-1231) can stop the route on a net
# that the patch did not touch: take that net's wires off too, and route again.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set again 0
  foreach word [regexp -all -inline {[^\s,;:]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  puts "meco: DRT-1231, wires of $again more nets taken off"
  note nets_rerouted_again $again
  detailed_route {*}$route_args
}

# Count the violations left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_meco_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_meco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note route_violations $violations
if {$violations || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_meco-failed.odb
  error "meco: $violations route violations or unrouted nets, see 5_meco-failed.odb"
}
global_connect

# Time the result against the base
report_extracted after
report_patched after $register_names
note runtime_s [expr {[clock seconds] - $started}]

# Write the routed database for the finishing steps
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
close $figures
