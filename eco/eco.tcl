# Kit-update ECO of ibc_search

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set figures [open $::env(ECO_FIGURES) w]

proc note {key value} {
  global figures
  puts "eco: $key $value"
  puts $figures "$key\t$value"
  flush $figures
}

# Time both corners on wires extracted with the scaled rules
proc report_extracted {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    note ${stage}_setup_slack_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    note ${stage}_hold_slack_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    note ${stage}_setup_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    note ${stage}_hold_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  note ${stage}_slew_violations [sta::max_slew_violation_count]
  note ${stage}_capacitance_violations [sta::max_capacitance_violation_count]
  note ${stage}_fanout_violations [sta::max_fanout_violation_count]
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

# Count the instances of banned cells
proc count_banned {banned} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Legalize the cells that the ECO added or resized. Every other placed
# cell is LOCKED meanwhile, so that the legalizer moves none of them, and
# PLACED again afterwards. The changed cells keep a free site on each side:
# abutted to the locked flip-flops, OAI31xp67 left 111 end-of-line
# violations on M2 that the router could not clear.
proc legalize_changed {start} {
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  if {[llength $changed]} {
    set_placement_padding -instances $changed -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Read the baseline
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/$::env(ECO_START).odb
read_sdc $::env(ECO_BASE)/$::env(ECO_START).sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: baseline $::env(ECO_BASE)/$::env(ECO_START).odb, [llength [$block getInsts]] instances"

# Read the derived lists
set banned [dict create]
set stream [open $::env(ECO_BANNED)]
while {[gets $stream line] >= 0} {
  if {$line ne "" && ![string match #* $line]} {
    dict set banned $line 1
  }
}
close $stream
set replacements [dict create]
set stream [open $::env(ECO_REPLACEMENTS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name kind outer outer_pins inner inner_pins
  dict set replacements $name [list $kind $outer $outer_pins $inner $inner_pins]
}
close $stream
puts "eco: [dict size $banned] banned cells, [dict size $replacements] replacements"
if {[dict size $banned] != [dict size $replacements]} {
  error "eco: the replacements do not cover the banned cells"
}

# Bar the banned cells from every repair, on top of the platform's bars.
# The hold buffers are free, as at the clock tree stage of the baseline.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
set_dont_use [dict keys $banned]

# Time the baseline at the scaled capacitance
note banned_before [count_banned $banned]
report_extracted before

# Note where every cell stands, fillers too
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Open an incremental route on the routed layers
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Replace the banned instances
set swapped 0
set split 0
set number 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $banned $master_name]} {
    continue
  }
  lassign [dict get $replacements $master_name] kind outer outer_pins inner inner_pins
  set old [$inst getMaster]
  set name [$inst getName]

  # Swap to the stronger variant, whose pins must be the same
  if {$kind eq "swap"} {
    set new [$db findMaster $outer]
    set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
    set new_pins [lsort [lmap term [$new getMTerms] {$term getName}]]
    if {$old_pins ne $new_pins} {
      error "eco: pins of $outer ($new_pins) differ from $master_name ($old_pins)"
    }
    if {![$inst swapMaster $new]} {
      error "eco: $name did not take $outer"
    }
    incr swapped
    continue
  }

  # Split into an inner cell that drives pin h of an outer cell, which
  # takes the place and name of the banned instance
  set nets [dict create]
  set output_net [[$inst getFirstOutput] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set outer_inst [odb::dbInst_create $block [$db findMaster $outer] $name]
  set inner_inst [odb::dbInst_create $block [$db findMaster $inner] "eco_split_$number"]
  set link [odb::dbNet_create $block "eco_split_net_$number"]
  incr number
  foreach {cell pins} [list $outer_inst $outer_pins $inner_inst $inner_pins] {
    foreach pair [split $pins " "] {
      lassign [split $pair =] pin source
      set iterm [$cell findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: [[$cell getMaster] getName] has no pin $pin"
      }
      if {$source eq "h"} {
        $iterm connect $link
      } elseif {[dict exists $nets $source]} {
        $iterm connect [dict get $nets $source]
      } else {
        error "eco: $name has nothing on pin $source"
      }
    }
  }
  [$inner_inst getFirstOutput] connect $link
  [$outer_inst getFirstOutput] connect $output_net
  foreach cell [list $outer_inst $inner_inst] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr split
}
# Check that no banned instance is left
global_connect
note swapped $swapped
note split $split
note banned_after_edit [count_banned $banned]
if {[count_banned $banned]} {
  error "eco: banned instances are left"
}

# Legalize the replacements and route them globally
legalize_changed $start
global_route -end_incremental

# Repair slew and capacitance on the scaled layer RC
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_helper
global_route -start_incremental
legalize_changed $start
global_route -end_incremental

# Repair setup and hold at both corners. Repair keeps to sizing,
# buffering and pin swaps, which the cell-by-cell proof of the ECO follows.
estimate_parasitics -global_routing
repair_timing_helper -skip_gate_cloning
global_route -start_incremental
legalize_changed $start
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Count what changed
set added 0
set resized 0
set moved 0
set kept_moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master x y orient
    set resize [expr {$master ne [[$inst getMaster] getName]}]
    set move [expr {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    incr resized $resize
    incr moved $move
    incr kept_moved [expr {$move && !$resize}]
    set changed [expr {$resize || $move}]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set removed 0
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL" && ![[$db findMaster [lindex $entry 0]] isFiller]} {
    incr removed
  }
}
set macros_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"
      && [lrange [dict get $start [$inst getName]] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr macros_moved
  }
}
if {$macros_moved} {
  error "eco: $macros_moved macros moved"
}
note cells_added $added
note cells_removed $removed
note cells_resized $resized
note cells_moved $moved
note unchanged_cells_moved $kept_moved

# Take the old wires off the touched nets, so that the router does not
# keep wires that end where a pin no longer is
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note nets_rerouted [dict size $touched]

# Route in detail
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]

# A pin without an access point (DRT-1231) can stop the route on a net
# that the ECO did not touch: take that net's wires off too, and route again.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set again 0
  foreach word [regexp -all -inline {[^\s,;:]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  puts "eco: DRT-1231, wires of $again more nets taken off"
  detailed_route {*}$route_args
}
# Count the violations left
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
note route_violations $violations
if {$violations || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_eco-failed.odb
  error "eco: $violations route violations or unrouted nets, see 5_eco-failed.odb"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result
note banned_after [count_banned $banned]
report_extracted after
report_design_area

# Write the routed database for the finishing steps
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
note runtime_s [expr {[clock seconds] - $started}]
close $figures
