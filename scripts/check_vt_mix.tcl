#!/usr/bin/env tclsh
# Vt mix check

# read arguments
if {[llength $argv] < 1} {
    puts stderr "usage: check_vt_mix.tcl LAYOUT.def \[MAX_SLVT_PCT\]"
    exit 2
}
set def_file [lindex $argv 0]
set max_pct 35.0
if {[llength $argv] > 1} {
    set max_pct [lindex $argv 1]
}
if {![file readable $def_file]} {
    puts stderr "check_vt_mix: cannot read $def_file"
    exit 2
}

# count standard cells by threshold flavour
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set macros 0
set physical 0
set in_components 0
set seen_end 0
set fh [open $def_file r]
while {[gets $fh line] >= 0} {
    if {[regexp {^COMPONENTS\s+\d+} $line]} {
        set in_components 1
        continue
    }
    if {$in_components && [regexp {^END COMPONENTS} $line]} {
        set seen_end 1
        break
    }
    if {!$in_components} {
        continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {[string match fakeram* $master]} {
        incr macros
    } else {
        close $fh
        puts stderr "check_vt_mix: unknown master $master of $name"
        exit 2
    }
}
close $fh
if {!$seen_end} {
    puts stderr "check_vt_mix: no complete COMPONENTS section in $def_file"
    exit 2
}

# judge the SLVT share of logic instances
set total 0
dict for {flavour count} $counts {
    incr total $count
}
if {$total == 0} {
    puts stderr "check_vt_mix: no standard cells found"
    exit 2
}
set slvt [dict get $counts SL]
set pct [expr {100.0 * $slvt / $total}]
puts [format "vt_mix: LVT %d SLVT %d RVT %d SRAM %d, macros %d, tap and fill %d" \
    [dict get $counts L] $slvt [dict get $counts R] [dict get $counts SRAM] $macros $physical]
puts [format "vt_mix: SLVT %.2f%% of %d instances, limit %.1f%%" $pct $total $max_pct]
if {$pct > $max_pct} {
    puts "vt_mix: FAIL"
    exit 1
}
puts "vt_mix: PASS"
