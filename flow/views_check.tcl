# Check of a views folder

lassign $argv folder
set top ibc_search
set corners {slow typical fast}
set modes {func shift}
set arc_clock clk
set arc_pin res_valid
set macro_count 10
set failed 0

proc fail {message} {
  global failed
  puts "views-check: FAIL $message"
  set failed 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Check that every view is there and not empty
set names [list $top.gds $top.lef $top.v]
foreach corner $corners {
  lappend names ${top}_$corner.lib ${top}_$corner.spef
}
foreach mode $modes {
  lappend names ${top}_$mode.sdc
}
set present {}
foreach name $names {
  set path [file join $folder $name]
  if {![file exists $path]} {
    fail "$path is missing"
  } elseif {[file size $path] == 0} {
    fail "$path is empty"
  } else {
    puts [format "views-check: %-24s %12d bytes" $name [file size $path]]
    lappend present $name
  }
}

# Check the GDS header
if {"$top.gds" in $present} {
  set channel [open [file join $folder $top.gds] rb]
  binary scan [read $channel 4] H8 header
  close $channel
  if {$header ne "00060002"} {
    fail "$top.gds does not start with a GDSII header record"
  } else {
    puts "views-check: $top.gds, GDSII header"
  }
}

# Check that the abstract gives every pin a layer
if {"$top.lef" in $present} {
  set text [read_text [file join $folder $top.lef]]
  if {![regexp "MACRO $top\\s" $text]} {
    fail "$top.lef holds no macro $top"
  }
  set pins 0
  set bare {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      incr pins
      set layered 0
    } elseif {$pin ne "" && [regexp {^\s*LAYER \S+ ;} $line]} {
      set layered 1
    } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      if {!$layered} {
        lappend bare $pin
      }
      set pin ""
    }
  }
  if {$pins == 0 || [llength $bare]} {
    fail "$top.lef has $pins pins, [llength $bare] without a layer: [lrange $bare 0 4]"
  } else {
    puts "views-check: $top.lef, $pins pins, each on its layer"
  }
}

# Check that the netlist holds no physical-only cell
if {"$top.v" in $present} {
  set text [read_text [file join $folder $top.v]]
  set physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w* } $text]
  set macros [regexp -all -line {^\s*fakeram7_\w+ } $text]
  if {![regexp "module $top\\s" $text] || $physical || $macros != $macro_count} {
    fail "$top.v: $physical physical-only cells and $macros macros, expected 0 and $macro_count"
  } else {
    puts "views-check: $top.v, no physical-only cells, $macros macros"
  }
}

# Check that each SPEF is of the design and ends on a net
foreach corner $corners {
  set name ${top}_$corner.spef
  if {$name in $present} {
    set channel [open [file join $folder $name] r]
    set head [read $channel 4096]
    seek $channel [expr {max(0, [file size [file join $folder $name]] - 100000)}]
    set tail [read $channel]
    close $channel
    if {![string match "*\\*DESIGN \"$top\"*" $head] || ![string match {*\*D_NET*\*END*} $tail]} {
      fail "$name is not a SPEF of $top that ends on a net"
    } else {
      puts "views-check: $name, of $top, ends on a net"
    }
  }
}

# Check that each mode holds its clock and its scan enable
# VIEWS_CORE_PERIOD_PS names the level's functional period.
set core_period 1000
if {[info exists ::env(VIEWS_CORE_PERIOD_PS)] && $::env(VIEWS_CORE_PERIOD_PS) ne ""} {
  set core_period $::env(VIEWS_CORE_PERIOD_PS)
}
foreach mode $modes period [list $core_period 10000] scan_en {0 1} {
  set name ${top}_$mode.sdc
  if {$name in $present} {
    set text [read_text [file join $folder $name]]
    if {![regexp {create_clock -name clk -period ([\d.]+)} $text -> found] || $found != $period} {
      fail "$name: clk period [expr {[info exists found] ? $found : {none}}], expected $period"
    } elseif {![regexp "set_case_analysis $scan_en \\\[get_ports \\{scan_en\\}\\\]" $text]} {
      fail "$name does not hold scan_en at $scan_en"
    } else {
      puts "views-check: $name, clk period $found ps, scan_en $scan_en"
    }
    unset -nocomplain found
  }
}

# Find the first table entry of each group of one arc
proc arc_values {path pin clock type table} {
  set text [read_text $path]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    return {}
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set first {\([^)]*\)\s*\{\s*values\(\s*"\s*([-\d.eE+]+)}
  set values {}
  foreach group [lrange [split [string map [list "timing()" \x01] $body] \x01] 1 end] {
    if {[regexp "related_pin : \"$clock\"" $group] && [regexp "timing_type : $type;" $group]
        && [regexp $table$first $group -> value]} {
      lappend values $value
    }
  }
  return $values
}

# Check that the corners order a clock-to-output arc and the clock's period
# A fast view written beside the slow corner took the slow corner's values.
foreach {pin clock type table label} [list \
    $arc_pin $arc_clock rising_edge cell_rise "$arc_clock to $arc_pin rise" \
    $arc_clock $arc_clock minimum_period rise_constraint "$arc_clock minimum period"] {
  set ranges {}
  foreach corner $corners {
    set name ${top}_$corner.lib
    if {$name ni $present} {
      continue
    }
    set values [arc_values [file join $folder $name] $pin $clock $type $table]
    if {![llength $values]} {
      fail "$name has no $label"
      continue
    }
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    dict set ranges $corner [list $early $late]
    if {$early == $late} {
      puts "views-check: $name, $label $early ps"
    } else {
      puts "views-check: $name, $label $early ps early, $late ps late"
    }
  }
  if {[dict size $ranges] < [llength $corners]} {
    continue
  }
  foreach side {0 1} word {early late} {
    lassign [lmap corner {fast typical slow} {lindex [dict get $ranges $corner] $side}] fast typical slow
    if {!($fast < $typical && $typical < $slow)} {
      fail "$label $word: fast $fast, typical $typical, slow $slow ps, not rising"
    }
  }
}

if {$failed} {
  puts "views-check: $folder FAILED"
  exit 1
}
puts "views-check: $folder PASS"
