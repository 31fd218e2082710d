# Placed layout check

set kit $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {text} {
    puts "check_placed: FAIL $text"
    incr ::failures
}

# Read the layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_2048x39} {
    read_lef $kit/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach name [list SIMPLE_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
            AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
    }
}
foreach macro {fakeram7_256x256 fakeram7_2048x39} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
puts "check_placed: [llength [$block getInsts]] instances in $::env(PLACED_DEF)"

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check_placed: [llength $macros] macros checked"

# Check the supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        fail "supply net [$net getName] has no grid"
    }
}
puts "check_placed: supply pins checked"

# Check the constraints
# An endpoint that only a set_max_delay from an asynchronous input times is
# listed as unconstrained, so each listed one is looked up again.
set mode $::env(IBC_MODE)
if {[catch {with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}} message]} {
    fail "constraints of mode $mode: $message"
} else {
    foreach line [split $sdc_messages \n] {
        if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
            fail "constraints of mode $mode: $line"
        }
    }
    with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    foreach line [split $setup_messages \n] {
        if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
            continue
        }
        with_output_to_variable paths {report_checks -to [get_pins $endpoint] -format end}
        if {![regexp {max_delay} $paths]} {
            incr unconstrained
            fail "unconstrained endpoint $endpoint in mode $mode"
        }
    }
    puts "check_placed: constraints of mode $mode read, $unconstrained endpoints unconstrained"
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: PASS"
