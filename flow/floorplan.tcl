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
# face it.
# The hash table stands 18.36 um off the west edge, which leaves rows of
# 14 um beside its 4 um halo. A shorter row gets no tap.
set pin_channel 25.0
set hash_inset 18.36
set west_column [expr {max($bank_width, $hash_inset + $hash_width)}]
set pair_left [expr {$core_left + $west_column + $pin_channel}]
set pair_pitch [expr {2 * $bank_width + $pin_channel}]
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom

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

# Place the source buffer and the hash table in the west column
place_macro -macro_name [$source_buffer getName] \
  -location [list $core_left $north_y] -orientation MY
place_macro -macro_name [$hash_table getName] \
  -location [list [expr {$core_left + $hash_inset}] $south_y] -orientation MY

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
set corridor_width 12.0
set bank_box [[dict get $banks 0] getBBox]
set corridor [odb::dbBlockage_create $block [$bank_box xMax] [$core yMin] \
  [expr {[$bank_box xMax] + round($corridor_width * $dbu)}] [$core yMax]]
$corridor setSoft
puts [format "floorplan: write bus corridor of %.1f um east of %.2f um" $corridor_width \
  [expr {[$bank_box xMax] / $dbu}]]

set east_end [expr {$pair_left + 2 * $pair_pitch}]
puts [format "floorplan: result stage east of %.2f um, %.2f um wide" \
  $east_end [expr {$core_right - $east_end}]]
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

# Put the source stream beside the source buffer
set_io_pin_constraint -region "left:$north_y-$core_top" -group -order -pin_names [concat \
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
set_io_pin_constraint -region "bottom:[expr {$middle - 20}]-[expr {$middle + 20}]" \
  -pin_names [concat [get_ports scan_en] [bus_ports scan_in 8] [bus_ports scan_out 8]]

# The constraints stay in the database. The pins are placed after the
# first global placement, next to the cells they serve.
puts "floorplan: pin constraints set for [llength [get_ports *]] pins"
