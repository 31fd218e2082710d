# Release of the held port registers

# Hand the port registers back to repair once detailed placement has
# kept them where they were put
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release_held: $released cells released"
