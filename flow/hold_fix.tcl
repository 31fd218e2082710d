# Hold repair on the routed wires

if {![info exists ::env(IBC_HOLD_FIX_MARGIN)] || $::env(IBC_HOLD_FIX_MARGIN) eq ""} {
  return
}
set ::hold_block [ord::get_db_block]

# Time both corners on extracted wires, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_hold.spef
}
puts [format "hold_fix: after detailed routing, worst hold slack %.1f ps, worst setup slack %.1f ps" \
  [sta::worst_slack -min] [sta::worst_slack -max]]

# Collect the ends under the margin that have setup slack to give. The
# router's estimate of the clock wires misses some short scan hops by
# 10 ps, which the repair before routing can't see.
set ::hold_ends {}
foreach end [find_timing_paths -path_delay min -slack_max $::env(IBC_HOLD_FIX_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set hold [get_property $end slack]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  if {$setup < $::env(IBC_HOLD_FIX_SETUP)} {
    puts [format "hold_fix: %s left, hold %.1f ps, setup %.1f ps" $name $hold $setup]
    continue
  }
  lappend ::hold_ends [list $pin $name $hold $setup]
}
puts "hold_fix: [llength $::hold_ends] ends under $::env(IBC_HOLD_FIX_MARGIN) ps of hold slack"
if {![llength $::hold_ends]} {
  return
}

# Note every placed cell, so that only the new ones move
set ::hold_start [dict create]
foreach inst [$::hold_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set ::hold_start [$inst getName] 1
  }
}

# Put one delay cell before each end, beside it
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::hold_nets [dict create]
set index 0
foreach end $::hold_ends {
  lassign $end pin name hold setup
  set iterm [$::hold_block findITerm $name]
  if {$iterm eq "NULL"} {
    error "hold_fix: no pin $name in the database"
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [$::hold_block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $::env(IBC_HOLD_FIX_CELL) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_fix_$index -net_name hold_fix_net_$index]
  incr index
  foreach buffer_iterm [[$::hold_block findInst [get_name $buffer]] getITerms] {
    set net [$buffer_iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::hold_nets [$net getName] $net
    }
  }
  puts [format "hold_fix: %s, hold %.1f ps, setup %.1f ps, delay cell %s" $name $hold $setup [get_name $buffer]]
}

# Legalize the new cells with every other cell locked
set ::hold_locked {}
foreach inst [$::hold_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::hold_start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend ::hold_locked $inst
  }
}
detailed_placement
foreach inst $::hold_locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route the touched nets again in detail
dict for {name net} $::hold_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_hold_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# Time the result on extracted wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_hold.spef
}
puts [format "hold_fix: %d delay cells on %d nets, worst hold slack %.1f ps, worst setup slack %.1f ps" \
  [llength $::hold_ends] [dict size $::hold_nets] [sta::worst_slack -min] \
  [sta::worst_slack -max]]
