# Constraints of one mode

# Read the slow corner and its parasitics
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] views_read.tcl]
read_spef $::env(VIEWS_SPEF)

# Constrain the routed block
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the mode's constraints as the timer holds them
# The port delays keep the reference pin that the slow corner's clock
# arrivals chose, which another corner may choose differently.
write_sdc $::env(VIEWS_MODE_SDC)
puts "views: wrote $::env(VIEWS_MODE_SDC)"
