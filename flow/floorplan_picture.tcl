# Floorplan picture

set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach lef [glob $kit/asap7sc7p5t_28_*_1x_220121a.lef $kit/fakeram7_256x256.lef $kit/fakeram7_2048x39.lef] {
  read_lef $lef
}
read_def $::env(FLOORPLAN_PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Units by instance name prefix, with their entry in the GUI's palette
# The module view takes the palette's colors in the order the modules are
# made. The entries skipped are too close to a neighboring unit's color.
set units {
  u_source   0  u_source
  u_window   1  u_window
  u_candgen  2  u_candgen
  u_hash     3  u_hash
  g_lane     4  g_lane[*].u_lane
  u_align    5  u_align
  u_result   6  u_result
  u_writer   7  u_writer
  other      8  {other cells}
  u_ring     10 u_ring
  u_validity 17 u_validity
}

# Give each unit a module of its own
# The DEF is flat, and the module view colors cells by module. The modules
# live only in this session, and nothing is written back.
set top [$block getTopModule]
set modules [dict create]
set titles [dict create]
set entry 0
foreach {unit index title} $units {
  for {} {$entry < $index} {incr entry} {
    odb::dbModInst_create $top [odb::dbModule_create $block palette_$entry] palette_$entry
  }
  set module [odb::dbModule_create $block $unit]
  odb::dbModInst_create $top $module $unit
  dict set modules $unit $module
  dict set titles $unit $title
  incr entry
}

# Sort the standard cells into the units
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {BLOCK CORE_WELLTAP ENDCAP}} {
    continue
  }
  set unit other
  if {[regexp {^(u_[a-z]+|g_lane)[.\\\[]} [$inst getName] -> prefix] && [dict exists $modules $prefix]} {
    set unit $prefix
  }
  [dict get $modules $unit] addInst $inst
  dict incr counts $unit
}
foreach {unit index title} $units {
  puts "floorplan_picture: $unit, [dict get $counts $unit] cells"
}

# Draw a swatch of each color beside the die
# A swatch is a block of cells of the unit's module, placed outside the die,
# so that it takes exactly the color that the unit's cells have.
set legend_left [expr {$die_width + 8.0}]
set swatch_width 8.0
set swatch_height 6.0
set legend_pitch 14.0
set swatch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set cell_width [expr {[$swatch_master getWidth] / $dbu}]
set cell_height [expr {[$swatch_master getHeight] / $dbu}]
set legend_y [expr {$die_height - $legend_pitch}]
set legend {}
foreach unit [concat [lsearch -all -inline -not -exact [dict keys $modules] other] other] {
  set module [dict get $modules $unit]
  for {set row 0} {$row * $cell_height < $swatch_height} {incr row} {
    for {set column 0} {$column * $cell_width < $swatch_width} {incr column} {
      set cell [odb::dbInst_create $block $swatch_master "legend_${unit}_${row}_${column}"]
      $cell setLocation [expr {round(($legend_left + $column * $cell_width) * $dbu)}] \
        [expr {round(($legend_y + $row * $cell_height) * $dbu)}]
      $cell setPlacementStatus PLACED
      $module addInst $cell
    }
  }
  lappend legend [expr {$legend_left + $swatch_width + 3.0}] [expr {$legend_y + $swatch_height / 2}] \
    [dict get $titles $unit]
  set legend_y [expr {$legend_y - $legend_pitch}]
}

# Name the macros
# The source buffer and the hash table are too narrow for their names on one
# line, so each word gets a line of its own.
set macro_labels {}
set macro_count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {
      if {[regexp {u_window\W+\D*(\d+)} [$inst getName] -> index]} {
        set lines [list "bank [scan $index %d]"]
      } else {
        set lines {source buffer}
      }
    }
    fakeram7_2048x39 {
      set lines {hash table}
    }
    default {
      continue
    }
  }
  incr macro_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu + 4.0 * ([llength $lines] - 1)}]
  foreach line $lines {
    lappend macro_labels $x $y $line
    set y [expr {$y - 8.0}]
  }
}
puts "floorplan_picture: $macro_count macros"

# Show cells, macros and blockages only
# Routing, the power grid, pins and instance names stay hidden.
proc draw_picture {area legend macro_labels} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach {x y text} $macro_labels {
    gui::add_label $x $y $text center white 12
  }
  foreach {x y text} $legend {
    gui::add_label $x $y $text "left center" white 12
  }
  save_image -area $area -width 800 $::env(FLOORPLAN_PICTURE)
}

# Save the die with the legend beside it
# The module view works only in the GUI, so gui::show starts it for the
# drawing and closes it again.
set area [list -2.0 -2.0 [expr {$legend_left + 80.0}] [expr {$die_height + 2.0}]]
gui::show [list draw_picture $area $legend $macro_labels] false
puts "floorplan_picture: $::env(FLOORPLAN_PICTURE) from $::env(FLOORPLAN_PICTURE_DEF)"
