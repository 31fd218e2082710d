# Spare cells

if {![info exists ::env(IBC_SPARE_PITCH)] || $::env(IBC_SPARE_PITCH) in {"" 0}} {
  return
}
foreach name {IBC_SPARE_DENSE IBC_SPARE_DENSE_UNITS IBC_SPARE_DENSE_SHARE IBC_SPARE_MIX IBC_SPARE_TIE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spares: IBC_SPARE_PITCH is set but $name is not"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(IBC_SPARE_PITCH) * $dbu)}]
set dense_pitch [expr {$pitch / $::env(IBC_SPARE_DENSE)}]
set share $::env(IBC_SPARE_DENSE_SHARE)

# Check the masters against the barred cells
set masters {}
foreach {name count} [concat $::env(IBC_SPARE_MIX) [list $::env(IBC_SPARE_TIE) 1]] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  if {[string match *_SL $name]} {
    error "spares: $name is an SLVT cell"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spares: $name is barred by $pattern"
    }
  }
  lappend masters $master $count
}
set tie_master [lindex $masters end-1]
set masters [lrange $masters 0 end-2]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "spares: no net clk for the spare flip-flops"
}

# Collect the row segments and placement blockages
set row_height 0
set segments [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [$box xMin] [$box xMax]
  dict set orients [$box yMin] [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Sort the placed logic cells into squares of the pitch
set squares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set control 0
  foreach unit $::env(IBC_SPARE_DENSE_UNITS) {
    if {[string match $unit.* [$inst getName]]} {
      set control 1
      break
    }
  }
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row [expr {($y - [$core yMin]) / $pitch}]
  dict lappend squares [list $row $column] [list $x $y $control]
}

# Split the squares where the control units are, then anchor a cluster
# on the free logic cell nearest to the centre of each group. A logic
# cell lies on row area, so the cluster stays off macros and halos.
set anchors {}
set dense_squares 0
set dense_clusters 0
foreach key [lsort -dictionary [dict keys $squares]] {
  set cells [dict get $squares $key]
  set control 0
  foreach cell $cells {
    incr control [lindex $cell 2]
  }
  set groups [dict create]
  set dense [expr {$control >= $share * [llength $cells]}]
  if {$dense} {
    incr dense_squares
    foreach cell $cells {
      lassign $cell x y
      dict lappend groups [list [expr {($y - [$core yMin]) / $dense_pitch}] \
        [expr {($x - [$core xMin]) / $dense_pitch}]] $cell
    }
  } else {
    dict set groups $key $cells
  }
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach cell $members {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance inf
    foreach cell $members {
      lassign $cell x y
      set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      set on_row 0
      if {[dict exists $segments $row_y]} {
        foreach {left right} [dict get $segments $row_y] {
          if {$x >= $left && $x < $right} {
            set on_row 1
          }
        }
      }
      foreach blockage $blockages {
        lassign $blockage left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
          set on_row 0
        }
      }
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$on_row && $distance < $best_distance} {
        set best [list $x $row_y]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend anchors $best
      incr dense_clusters $dense
    }
  }
}

# Build each cluster as a block about 2.4 um wide over three rows,
# centred on its anchor. Detailed placement legalizes it.
set block_width [expr {round(2.4 * $dbu)}]
set cluster 0
set cell_count 0
set area 0
foreach anchor [lsort -integer -index 1 [lsort -integer -index 0 $anchors]] {
  lassign $anchor anchor_x anchor_y
  set name [format c%03d $cluster]
  incr cluster

  # Place the tie cell first, then each spare along the rows
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  set left [expr {$anchor_x - $block_width / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set x $left
  set row -1
  set placed {}
  foreach {master count} [concat [list $tie_master 1] $masters] {
    set type [string tolower [regsub {x[0-9].*$} [$master getName] ""]]
    for {set index 0} {$index < $count} {incr index} {
      if {$x + [$master getWidth] > $left + $block_width && $x > $left} {
        set x $left
        incr row
      }
      set y [expr {$anchor_y + $row * $row_height}]
      set inst [odb::dbInst_create $block $master spare_${name}_${type}_$index]
      if {[dict exists $orients $y]} {
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
      } else {
        $inst setOrient [dict get $orients $anchor_y]
        $inst setLocation $x $anchor_y
      }
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend placed $inst
      incr cell_count
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }

  # Tie every input low, and clock the flip-flops from clk
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$inst getMaster] eq $tie_master} {
        $iterm connect $tie_net
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
  }

  # Keep repair off the gates and tie cells. A held flip-flop would stop
  # the tree builder from connecting its clock pin, so flops stay free.
  foreach inst $placed {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}
global_connect

puts [format "spares: %d clusters, %d of them in the %d squares split by %d, %d cells, %.1f um2" \
  $cluster $dense_clusters $dense_squares $::env(IBC_SPARE_DENSE) $cell_count \
  [expr {double($area) / $dbu / $dbu}]]
