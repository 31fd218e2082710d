# Clock insertion and port register skew

set kit $::env(FLOW_HOME)/platforms/asap7
set results $::env(LAYOUT_RESULTS)
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$results/6_final.spef"}]
set sdc $::env(SDC_FILE)
set failures 0

proc fail {text} {
    puts "clock_report: FAIL $text"
    incr ::failures
}

# Check the inputs
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        puts "clock_report: missing input $file"
        puts "clock_report: FAIL"
        exit 1
    }
}

# Read both corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                SEQ_${vt}_${process}_nldm_220123.lib] {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro {fakeram7_256x256 fakeram7_2048x39} {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}
puts "clock_report: reading $odb"
read_db $odb

# Read the extracted wires, else estimate them
if {[file exists $spef]} {
    puts "clock_report: reading $spef for both corners"
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted ($spef)"
} else {
    puts "clock_report: no SPEF at $spef, estimating the wires from placement"
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Read the constraints of the mode asked for, as after the tree
set mode [expr {[info exists ::env(CLOCK_REPORT_MODE)] && $::env(CLOCK_REPORT_MODE) ne "" ? $::env(CLOCK_REPORT_MODE) : "func"}]
if {$mode ni {func shift}} {
    puts "clock_report: unknown mode $mode"
    puts "clock_report: FAIL"
    exit 1
}
set ::env(IBC_MODE) $mode
set ::clock_tree_built 1
puts "clock_report: reading $sdc in mode $mode"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock arrival at a pin, midway between early and late
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.]+):(\[-\\d.]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Masters of the macros
# The SRAM views carry no macro flag, so the layout tells them apart.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Register and macro clock pins of a clock, without clock gates
proc clock_sinks {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::macro_masters} {
            lappend macros $pin
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

# Clock gate that drives a macro's clock pin alone, and how far it stands
# from the pin
proc macro_gate {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
            lassign [$iterm getAvgXY] - pin_x pin_y
            set box [$gate getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double([$block getDbUnitsPerMicron])}]
            dict set ::gate_distance [$gate getName] $distance
            return [get_cells [$gate getName]]
        }
    }
    return ""
}

# Registers at the far end of timed port paths
# The constraints time scan_in and scan_out in both modes, so the first and
# last flip-flop of each chain count too. Paths bounded only by a maximum
# delay, such as the resets, are left out.
proc port_registers {side ports} {
    set found [dict create]
    if {$side eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 100000 -unique_paths_to_endpoint]
    }
    foreach end $ends {
        if {[$end is_path_delay]} {
            continue
        }
        set pin [get_property $end [expr {$side eq "input" ? "endpoint" : "startpoint"}]]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}

# Minimum, mean and maximum of a list
proc statistics {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Leave clocks and resets out of the inputs
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && [get_full_name $port] ni {rst_n ring_rst_n}} {
        lappend data_inputs $port
    }
}
set data_outputs [all_outputs]

# Find the port registers
set input_cells [port_registers input $data_inputs]
set output_cells [port_registers output $data_outputs]
puts "clock_report: [dict size $input_cells] registers take input ports, [dict size $output_cells] drive output ports"

# Take the bound from the environment or the sign-off rule for ASAP7
set given_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : ""}]
set limit_note [expr {$given_limit eq "" ? "5% of the period or 30 ps, whichever is larger" : "$given_limit ps as given"}]
puts "clock_report: parasitics $parasitics, port register bound $limit_note"

# Report each clock at each corner
set corners [lmap scene [sta::scenes] {$scene name}]
foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$given_limit eq "" ? max(0.05 * $period, 30.0) : $given_limit}]

    # Split the registers of the clock
    lassign [clock_sinks $clock] pins macro_pins
    if {![llength $pins]} {
        fail "no registers on $clock"
        continue
    }
    set kinds [dict create]
    foreach pin $pins {
        set cell [get_full_name [$pin instance]]
        set kind {}
        if {[dict exists $input_cells $cell]} {
            lappend kind in
        }
        if {[dict exists $output_cells $cell]} {
            lappend kind out
        }
        dict set kinds $pin $kind
    }
    set port_count [llength [lsearch -all -not [dict values $kinds] {}]]
    puts [format "clock_report: %s, period %.0f ps, %d registers, %d on port paths, %d macros, bound %.1f ps" \
        $clock $period [llength $pins] $port_count [llength $macro_pins] $limit]
    if {!$port_count} {
        fail "no port registers found on $clock"
    }

    foreach corner $corners {
        # Time every register
        set times [dict create]
        foreach pin $pins {
            dict set times $pin [arrival $pin $clock $corner]
        }
        lassign [statistics [dict values $times]] least mean most
        puts [format "clock_report: %s %s, insertion delay min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
            $corner $clock $least $mean $most [expr {$most - $least}]]
        if {[llength $macro_pins]} {
            lassign [statistics [lmap pin $macro_pins {arrival $pin $clock $corner}]] macro_least macro_mean macro_most
            puts [format "clock_report: %s %s, macro clock pins min %.1f, mean %.1f, max %.1f ps" \
                $corner $clock $macro_least $macro_mean $macro_most]
        }

        # Time each macro behind a clock gate of its own, from the gate's clock pin
        foreach pin $macro_pins {
            set gate [macro_gate $pin]
            if {$gate eq ""} {
                continue
            }
            set gate_pin [get_pins [get_full_name $gate]/CLK]
            puts [format "clock_report: %s %s, %s behind gate %s, gate clock pin %.1f ps, macro clock pin %.1f ps, %.1f ps from the mean of all registers" \
                $corner $clock [get_full_name [$pin instance]] [get_full_name $gate] \
                [arrival $gate_pin $clock $corner] [arrival $pin $clock $corner] [expr {[arrival $pin $clock $corner] - $mean}]]
        }
        if {!$port_count} {
            continue
        }

        # Compare the port registers with the mean of all registers
        set port_times {}
        set worst 0.0
        set worst_pin ""
        dict for {pin kind} $kinds {
            if {$kind eq {}} {
                continue
            }
            set time [dict get $times $pin]
            lappend port_times $time
            if {abs($time - $mean) >= $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin $pin
            }
        }
        lassign [statistics $port_times] port_least port_mean port_most
        puts [format "clock_report: %s %s, port registers min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
            $corner $clock $port_least $port_mean $port_most [expr {$port_most - $port_least}]]
        puts [format "clock_report: %s %s, port register farthest from the mean of all: %s (%s), %.1f ps off" \
            $corner $clock [get_full_name $worst_pin] [join [dict get $kinds $worst_pin] /] $worst]
        if {$worst > $limit} {
            fail [format "%s %s: %s is %.1f ps from the mean, over %.1f ps" \
                $corner $clock [get_full_name $worst_pin] $worst $limit]
        }
    }
}

# Each macro's own clock gate must stand beside its clock pin
set gate_bound [expr {[info exists ::env(CLOCK_GATE_DISTANCE_UM)] && $::env(CLOCK_GATE_DISTANCE_UM) ne "" ? $::env(CLOCK_GATE_DISTANCE_UM) : ""}]
if {[info exists ::gate_distance]} {
    dict for {gate distance} $::gate_distance {
        puts [format "clock_report: gate %s stands %.1f um from its macro's clock pin" $gate $distance]
        if {$gate_bound ne "" && $distance > $gate_bound} {
            fail [format "gate %s stands %.1f um from its macro's clock pin, over %.1f um" $gate $distance $gate_bound]
        }
    }
} elseif {$gate_bound ne ""} {
    fail "no macro behind a clock gate of its own, though a gate distance bound is set"
}

if {$failures} {
    puts "clock_report: $failures failures"
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"
