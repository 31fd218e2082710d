# Port net names

# A repair that buffers an output port can leave the port's old net, still
# named after the port, on the driver's side. A netlist writer then names
# that net like the port bit, and a reader takes the two for one net with
# two drivers. Give each such net a name of its own.
set port_net_block [ord::get_db_block]
set port_net_renamed 0
foreach bterm [$port_net_block getBTerms] {
  set name [$bterm getName]
  set net [$port_net_block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set base "[regsub -all {[][]} $name _]inner"
  set new $base
  set count 0
  while {[$port_net_block findNet $new] ne "NULL"} {
    set new "${base}_[incr count]"
  }
  $net rename $new
  incr port_net_renamed
  puts "port_net_names: net $name is not its port's net, renamed $new"
}
puts "port_net_names: $port_net_renamed nets renamed"
