# Macro and pin placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Find the window banks, the source buffer and the hash table
set banks [dict create]
set source_buffers {}
set hash_tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {
      if {[regexp {u_window\W+\D*(\d+)} $name -> index]} {
        dict set banks [scan $index %d] $inst
      } else {
        lappend source_buffers $inst
      }
    }
    fakeram7_2048x39 {
      lappend hash_tables $inst
    }
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: window banks found: [dict keys $banks], expected 0 to 7"
}
if {[llength $source_buffers] != 1 || [llength $hash_tables] != 1} {
  error "floorplan: expected one source buffer and one hash table,\
    found [llength $source_buffers] and [llength $hash_tables]"
}
set source_buffer [lindex $source_buffers 0]
set hash_table [lindex $hash_tables 0]
puts "floorplan: banks [dict size $banks], source buffer [$source_buffer getName],\
  hash table [$hash_table getName]"

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / $dbu}]
set bank_height [expr {[$bank_master getHeight] / $dbu}]
set hash_width [expr {[[$hash_table getMaster] getWidth] / $dbu}]

# Every macro has its pins on the left edge, so MY turns them east.
# A pin channel carries the read and write buses of the two banks that
# face it. The outline's settings come from the environment, and their
# defaults are those of the baseline.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set pin_channel [setting IBC_PIN_CHANNEL 25.0]
set hash_inset [setting IBC_HASH_INSET 18.36]
set source_place [setting IBC_SOURCE_PLACE column]
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
set hash_height [expr {[[$hash_table getMaster] getHeight] / $dbu}]

# Place the source buffer and the hash table
# In a column, the source buffer stands in the northwest corner over the
# hash table, which stands 18.36 um off the west edge and so leaves rows
# of 14 um beside its 4 um halo. A shorter row gets no tap. Where the core
# is too low for both, the hash table takes the west column alone and the
# source buffer leads the north row, with its pins turned west to the
# pocket above the hash table.
switch $source_place {
  column {
    if {$bank_height + $hash_height > $core_top - $core_bottom} {
      error "floorplan: the core is too low for the source buffer over the hash table"
    }
    set west_column [expr {max($bank_width, $hash_inset + $hash_width)}]
    set pair_left [expr {$core_left + $west_column + $pin_channel}]
    place_macro -macro_name [$source_buffer getName] \
      -location [list $core_left $north_y] -orientation MY
  }
  row {
    set source_gap [setting IBC_SOURCE_GAP 4.32]
    set source_x [expr {$core_left + $hash_inset + $hash_width + $source_gap}]
    set pair_left [expr {$source_x + $bank_width}]
    place_macro -macro_name [$source_buffer getName] \
      -location [list $source_x $north_y] -orientation R0
  }
  default {
    error "floorplan: IBC_SOURCE_PLACE is $source_place, not column or row"
  }
}
place_macro -macro_name [$hash_table getName] \
  -location [list [expr {$core_left + $hash_inset}] $south_y] -orientation MY
set pair_pitch [expr {2 * $bank_width + $pin_channel}]

# Place the window banks in two rows of face-to-face pairs
dict for {index inst} $banks {
  set pair [expr {($index % 4) / 2}]
  set x [expr {$pair_left + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $bank_width + $pin_channel}]
  }
  set y [expr {$index < 4 ? $north_y : $south_y}]

  # Mirror the south row about X, so that both rows turn their read ports
  # to the datapath band and their write and address ports away from it
  if {$index >= 4} {
    set orientation [dict get {MY R180 R0 MX} $orientation]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat [dict values $banks] $source_buffer $hash_table] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Keep a corridor free of logic for the write bus, from the south row to
# the north row along the pin edges of banks 0 and 4. Each of its 256 bits
# reaches all eight banks, and the global routes of all of them climb in
# this one column, beside the read buses of banks 0 and 4. Through the
# datapath logic of the band and the cells of the channels, they
# overflowed. Buffers may still be placed in it.
set corridor_width [setting IBC_CORRIDOR 12.0]
set bank_box [[dict get $banks 0] getBBox]
set corridor [odb::dbBlockage_create $block [$bank_box xMax] [$core yMin] \
  [expr {[$bank_box xMax] + round($corridor_width * $dbu)}] [$core yMax]]
$corridor setSoft
puts [format "floorplan: write bus corridor of %.1f um east of %.2f um" $corridor_width \
  [expr {[$bank_box xMax] / $dbu}]]

# The east column holds the result stage, or nothing where the last
# banks stand on the east edge. A column too narrow for tapped rows is an
# error.
# The east column holds the result stage, or nothing where the last
# banks stand on the east edge. A column too narrow for tapped rows is an
# error.
# Hold each bank's read registers in the channel that its pins face
# (IBC_READ_REGIONS). Placed by timing alone, registers of one bank went
# to the far side of its neighbour, and their wires ran back over the
# macro on M6 beside the pin edge, where its pins already take the tracks.
if {[setting IBC_READ_REGIONS 0]} {
  set groups [dict create]
  dict for {index inst} $banks {
    set key "[expr {($index % 4) / 2}]_[expr {$index < 4 ? "north" : "south"}]"
    if {![dict exists $groups $key]} {
      set box [$inst getBBox]
      set pair [expr {($index % 4) / 2}]
      set left [expr {round(($pair_left + $pair * $pair_pitch + $bank_width) * $dbu)}]
      set right [expr {$left + round($pin_channel * $dbu)}]
      set region [odb::dbRegion_create $block "read_registers_$key"]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
      dict set groups $key [odb::dbGroup_create $region "read_registers_$key"]
    }
    set group [dict get $groups $key]
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set cell [$sink getInst]
        if {$cell ne $inst && [$sink isInputSignal] && [[$cell getMaster] isSequential]} {
          $group addInst $cell
          incr count
        }
      }
    }
    puts "floorplan: $count read registers of bank $index held in channel $key"
  }
}

set east_end [expr {$pair_left + 2 * $pair_pitch}]
set east_width [expr {$core_right - $east_end}]
if {$east_width < -0.001 || ($east_width > 0.001 && $east_width < 14.0 + 4.0)} {
  error [format "floorplan: the east column is %.2f um wide" $east_width]
}
puts [format "floorplan: result stage east of %.2f um, %.2f um wide" $east_end $east_width]
puts [format "floorplan: datapath band from %.2f to %.2f um" \
  [expr {$south_y + $bank_height}] $north_y]

# Order a bus by bit for the pin placer
proc bus_ports {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports [get_ports "$name\\\[$bit\\\]"]
  }
  return $ports
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set band_bottom [expr {$south_y + $bank_height}]
set band_top $north_y

# Put the source stream beside the source buffer, or in front of the
# pocket above the hash table
set source_bottom [expr {$source_place eq "row" ? $south_y + $hash_height + 2.0 : $north_y}]
set_io_pin_constraint -region "left:$source_bottom-$core_top" -group -order -pin_names [concat \
  [get_ports {src_valid src_ready src_first}] [bus_ports src_data 256]]

# Put the reconstruction stream, clock and reset level with the datapath band
set_io_pin_constraint -region "left:$band_bottom-$band_top" -group -order -pin_names [concat \
  [get_ports {rec_valid rec_ready rec_first}] [bus_ports rec_data 256] \
  [get_ports {clk rst_n}]]

# Put the predicted vectors beside the hash table
set_io_pin_constraint -region "left:$core_bottom-$band_bottom" -group -order -pin_names [concat \
  [get_ports {pv_valid pv_ready}] [bus_ports pv_data 64]]

# Put the whole result link at the east end of the band
set_io_pin_constraint -region "right:$band_bottom-$band_top" -group -order -pin_names [concat \
  [get_ports {res_valid res_ready}] [bus_ports res_data 96]]

# Put the ring in the middle of the north edge and scan on the south edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region "top:[expr {$middle - 10}]-[expr {$middle + 10}]" -group -order \
  -pin_names [get_ports {ring_clk ring_rst_n ring_in ring_shift ring_load ring_out}]
# Keep the scan pins in the interface's order where the level gives it
# (IBC_SCAN_ORDER, from west to east), and else leave it to the pin placer.
set scan_order [setting IBC_SCAN_ORDER ""]
if {$scan_order eq ""} {
  set_io_pin_constraint -region "bottom:[expr {$middle - 20}]-[expr {$middle + 20}]" \
    -pin_names [concat [get_ports scan_en] [bus_ports scan_in 8] [bus_ports scan_out 8]]
} else {
  set_io_pin_constraint -region "bottom:[expr {$middle - 20}]-[expr {$middle + 20}]" -group -order \
    -pin_names [lmap name $scan_order {get_ports [string map {[ \\[ ] \\]} $name]}]
}

# The constraints stay in the database. The pins are placed after the
# first global placement, next to the cells they serve.
puts "floorplan: pin constraints set for [llength [get_ports *]] pins"
