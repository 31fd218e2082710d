# Scan chain stitching

set block [ord::get_db_block]
set clock_chains 7
set ring_chain 7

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
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Sort the flip-flops by clock
set domains [dict create clk {} ring_clk {}]
set port_of_net [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $port_of_net $net_name]} {
    dict set port_of_net $net_name [clock_port $clock_net]
  }
  set port [dict get $port_of_net $net_name]
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', not clk or ring_clk"
  }
  dict lappend domains $port $inst
}
puts "scan_stitch: [llength [dict get $domains clk]] clk and\
  [llength [dict get $domains ring_clk]] ring_clk flip-flops"

# Order flip-flops along a snake of 10 um bands, west to east and back
proc snake_order {insts} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut the clk flip-flops into balanced chains; the ring has its own
set chains [dict create]
set clk_ordered [snake_order [dict get $domains clk]]
set total [llength $clk_ordered]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $total / $clock_chains}]
  set last [expr {($chain + 1) * $total / $clock_chains - 1}]
  dict set chains $chain [lrange $clk_ordered $first $last]
}
dict set chains $ring_chain [snake_order [dict get $domains ring_clk]]

# Keep a synchronizer's first stage off the end of a chain
dict for {chain insts} $chains {
  set end [expr {[llength $insts] - 1}]
  set swap $end
  while {$swap > 0 && [regexp {(sync|reset)_stage1} [[lindex $insts $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set moved [lindex $insts $swap]
    set insts [lreplace $insts $swap $swap]
    lappend insts $moved
    dict set chains $chain $insts
    puts "scan_stitch: chain $chain ends on [$moved getName], not a first stage"
  }
}

# Give an output pin a net if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_stitch: scan_en drives nothing"
}

# Stitch each chain from scan_in[k] to scan_out[k]
dict for {chain insts} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  foreach inst $insts {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $source
    set source [output_net [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # The RTL ties scan_out low: drop the tie and drive the pin from the chain
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $source
  puts "scan_stitch: chain $chain, [llength $insts] flip-flops, ends on [[lindex $insts end] getName]"
}

# List the chains for the shift simulation. SDFH has only QN, so every
# flip-flop inverts: the bit that enters scan_in[k] leaves scan_out[k]
# after N clocks, inverted when the chain length N is odd.
set listing [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
puts $listing "# Scan chains, written by flow/scan_stitch.tcl"
puts $listing "# Each flip-flop inverts (SI to QN). Shift order: scan_in\[k\] first."
dict for {chain insts} $chains {
  puts $listing "chain $chain length [llength $insts] inverts [expr {[llength $insts] % 2}]"
  foreach inst $insts {
    puts $listing "  [$inst getName]"
  }
}
close $listing
puts "scan_stitch: chains listed in $::env(RESULTS_DIR)/3_scan_chains.txt"
