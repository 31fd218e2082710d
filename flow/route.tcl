# Detailed routing gate

# Take the overflow from the global router's log. The final congestion
# report gives it for the first full route, and each incremental route
# after a repair reports only the overflow that it leaves.
set log [open $::env(LOG_DIR)/5_1_grt.log]
set overflow ""
while {[gets $log line] >= 0} {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  } elseif {$overflow ne "" && [regexp {^global_route -end_incremental} $line]} {
    set overflow 0
  } elseif {$overflow ne "" && [regexp {GRT-9010\] \d+ gcell edges exceed .* by (\d+) tracks} $line -> total]} {
    set overflow $total
  }
}
close $log
if {$overflow eq ""} {
  error "route: no congestion report in $::env(LOG_DIR)/5_1_grt.log"
}

# Rename inner nets that carry a port's name where a level asks for it.
# Repair that buffers a port moves the pin to a new net, and the old net
# keeps the pin's name. At 833 ps the scan_out[5] net kept a functional
# load behind the port buffer, and sign-off, which binds a net to the
# port of its name, then saw two drivers on scan_out[5].
if {[info exists ::env(IBC_RENAME_PORT_NAMED_NETS)] && $::env(IBC_RENAME_PORT_NAMED_NETS)} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      $net rename "[string map {[ _ ] {}} [$bterm getName]]_inner"
      puts "route: inner net [$bterm getName] renamed [$net getName]"
    }
  }
}

# Judge timing on the global routes, since a detailed route of a design
# that misses by far is wasted
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[info exists ::env(IBC_SLVT_CLASSES)] && $::env(IBC_SLVT_CLASSES) ne ""} {
  source [file join [file dirname [info script]] vt_plan.tcl]
  plan_slvt $::env(IBC_SLVT_CLASSES) $::env(SETUP_SLACK_MARGIN) 3
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "route: at global route, overflow %d, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $overflow $setup_slack $hold_slack]
if {$overflow > $::env(ROUTE_MAX_OVERFLOW)} {
  error "route: global routing overflows by $overflow tracks, detailed routing not started"
}
if {$setup_slack < $::env(ROUTE_MIN_SLACK)} {
  error "route: setup slack below $::env(ROUTE_MIN_SLACK) ps, detailed routing not started"
}
