# Clock tree

# The flow sources this file before and after it builds the tree.
set block [ord::get_db_block]

if {![info exists ::macro_clock_pins]} {
  # Take the macros' clock pins off the tree. The tree builder would give
  # the ten macros a tree of their own, clocked well before the registers,
  # and hold repair would then pad every macro input.
  set ::macro_clock_pins {}
  set gated 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName] has no clock"
    }

    # A macro behind a clock gate of its own keeps the gate, and the gate's
    # clock pin is taken off the tree in its place.
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne "" && [llength [$net getITerms]] == 2} {
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      incr gated
    }
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
  puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the tree, $gated of them at the macro's own clock gate"

  # Keep the port buffers where a level asks for it. Setup repair takes out
  # buffers that it finds in its way, and at 833 ps it took out the input
  # buffer of rec_data[68], which left the port on a register pin. The
  # scan ports are left free, since the scan reorder joins them anew.
  if {[info exists ::env(IBC_KEEP_PORT_BUFFERS)] && $::env(IBC_KEEP_PORT_BUFFERS)} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set kept 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports
          || [string match scan_* [$bterm getName]]} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] == 1
          && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr kept
      }
    }
    puts "cts: $kept port nets with a buffer held, so that repair keeps it"
  }
  return
}

set dbu [$block getDbUnitsPerMicron]
set corners [lmap scene [sta::scenes] {$scene name}]

# Clock arrival at a register or macro pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival at the pins of a list, for each corner
proc mean_arrival {pins corners} {
  set means {}
  foreach corner $corners {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    dict set means $corner [expr {$total / max(1, [llength $pins])}]
  }
  return $means
}

# Clock the gates of the input port registers a little ahead of the
# others. Behind their gates these registers came 25 to 50 ps after the
# mean arrival, which the input delays count from, and each input took
# four or five hold buffers. A gate is moved up the tree one level at a
# time while that brings its registers nearer 15 ps ahead of the mean at
# the latest corner. That covers the 8 ps of hold uncertainty and the
# derates of the clock paths, and the clock wires of global routing, which
# came 8 to 10 ps slower than the estimates here. No level is taken that
# puts them over 30 ps ahead at any corner: sign-off allows port registers
# 50 ps from the mean, and a gate taken to the top ran 92 ps ahead at the
# slow corner.
estimate_parasitics -placement
set sample {}
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[incr count] % 8 == 0 && ![get_property [$pin instance] is_macro]} {
    lappend sample $pin
  }
}
set gates [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set frontier [list $net]
  for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} {
          # Find the gate behind the register's clock
          set clock_net [[$inst findITerm CLK] getNet]
          while {$clock_net ne "NULL"} {
            set driver ""
            foreach iterm [$clock_net getITerms] {
              if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
              }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
              break
            }
            set clock_net [[$driver findITerm A] getNet]
          }
          if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            dict lappend gates [$driver getName] "[$inst getName]/CLK"
          }
        }
      }
    }
    set frontier $next
  }
}

# Move each gate up while that brings its port registers nearer the aim
proc advance_port_gates {gates sample corners} {
  set block [ord::get_db_block]
  set target -15.0
  set bound -30.0
  set design_mean [mean_arrival $sample $corners]
  dict for {gate_name registers} $gates {
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set registers [lsort -unique $registers]
    set pins [lmap register $registers {get_pins $register}]
    set best_net [$clock_pin getNet]
    set best_offset ""
    for {set level 0} {$level < 4} {incr level} {
      set means [mean_arrival $pins $corners]
      set offsets [lmap corner $corners \
        {expr {[dict get $means $corner] - [dict get $design_mean $corner]}}]
      set offset [tcl::mathfunc::max {*}$offsets]
      if {$level > 0 && [tcl::mathfunc::min {*}$offsets] < $bound} {
        break
      }
      if {$best_offset eq "" || abs($offset - $target) < abs($best_offset - $target)} {
        set best_offset $offset
        set best_net [$clock_pin getNet]
      }
      if {$offset < $target} {
        break
      }
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set up [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $up
      estimate_parasitics -placement
    }
    if {[$clock_pin getNet] ne $best_net} {
      $clock_pin disconnect
      $clock_pin connect $best_net
      estimate_parasitics -placement
    }
    puts [format "cts: gate %s of %d input port registers on %s, %.1f ps after the mean" \
      $gate_name [llength $registers] [$best_net getName] $best_offset]
  }
}
advance_port_gates $gates $sample $corners

# Hang each macro on the register tree, on a buffer of its own beside its
# clock pin. Macro inputs need 50 ps of hold, so a macro is clocked ahead
# of the registers that drive them. Its outputs switch no earlier than
# 196 ps after its clock, so it must not run far ahead of the registers
# that take them either: fed from the root, one bank ran 216 ps ahead at
# the slow corner, and its 256 read registers took two hold buffers each.
# The feed is therefore picked by the hold slack on both sides.
estimate_parasitics -placement
set macro_number 0
set macro_feeds {}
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
      } elseif {![string match ICG* [[$inst getMaster] getName]]
                && [[$inst getMaster] getType] ne "BLOCK"} {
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
  set gate ""
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    set gate $macro
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set macro [$sink getInst]
      }
    }
  }
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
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

  # List the feeds, from the nearest leaf net up to four levels above it,
  # where they are driven by buffers of the tree
  set feeds [list [[$nearest findITerm Y] getNet]]
  set net [[$nearest findITerm A] getNet]
  while {$net ne "NULL" && [llength $feeds] < 5} {
    set up "NULL"
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend feeds $net
        set up [[$inst findITerm A] getNet]
      }
    }
    set net $up
  }

  # Put the buffer at the end of the row beside the pin, past the halo
  set box [$macro getBBox]
  set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
  set width [[$nearest getMaster] getWidth]
  set y [expr {min($pin_y, [$box yMax] - 2 * $dbu)}]
  set x ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y < [$row_box yMin] || $y >= [$row_box yMax]} {
      continue
    }
    if {$east && [$row_box xMin] >= [$box xMax] && ($x eq "" || [$row_box xMin] < $x)} {
      set x [$row_box xMin]
    } elseif {!$east && [$row_box xMax] <= [$box xMin]
              && ($x eq "" || [$row_box xMax] - $width > $x)} {
      set x [expr {[$row_box xMax] - $width}]
    }
  }
  # A gated macro's own gate takes the place of the buffer, at the row end
  # nearest the pin. The row at the pin's height can be cut off by the
  # next macro, as beside the hash table's pin, which is in line with
  # the north row.
  if {$gate ne ""} {
    if {[info exists ::env(IBC_MACRO_GATE_CELL)] && $::env(IBC_MACRO_GATE_CELL) ne ""} {
      set master [[ord::get_db] findMaster $::env(IBC_MACRO_GATE_CELL)]
      if {$master eq "NULL"} {
        error "cts: no cell $::env(IBC_MACRO_GATE_CELL) for the macro gates"
      }
      $gate swapMaster $master
    }
    set width [[$gate getMaster] getWidth]
    set x ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$east && [$row_box xMin] >= [$box xMax]} {
        set row_x [$row_box xMin]
      } elseif {!$east && [$row_box xMax] <= [$box xMin]} {
        set row_x [expr {[$row_box xMax] - $width}]
      } else {
        continue
      }
      set distance [expr {abs($row_x + $width / 2 - $pin_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
      if {$x eq "" || $distance < $best_distance} {
        set x $row_x
        set y [$row_box yMin]
        set best_distance $distance
      }
    }
  }
  if {$x eq ""} {
    error "cts: no row beside the clock pin of [$macro getName]"
  }
  if {$gate ne ""} {
    set buffer $gate
    set feed_pin $iterm
  } else {
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$macro_number"]
    set net [odb::dbNet_create $block "clknet_macro_$macro_number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set feed_pin [$buffer findITerm A]
    incr macro_number
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Note the macro's hold ends: its inputs and the registers its outputs feed
  set inputs {}
  set outputs {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$pin isInputSignal]} {
      lappend inputs [get_pins "[$macro getName]/[[$pin getMTerm] getName]"]
    } elseif {[$pin isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend outputs [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        }
      }
    }
  }
  lappend macro_feeds [list $macro $feed_pin $feeds $inputs $outputs]
}

# Try the feeds of each macro from the leaf upwards, and keep the first
# that leaves hold met at both ends, else the one that comes nearest
proc pick_macro_feeds {macro_feeds} {
  foreach entry $macro_feeds {
    lassign $entry macro pin feeds inputs outputs
    set best ""
    foreach feed $feeds {
      $pin disconnect
      $pin connect $feed
      estimate_parasitics -placement
      set input_slack [tcl::mathfunc::min 1e9 {*}[lmap end $inputs {get_property $end slack_min}]]
      set output_slack [tcl::mathfunc::min 1e9 {*}[lmap end $outputs {get_property $end slack_min}]]
      set worst [expr {min($input_slack, $output_slack)}]
      if {$best eq "" || $worst > $best_worst} {
        set best $feed
        set best_worst $worst
        set best_slacks [list $input_slack $output_slack]
      }
      if {$worst >= 0} {
        break
      }
    }
    if {[$pin getNet] ne $best} {
      $pin disconnect
      $pin connect $best
      estimate_parasitics -placement
    }
    puts [format "cts: %s on %s, worst hold slack %.1f ps at its inputs, %.1f ps behind its outputs" \
      [$macro getName] [$best getName] {*}$best_slacks]
  }
}
pick_macro_feeds $macro_feeds
global_connect

# Check the gates again, now that the macro buffers load the tree, and
# then the macros, whose input registers the gates may have moved
advance_port_gates $gates $sample $corners
pick_macro_feeds $macro_feeds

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

# Whether a net feeds nothing but one output port, through buffers alone
proc feeds_only_port {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm ne $port} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![feeds_only_port $output $port]} {
      return 0
    }
  }
  return 1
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
  # A buffer that also feeds functional loads must keep its input: the
  # port then gets a buffer of its own on the new last flip-flop.
  set tail ""
  if {[$scan_out getNet] ne $net} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
          && [feeds_only_port [[$inst findITerm Y] getNet] $scan_out]} {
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
  # Follow each synchronizer's first stage by its second stage
  # Other scan data between the two stages would count as logic inside the
  # synchronizer, so the pair is kept adjacent in the chain.
  set by_name [dict create]
  foreach flop $ordered {
    dict set by_name [$flop getName] $flop
  }
  set paired [dict create]
  foreach flop $ordered {
    set second [regsub {(sync|reset)_stage1} [$flop getName] {\1_stage2}]
    if {$second ne [$flop getName] && [dict exists $by_name $second]} {
      dict set paired $second [$flop getName]
    }
  }
  set reordered {}
  foreach flop $ordered {
    set name [$flop getName]
    if {[dict exists $paired $name]} {
      continue
    }
    lappend reordered $flop
    set second [regsub {(sync|reset)_stage1} $name {\1_stage2}]
    if {$second ne $name && [dict exists $paired $second]} {
      lappend reordered [dict get $by_name $second]
    }
  }
  set ordered $reordered
  puts "cts: chain $chain, [dict size $paired] synchronizer pairs kept adjacent"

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
  if {$tail ne ""} {
    $tail disconnect
    $tail connect $source
  } else {
    set last [lindex $ordered end]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
      "scan_out_buffer_$chain"]
    $port_buffer setLocation {*}[$last getLocation]
    $port_buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$port_buffer findITerm A] connect $source
    [$port_buffer findITerm Y] connect $port_net
    $scan_out disconnect
    $scan_out connect $port_net
  }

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

# Pull in late registers on port paths. Sign-off holds every register on
# a port path to 50 ps of the mean arrival, and one address register of
# a bank came 52 ps late at the slow corner. Routed clock wires added up
# to 23 ps to the estimate here, so a register over 20 ps late is moved to
# the net above its leaf, unless that takes it over 30 ps early. The
# registers behind the port gates moved above are left out: moved one by
# one, the 256 of a bus loaded the net above until all came later. This
# comes after the scan reorder, which picks the registers at the ports of
# the chains.
set clock_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set port_registers [dict create]
set seen [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] eq "scan_en"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } else {
    lappend backward $net
  }
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $seen f[$net getName]]} {
    continue
  }
  dict set seen f[$net getName] 1
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend forward [$output getNet]
      }
    }
  }
}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $seen b[$net getName]]} {
    continue
  }
  dict set seen b[$net getName] 1
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
}
foreach name [dict keys $port_registers] {
  set key [string map [list "\\" ""] $name]
  if {[dict exists $clock_pins $key]} {
    dict set port_registers $name [dict get $clock_pins $key]
  } else {
    dict unset port_registers $name
  }
}
dict for {gate_name registers} $gates {
  foreach register $registers {
    dict unset port_registers [string range $register 0 end-4]
  }
}
set design_mean [mean_arrival $sample $corners]
set limit 20.0
set early_limit 30.0
set pulled 0

# Where a level bounds it, a register is not pulled onto a net that gives
# it a slower clock edge than IBC_PULL_MAX_SLEW (ps, slow corner). At
# 833 ps nine result registers pulled onto a net 100 um long got 88 ps at
# the typical corner, where sign-off allows 60.
set max_pull_slew ""
if {[info exists ::env(IBC_PULL_MAX_SLEW)] && $::env(IBC_PULL_MAX_SLEW) ne ""} {
  set max_pull_slew $::env(IBC_PULL_MAX_SLEW)
}

# Where a level asks for it, a register that the bound keeps off the net
# above its leaf is clocked instead by a copy of that net's driver, fed
# from the same input and placed at the register, which the registers of
# the same leaf then share. In the baseline's layout of the repaired ring
# 43 registers pulled onto one net gave it 153 ps, and with the bound 41
# port registers stayed up to 88 ps late in sign-off.
set pull_copies [expr {[info exists ::env(IBC_PULL_COPY)] && $::env(IBC_PULL_COPY)}]
set copies [dict create]
set copied 0

# Try a register on a new clock net, and keep it there if it is in bounds
proc try_clock_net {clock_iterm net pin corners design_mean early_limit max_pull_slew} {
  set leaf [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $net
  estimate_parasitics -placement
  set moved [lmap corner $corners \
    {expr {[clock_arrival $pin $corner] - [dict get $design_mean $corner]}}]
  if {[tcl::mathfunc::min {*}$moved] < -$early_limit
      || ($max_pull_slew ne "" && [get_property $pin slew_max] > $max_pull_slew)} {
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    estimate_parasitics -placement
    return {}
  }
  return $moved
}

# Copy the driver of a clock net, fed from its input, at a register's place
proc copy_clock_driver {block driver register index} {
  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_pull_$index"]
  set net [odb::dbNet_create $block "clknet_pull_$index"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $copy setLocation {*}[$register getLocation]
  $copy setPlacementStatus PLACED
  return $net
}
dict for {name pin} $port_registers {
  set offsets [lmap corner $corners \
    {expr {[clock_arrival $pin $corner] - [dict get $design_mean $corner]}}]
  if {[tcl::mathfunc::max {*}$offsets] <= $limit} {
    continue
  }
  set clock_iterm [[$block findInst $name] findITerm CLK]
  set leaf [$clock_iterm getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }

  # A register right behind a gate moves with it: the gate is moved instead
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set clock_iterm [$driver findITerm CLK]
    set leaf [$clock_iterm getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set moved [try_clock_net $clock_iterm [[$driver findITerm A] getNet] $pin $corners $design_mean \
    $early_limit $max_pull_slew]
  if {$moved eq "" && $pull_copies} {
    set up [[$driver findITerm A] getNet]
    set up_driver ""
    foreach iterm [$up getITerms] {
      if {[$iterm isOutputSignal]} {
        set up_driver [$iterm getInst]
      }
    }
    if {$up_driver ne "" && [string match BUF* [[$up_driver getMaster] getName]]} {
      set key [$leaf getName]
      if {[dict exists $copies $key]} {
        set moved [try_clock_net $clock_iterm [dict get $copies $key] $pin $corners $design_mean \
          $early_limit $max_pull_slew]
      }
      if {$moved eq ""} {
        set net [copy_clock_driver $block $up_driver [$block findInst $name] $copied]
        set moved [try_clock_net $clock_iterm $net $pin $corners $design_mean $early_limit $max_pull_slew]
        if {$moved eq ""} {
          set copy [$block findInst "clkbuf_pull_$copied"]
          odb::dbInst_destroy $copy
          odb::dbNet_destroy $net
          estimate_parasitics -placement
        } else {
          dict set copies $key $net
          incr copied
        }
      }
    }
  }
  if {$moved eq ""} {
    continue
  }
  incr pulled
  puts [format "cts: port register %s pulled in from %.1f to %.1f ps after the mean" \
    $name [tcl::mathfunc::max {*}$offsets] [tcl::mathfunc::max {*}$moved]]
}
puts "cts: [dict size $port_registers] registers on port paths, $pulled pulled in, $copied driver copies"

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
if {[info exists ::env(IBC_SLVT_CLASSES)] && $::env(IBC_SLVT_CLASSES) ne ""} {
  source [file join [file dirname [info script]] vt_plan.tcl]
  plan_slvt $::env(IBC_SLVT_CLASSES) $::env(SETUP_SLACK_MARGIN) 3
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
