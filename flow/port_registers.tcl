# Port registers beside their pins

if {![info exists ::env(IBC_PORT_REGISTERS)] || !$::env(IBC_PORT_REGISTERS)} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

namespace eval port_registers {
  variable hold_mux_gates 2

  proc passes {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
  }

  proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
  }

  proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    return $nets
  }

  proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    return $nets
  }

  # Nets reached through buffers and inverters, and the other loads there
  proc forward {net} {
    set nets [list $net]
    set loads {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[passes $inst]} {
          foreach output [output_nets $inst] {
            if {$output ni $nets} {
              lappend nets $output
            }
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    return [list $nets $loads]
  }

  # First registers of an input, through buffers and inverters, else
  # through the hold mux of an enabled register (one or two gates, one of
  # which the register's own output feeds back into)
  proc input_registers {net} {
    variable hold_mux_gates
    lassign [forward $net] nets loads
    set registers {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
    if {[llength $registers]} {
      return $registers
    }
    set paths {}
    foreach iterm $loads {
      if {![is_register [$iterm getInst]]} {
        lappend paths [list [$iterm getInst]]
      }
    }
    while {[llength $paths]} {
      set path [lindex $paths end]
      set paths [lrange $paths 0 end-1]
      foreach output [output_nets [lindex $path end]] {
        foreach iterm [lindex [forward $output] 1] {
          set inst [$iterm getInst]
          if {![is_register $inst]} {
            if {[llength $path] < $hold_mux_gates} {
              lappend paths [concat $path [list $inst]]
            }
            continue
          }
          if {[[$iterm getMTerm] getName] ne "D" || $inst in $registers} {
            continue
          }
          set feedback [lindex [forward [[$inst findITerm QN] getNet]] 0]
          foreach gate $path {
            foreach input [input_nets $gate] {
              if {$input in $feedback && $inst ni $registers} {
                lappend registers $inst
              }
            }
          }
        }
      }
    }
    return $registers
  }

  # Register that drives an output through buffers and inverters
  proc output_register {net} {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return {}
      }
      if {[is_register $driver]} {
        return [list $driver]
      }
      if {![passes $driver] || [llength [input_nets $driver]] != 1} {
        return {}
      }
      set net [lindex [input_nets $driver] 0]
    }
    return {}
  }
}

# Place the pins now, as the pin placer would after the first placement
log_cmd place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  {*}[env_var_or_empty PLACE_PINS_ARGS]

# Put the pins where another level of the same outline has them, if the
# level asks for it
if {[info exists ::env(IBC_PIN_PLACES)] && $::env(IBC_PIN_PLACES) ne ""} {
  source $::env(IBC_PIN_PLACES)
  puts "port_registers: pins placed as in $::env(IBC_PIN_PLACES)"
}

# Hold the pins of the west and east edges. The north and south pins go
# back to the pin placer: with every pin placed, the flow would skip the
# first placement, by which the scan chains are stitched.
set held_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus [expr {$edge ? "FIRM" : "NONE"}]
  }
  incr held_pins $edge
}
puts "port_registers: $held_pins pins of the west and east edges held"

# Find the port registers
set bases {src_data rec_data rec_first pv_data res_data}
set entries {}
foreach base $bases {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$base\(\\\[(\\d+)\\\]\)?\$" [$bterm getName] -> - bit]} {
      lappend ports [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
    }
  }
  if {![llength $ports]} {
    error "port_registers: no port $base"
  }
  set registers 0
  foreach item [lsort -integer -index 0 $ports] {
    set bterm [lindex $item 1]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set found [port_registers::output_register [$bterm getNet]]
    } else {
      set found [port_registers::input_registers [$bterm getNet]]
    }
    if {![llength $found]} {
      error "port_registers: no register found for [$bterm getName]"
    }
    foreach inst $found {
      lappend entries [list $bterm $inst]
      incr registers
    }
  }
  puts "port_registers: $base, [llength $ports] ports, $registers registers"
}

# Note what stands in the rows: placed cells with their halos, and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
      lappend taken [list $left $right]
    }
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}

# Nearest free place in a row for a cell, seen from the west or east edge
proc free_place {row width from_west} {
  lassign $row row left - right - taken
  set site [[$row getSite] getWidth]
  if {$from_west} {
    set x $left
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start end
      if {$x + $width <= $start} {
        break
      }
      if {$end > $x} {
        set x [expr {$left + (($end - $left + $site - 1) / $site) * $site}]
      }
    }
    return [expr {$x + $width <= $right ? $x : ""}]
  }
  set x [expr {$left + (($right - $width - $left) / $site) * $site}]
  foreach span [lsort -integer -decreasing -index 1 $taken] {
    lassign $span start end
    if {$x >= $end} {
      break
    }
    if {$start < $x + $width} {
      set x [expr {$left + (($start - $width - $left) / $site) * $site}]
    }
  }
  return [expr {$x >= $left ? $x : ""}]
}

# Place each register in the free place nearest its pin, taking the pins
# from south to north, and hold it there until detailed placement
set window [expr {20 * $dbu}]
set listing [open $::env(RESULTS_DIR)/3_port_registers.txt w]
puts $listing "# port register x y (um), held from global placement to detailed placement"
set distances [dict create]
foreach entry [lsort -command {apply {{a b} {
    expr {[[[lindex $a 0] getBBox] yMin] - [[[lindex $b 0] getBBox] yMin]}}}} $entries] {
  lassign $entry bterm inst
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set from_west [expr {[$pin xMin] <= [$die xMin]}]
  if {!$from_west && [$pin xMax] < [$die xMax]} {
    error "port_registers: [$bterm getName] is not on the west or east edge"
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  set index 0
  foreach row $rows {
    lassign $row - left bottom right top
    set centre_y [expr {($bottom + $top) / 2}]
    if {abs($centre_y - $pin_y) <= $window} {
      set x [free_place $row $width $from_west]
      if {$x ne ""} {
        set cost [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x $bottom]
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "port_registers: no free place within 20 um of [$bterm getName]"
  }
  lassign $best cost index x y
  set row [lindex $rows $index]
  $inst setOrient [[lindex $row 0] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lset rows $index 5 [concat [lindex $row 5] [list [list $x [expr {$x + $width}]]]]

  set group [lindex [split [$bterm getName] _] 0]
  dict lappend distances $group [expr {double($cost) / $dbu}]
  puts $listing [format "%s %s %.3f %.3f" [$bterm getName] [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing
dict for {group values} $distances {
  puts [format "port_registers: %s, %d registers held, largest %.1f um, mean %.1f um from the pin" \
    $group [llength $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
