# Timing view of one corner

set corner $::env(VIEWS_CORNER)
puts "views: $corner corner"

# Read the corner's libraries and the layout
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] views_read.tcl]

# Extract with the corner's rules
# The ASAP7 rules hold one model only, so every corner takes model 0 and
# the corners' SPEF files hold the same parasitics.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)
puts "views: wrote $::env(VIEWS_SPEF)"

# Constrain the routed block
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The worst hold path of each clock, since these sessions have no driving
# cell and the input paths are faster here than in sign-off
report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1

# Write the timing model
write_timing_model -library_name ibc_search_$corner $::env(VIEWS_LIBERTY)
puts "views: wrote $::env(VIEWS_LIBERTY)"
