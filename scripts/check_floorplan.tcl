# Floorplan and scan check

set passed 0
set failed 0
proc judge {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: PASS $item: $detail"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $item: $detail"
  }
}

# Read the flow's settings, a later file over an earlier one
set settings [dict create IBC_SOURCE_PLACE column IBC_UTILIZATION {50 60}]
set files $::env(LAYOUT_CONFIG)
if {[info exists ::env(LAYOUT_CONFIG_FILES)] && $::env(LAYOUT_CONFIG_FILES) ne ""} {
  set files $::env(LAYOUT_CONFIG_FILES)
}
foreach file $files {
  set config [open $file]
  while {[gets $config line] >= 0} {
    if {[regexp {^(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $::env(LAYOUT_ODB)"

# Outline
judge [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] outline \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $settings IBC_UTILIZATION] low high
judge [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target %s to %s%%" \
    $utilization $cell_area $macro_area $core_area $low $high]

# Macros by role
set banks [dict create]
set source_buffer ""
set hash_table ""
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram7_2048x39"} {
    set hash_table $inst
  } elseif {[regexp {u_window\W+\D*(\d+)} [$inst getName] -> index]} {
    dict set banks [scan $index %d] $inst
  } else {
    set source_buffer $inst
  }
}
judge [expr {[llength $macros] == 10 && [dict size $banks] == 8 && $source_buffer ne ""
  && $hash_table ne ""}] macros \
  "[llength $macros] macros, [dict size $banks] window banks"

# Settings of the floorplan
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set min_row 14.0
set min_channel [expr {$min_row + 2 * $halo_x}]
judge [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2"
  && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] "signal layers" \
  "routing from [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# Orientation and rows of the banks
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set edge_tolerance [expr {0.05 * $dbu}]
proc at_edge {a b} {
  return [expr {abs($a - $b) <= $::edge_tolerance}]
}
# The south row is mirrored about X, so that both rows face the band with
# their read ports
set bank_misses {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  set orientation [lindex {MY R0 MY R0 R180 MX R180 MX} $index]
  if {[$inst getOrient] ne $orientation} {
    lappend bank_misses "bank $index is [$inst getOrient], not $orientation"
  }
  if {$index < 4 && ![at_edge [$box yMax] $core_top]} {
    lappend bank_misses "bank $index is off the north edge"
  }
  if {$index >= 4 && ![at_edge [$box yMin] $core_bottom]} {
    lappend bank_misses "bank $index is off the south edge"
  }
}
foreach {left right} {0 1 2 3 4 5 6 7} {
  if {![dict exists $banks $left] || ![dict exists $banks $right]} {
    continue
  }
  set right_edge [[[dict get $banks $right] getBBox] xMin]
  set left_edge [[[dict get $banks $left] getBBox] xMax]
  set channel [um [expr {$right_edge - $left_edge}]]
  if {$channel < $min_channel - 0.01} {
    lappend bank_misses [format "channel of banks %d and %d is %.2f um" $left $right $channel]
  }
}
judge [expr {[dict size $banks] == 8 && ![llength $bank_misses]}] "window banks" \
  [expr {[llength $bank_misses] ? [join $bank_misses ", "] : "MY/R0 pairs in the north row, R180/MX in the south row, channels of $min_channel um or more"}]

# In a column, the source buffer stands in the northwest corner. In a row,
# it leads the north row east of the hash table, with its pins turned west,
# and bank 0 stands against its back.
set source_place [dict get $settings IBC_SOURCE_PLACE]
if {$source_buffer ne "" && $hash_table ne ""} {
  set box [$source_buffer getBBox]
  set hash_box [$hash_table getBBox]
  if {$source_place eq "row"} {
    set bank_box [[dict get $banks 0] getBBox]
    set ok [expr {[$source_buffer getOrient] eq "R0" && [at_edge [$box yMax] $core_top]
      && [$box xMin] >= [$hash_box xMax] + $halo_x * $dbu - $edge_tolerance
      && [at_edge [$box xMax] [$bank_box xMin]]}]
  } else {
    set ok [expr {[$source_buffer getOrient] eq "MY" && [at_edge [$box xMin] $core_left]
      && [at_edge [$box yMax] $core_top]}]
  }
  judge $ok "source buffer" "[$source_buffer getOrient] at [um [$box xMin]] [um [$box yMin]], $source_place"
}
if {$hash_table ne ""} {
  set box [$hash_table getBBox]
  set inset [um [expr {[$box xMin] - $core_left}]]
  judge [expr {[$hash_table getOrient] eq "MY" && ($inset >= $min_row + $halo_x - 0.01 || abs($inset) < 0.01)
    && [at_edge [$box yMin] $core_bottom]}] "hash table" \
    [format "%s, %.2f um from the west core edge" [$hash_table getOrient] $inset]
}

# Keep-outs around the macros
set intruders 0
set overlaps 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $dbu}]
  set y0 [expr {[$box yMin] - $halo_y * $dbu}]
  set x1 [expr {[$box xMax] + $halo_x * $dbu}]
  set y1 [expr {[$box yMax] + $halo_y * $dbu}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {$other ne $macro && [$box2 xMax] > [$box xMin] && [$box2 xMin] < [$box xMax]
        && [$box2 yMax] > [$box yMin] && [$box2 yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
judge [expr {$intruders == 0 && $overlaps == 0}] "macro keep-outs" \
  "$intruders cells within $halo_x um of a macro, [expr {$overlaps / 2}] macro overlaps"

# Rows too short for a tap
set short_rows 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $min_row} {
    incr short_rows
  }
}
judge [expr {$short_rows == 0}] rows "$short_rows rows under $min_row um"

# Pin sides and layers
set sides {
  left {rst_n clk rec_* src_* pv_*}
  right {res_valid res_ready res_data*}
  top {ring_*}
  bottom {scan_*}
}
set side_layers {left {M4 M6} right {M4 M6} top {M5 M7} bottom {M5 M7}}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_misses {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend pin_misses "$name unplaced"
    continue
  }
  set pin [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin getTechLayer] getName]
  if {[$pin xMin] == [$die xMin]} {
    set side left
  } elseif {[$pin xMax] == [$die xMax]} {
    set side right
  } elseif {[$pin yMax] == [$die yMax]} {
    set side top
  } elseif {[$pin yMin] == [$die yMin]} {
    set side bottom
  } else {
    set side inside
  }
  if {$side ne $expected} {
    lappend pin_misses "$name on $side, not $expected"
  } elseif {$layer ni [dict get $side_layers $side]} {
    lappend pin_misses "$name on $layer"
  } elseif {$side in {top bottom} && abs([$pin xMin] - $middle) > 30 * $dbu} {
    lappend pin_misses "$name off the middle of the $side edge"
  }
}
judge [expr {![llength $pin_misses]}] pins [expr {[llength $pin_misses]
  ? "[llength $pin_misses] misses: [join [lrange $pin_misses 0 9] {, }]"
  : "$signal_pins signal pins on their edges and layers"}]

# Supply layers
set supply_layers [dict create]
set signal_on_mesh 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getName] in {M8 M9}} {
        incr signal_on_mesh
      }
    }
  }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
judge [expr {$mesh && $signal_on_mesh == 0}] "supply layers" \
  "supply on [lsort [dict keys $supply_layers]], $signal_on_mesh signal shapes on M8 or M9"

# Scan chains
# Follow a net through buffers and inverters to the pins and ports it
# reaches, with the number of inversions on the way
proc reached {net} {
  set found {}
  set frontier [list $net 0]
  while {[llength $frontier]} {
    lassign $frontier net inversions
    set frontier [lrange $frontier 2 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet] $inversions
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      } else {
        lappend found $iterm $inversions
      }
    }
  }
  return $found
}

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops {}
set stitched 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0 && $placed < [llength $cells]} {
  puts "check_floorplan: N/A scan chains: not stitched before placement ([llength $scan_flops] scan flip-flops)"
} else {
  set chain_misses {}
  set in_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && !$ended && $length <= [llength $scan_flops]} {
      set next "NULL"
      foreach {target inversions} [reached $net] {
        if {[$target getName] eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {[string match *dbITerm* $target] && [[$target getMTerm] getName] eq "SI"} {
          set inst [$target getInst]
          if {$inversions % 2} {
            lappend chain_misses "[$inst getName] gets its scan input inverted"
          }
          if {[dict exists $in_chain [$inst getName]]} {
            lappend chain_misses "[$inst getName] in two chains"
            continue
          }
          dict set in_chain [$inst getName] $chain
          set port [clock_port [[$inst findITerm CLK] getNet]]
          if {$port ne $domain} {
            lappend chain_misses "chain $chain holds [$inst getName] of $port"
          }
          set last $inst
          set next [[$inst findITerm QN] getNet]
          incr length
        }
      }
      if {!$ended} {
        set net $next
      }
    }
    if {!$ended} {
      lappend chain_misses "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [regexp {(sync|reset)_stage1} [$last getName]]} {
      lappend chain_misses "chain $chain ends on the first stage [$last getName]"
    }
    lappend lengths $length
  }
  set clock_lengths [lsort -integer [lrange $lengths 0 6]]
  set spread [expr {[lindex $clock_lengths end] - [lindex $clock_lengths 0]}]
  if {$spread > 1} {
    lappend chain_misses "clk chains differ by $spread flip-flops"
  }
  set missing [expr {[llength $scan_flops] - [dict size $in_chain]}]
  if {$missing} {
    lappend chain_misses "$missing scan flip-flops on no chain"
  }
  judge [expr {![llength $chain_misses]}] "scan chains" [expr {[llength $chain_misses]
    ? [join [lrange $chain_misses 0 9] ", "] : "8 chains of $lengths flip-flops"}]

  # Scan enable tree
  set enables 0
  set inverted 0
  set drivers [dict create]
  foreach {target inversions} [reached [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $target] && [[$target getMTerm] getName] eq "SE"} {
      incr enables
      if {$inversions % 2} {
        incr inverted
      }
      set net [$target getNet]
      dict incr drivers [$net getName]
    }
  }
  set max_fanout [tcl::mathfunc::max 0 {*}[dict values $drivers]]
  set enable_nets [dict size $drivers]
  set expected_enables [llength $scan_flops]
  judge [expr {$enables >= $expected_enables && $inverted == 0 && $max_fanout <= 128}] \
    "scan enable" "$enables SE pins on $enable_nets nets of the scan_en tree, at most\
    $max_fanout on a net, $inverted inverted"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
