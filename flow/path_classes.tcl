# Worst paths by class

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

source [file join [file dirname [info script]] path_class.tcl]

proc pin_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  return [string map {\\ ""} $name]
}

# Report the worst path of each class
proc report_classes {kind corner count} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "path_classes: no $kind path at the $corner corner"
  }
  set worst [dict create]
  foreach path $paths {
    set end [pin_name [get_property $path endpoint]]
    set start [pin_name [get_property $path startpoint]]
    set class [path_class $start $end]
    if {![dict exists $worst $class]} {
      dict set worst $class [list [get_property $path slack] $start $end]
    }
  }
  puts "path_classes: $kind at the $corner corner, worst path of each class among the worst $count ends"
  foreach class [dict keys $worst] {
    lassign [dict get $worst $class] slack start end
    puts [format "path_classes: %-8s %-22s %8.1f ps  %s -> %s" $kind $class $slack $start $end]
  }
}

report_classes max slow 20000
report_classes min fast 200
