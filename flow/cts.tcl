# Clock tree

# The flow sources this file before and after it builds the tree.
set block [ord::get_db_block]

if {![info exists ::macro_clock_pins]} {
  # Take the macros' clock pins off the tree. The tree builder would give
  # the ten macros a tree of their own, clocked well before the registers,
  # and hold repair would then pad every macro input.
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName] has no clock"
    }
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
  puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the tree"
  return
}

# Hang each macro on the register tree, on a buffer of its own beside the
# clock pin. The buffer is fed one level above the nearest leaf buffer,
# so the macro is clocked ahead of its registers. Macro inputs need 50 ps
# of hold, and every macro path has over 200 ps of setup slack.
set dbu [$block getDbUnitsPerMicron]
set macro_levels 1
set macro_number 0
foreach {iterm net_name} $::macro_clock_pins {
  set root [$block findNet $net_name]
  set leaf_drivers {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set registers 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend leaf_drivers [$driver getInst]
        }
      }
    }
  }
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $driver
      set best_distance $distance
    }
  }
  if {$nearest eq "" || ![string match BUF* [[$nearest getMaster] getName]]} {
    $iterm connect $root
    puts "cts: [$macro getName] on $net_name"
    continue
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 1} {$level <= $macro_levels} {incr level} {
    foreach driver [$feed getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set feed [[$inst findITerm A] getNet]
        break
      }
    }
  }

  # Put the buffer just outside the macro's 2 um halo, level with the pin
  set box [$macro getBBox]
  set offset [expr {int(2.5 * $dbu)}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - [[$nearest getMaster] getWidth]}]
  }
  set y [expr {min($pin_y, [$box yMax] - 2 * $dbu)}]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$macro_number"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_number"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_number
  puts [format "cts: %s on a buffer of %s, %.1f um from the nearest leaf buffer" \
    [$macro getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Reorder the scan chains by clock leaf. Neighbours on one leaf see next
# to no skew, so their short scan paths need no hold buffers, and only the
# step from one leaf to the next can. The chains keep their flip-flops.

# Pins and ports that a net reaches through buffers and inverters
proc scan_targets {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Order placed objects along a snake of 10 um bands
proc snake_order {entries} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach {x y item} $entries {
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set listing [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $listing "# Scan chains after the clock tree, written by flow/cts.tcl"
puts $listing "# Each flip-flop inverts (SI to QN). Shift order: scan_in\[k\] first."
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Trace the chain as stitched
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next {}
    foreach target [scan_targets $net] {
      if {[string match *dbITerm* $target]} {
        lappend next [$target getInst]
      }
    }
    if {[llength $next] > 1} {
      error "cts: chain $chain forks after [llength $flops] flip-flops"
    }
    if {![llength $next]} {
      break
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {$net eq "NULL" || $scan_out ni [scan_targets $net]} {
    error "cts: chain $chain does not reach scan_out\[$chain\]"
  }

  # Find where the chain enters and where it leaves for scan_out
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail $scan_out
  if {[$scan_out getNet] ne $net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
          && $scan_out in [scan_targets [[$inst findITerm Y] getNet]]} {
        set tail $iterm
      }
    }
  }

  # Group the flip-flops by leaf, leaves along a snake, flip-flops too
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaf_entries {}
  dict for {leaf members} $leaves {
    set driver [lindex $members 0]
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend leaf_entries {*}[$driver getLocation] $leaf
  }
  set ordered {}
  foreach leaf [snake_order $leaf_entries] {
    set entries {}
    foreach flop [dict get $leaves $leaf] {
      lappend entries {*}[$flop getLocation] $flop
    }
    lappend ordered {*}[snake_order $entries]
  }
  if {[regexp {(sync|reset)_stage1} [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  # Stitch again in the new order
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  set source $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $source
    }
  }
  $tail disconnect
  $tail connect $source

  # Remove the buffers that only drove the old scan inputs
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && $net ne $head && ![llength [$net getBTerms]]} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "cts: chain $chain, [llength $ordered] flip-flops on [dict size $leaves] leaves,\
    $removed buffers removed"

  puts $listing "chain $chain length [llength $ordered] inverts [expr {[llength $ordered] % 2}]"
  foreach flop $ordered {
    puts $listing "  [$flop getName]"
  }
}
close $listing

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
source $::env(DESIGN_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave scan_en free, so that hold repair also covers the shift paths.
# Sign-off times each mode with scan_en held by case analysis.
unset_case_analysis [get_ports scan_en]

# Free the hold buffers, which the platform bars with every *xp* cell.
# One of them replaces two or three plain buffers on a scan path.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
