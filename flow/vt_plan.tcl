# SLVT plan

source [file join [file dirname [info script]] path_class.tcl]

# Swap the cells of near paths in the planned classes to SLVT
# Repair may not choose SLVT cells (the level bars them), so SLVT goes
# only where this step puts it: on every logic cell of a path that ends
# under the setup margin in one of the classes of IBC_SLVT_CLASSES. Flip-
# flops and clock cells keep their threshold. The twins share footprint
# and pins, so placement and routes stay as they are.
proc plan_slvt {classes margin rounds} {
  set swapped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set count 0
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      regsub {/[^/]+$} $end {} end
      regsub {/[^/]+$} $start {} start
      set class [path_class [string map {\\ ""} $start] [string map {\\ ""} $end]]
      if {$class ni $classes} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [get_property $pin instance]
        set master [get_property $inst ref_name]
        if {![regexp {^(.+)_ASAP7_75t_[LR]$} $master -> base]
            || [get_property $inst is_sequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
          continue
        }
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
        if {![llength $twin]} {
          continue
        }
        replace_cell [get_full_name $inst] [lindex $twin 0]
        dict incr swapped $class
        incr count
      }
    }
    puts "vt_plan: round $round, $count cells swapped to SLVT, worst setup slack\
      [format %.1f [sta::worst_slack -max]] ps"
    if {!$count} {
      break
    }
  }
  dict for {class count} $swapped {
    puts "vt_plan: $count cells of $class paths swapped to SLVT"
  }
}
