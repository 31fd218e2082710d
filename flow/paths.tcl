# Worst setup paths of a stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc
if {![string match {[23]_*} $stage]} {
  set_propagated_clock [all_clocks]
}
if {[string match {5_*} $stage] || [string match {6_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "paths: $stage, slow corner"
report_checks -path_delay max -group_path_count 5 -corner slow -format end
report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
