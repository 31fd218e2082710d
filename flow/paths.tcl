# Worst paths of a stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc
if {![string match {[23]_*} $stage]} {
  set_propagated_clock [all_clocks]
}

# Read the extracted wires of the final layout, else estimate them
if {$stage eq "6_final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match {5_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "paths: $stage, setup at the slow corner"
report_checks -path_delay max -group_path_count 5 -corner slow -format end
report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout} -digits 1

puts "paths: $stage, hold at the fast corner"
report_checks -path_delay min -group_path_count 5 -corner fast -format end

puts "paths: $stage, worst slack and total negative slack over both corners"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
