# ibc_search synthesis

lassign $argv top out_dir sdc_file
set sources [lrange $argv 3 end]
set started [clock seconds]
puts "synth: $top from [llength $sources] sources into $out_dir"
set_thread_count 4

# Read the slow corner, LVT first
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {LVT SLVT} {
    lappend liberty \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_2048x39.lib
foreach file $liberty {
    read_liberty $file
}

# Record the libraries for the equivalence job
set list [open $out_dir/liberty.txt w]
puts $list "# Liberty read by tools/synth.tcl, in order"
puts $list [join $liberty \n]
close $list

# Bar cells
# The reasons are in the don't-use table of tools/README.rst.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    HB*_ASAP7_75t_*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# Bar the cells that a kit update withdraws (SYNTH_DONT_USE_FILE, one name a line)
if {[info exists ::env(SYNTH_DONT_USE_FILE)] && $::env(SYNTH_DONT_USE_FILE) ne ""} {
    set withdrawn {}
    set stream [open $::env(SYNTH_DONT_USE_FILE)]
    while {[gets $stream line] >= 0} {
        if {$line ne "" && ![string match #* $line]} {
            lappend withdrawn $line
        }
    }
    close $stream
    if {![llength $withdrawn]} {
        error "synth: no cell named in $::env(SYNTH_DONT_USE_FILE)"
    }
    set_dont_use $withdrawn
    puts "synth: [llength $withdrawn] cells barred from $::env(SYNTH_DONT_USE_FILE)"
}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units as modules for the counts
# Logic still moves across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# Take top parameters for trial builds (SYNTH_PARAMETERS="LANES=3")
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
        puts "synth: parameter $setting"
    }
}
# Take the design file's defines (SYNTH_DEFINES="IBC_REVISION_B=1")
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach setting $::env(SYNTH_DEFINES) {
        lappend defines -define $setting
        puts "synth: define $setting"
    }
}
read_rtl -top $top {*}$parameters {*}$defines {*}$sources
link_design

# Hold the instantiated clock gates
# An always-enabled gate would otherwise be replaced by a wire.
set registers [all_registers -cells]
set gates {}
foreach cell [get_cells -hierarchical -quiet *] {
    if {$cell ni $registers && [string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates held"

if {$sdc_file ne "-"} {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# Build
file delete -force $out_dir/stages
# SYNTH_OPTIONS adds options of the build, such as the effort of a level
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
    set options $::env(SYNTH_OPTIONS)
    puts "synth: options $options"
}
synthesize -stages $out_dir/stages {*}$options
write_netlist -flat -paths $out_dir/$top.v

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_checks -path_count 5 -format end > $out_dir/endpoints.txt
set worst [worst_slack -max]
if {$worst > 1e29} {
    puts "synth: no path is timed"
} else {
    puts [format "synth: worst slack %.1f ps at the slow corner, worst five endpoints:" $worst]
}
puts [string trimright [read [set ends [open $out_dir/endpoints.txt]]]]
close $ends

# Count cells by unit
# A flat name carries the path of its unit before the first dot, or before
# the second one for a unit inside a generate loop.
set keys {cells flops macros slvt}
set units {}
foreach key $keys {
    set count(total,$key) 0
}
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?([^\s(]+)\s*\($} $line -> cell name]} {
        continue
    }
    set levels [split $name .]
    if {[llength $levels] == 1} {
        set unit "(top)"
    } elseif {[string match g_* [lindex $levels 0]] && [llength $levels] > 2} {
        set unit [join [lrange $levels 0 1] .]
    } else {
        set unit [lindex $levels 0]
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach key $keys {
            set count($unit,$key) 0
        }
    }
    set found [list cells 1 macros [string match fakeram* $cell] \
        flops [regexp {^(DFF|SDF)} $cell] slvt [string match *_ASAP7_75t_SL $cell]]
    foreach {key add} $found {
        incr count($unit,$key) $add
        incr count(total,$key) $add
    }
}
close $netlist

set report [open $out_dir/unit_cells.txt w]
puts $report "# Cells per unit of $top.v, written by tools/synth.tcl"
puts $report [format "%-24s %8s %8s %7s %8s" unit {*}$keys]
foreach unit [concat [lsort $units] total] {
    puts $report [format "%-24s %8d %8d %7d %8d" $unit {*}[lmap key $keys {set count($unit,$key)}]]
}
close $report

set logic [expr {$count(total,cells) - $count(total,macros)}]
set share [expr {$logic ? 100.0 * $count(total,slvt) / $logic : 0.0}]
puts [string trimright [read [set counted [open $out_dir/unit_cells.txt]]]]
close $counted
puts [format "synth: SLVT %.1f%% of %d cells (plan: 35%% at most)" $share $logic]
puts "synth: done in [expr {[clock seconds] - $started}] s, netlist $out_dir/$top.v"
