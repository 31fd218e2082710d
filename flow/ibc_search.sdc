# ibc_search constraints

# Pick the mode
# Sign-off names the mode in SIGNOFF_MODE, the flow in IBC_MODE.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set ibc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(IBC_MODE)] && $::env(IBC_MODE) ne ""} {
    set ibc_mode $::env(IBC_MODE)
} else {
    set ibc_mode func
}
if {$ibc_mode ni {func shift}} {
    error "ibc_search.sdc: unknown mode $ibc_mode"
}
set ibc_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
puts "ibc_search.sdc: mode $ibc_mode, clock tree built $ibc_tree"

# Find ports
# Every name must match, so that a renamed port stops the run.
proc ibc_ports {names} {
    set found {}
    foreach name $names {
        set ports [get_ports -quiet $name]
        if {![llength $ports]} {
            error "ibc_search.sdc: no port matches $name"
        }
        lappend found {*}$ports
    }
    return $found
}

# Find registers by flat name
# Synthesis keeps the units as modules and parts their levels with '/',
# while the flat netlists of layout and sign-off join them with '.'.
proc ibc_cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
        set found [get_cells -quiet [string map {. /} $pattern]]
    }
    if {![llength $found]} {
        error "ibc_search.sdc: no register matches $pattern"
    }
    return $found
}

# Clocks
# A level names its functional core period in ps in IBC_CORE_PERIOD_PS:
# 1000 by default, 833 for the 1.2 GHz grade. Scan shift runs at 100 MHz
# in every level.
if {[info exists ::env(IBC_CORE_PERIOD_PS)] && $::env(IBC_CORE_PERIOD_PS) ne ""} {
    set ibc_func_period $::env(IBC_CORE_PERIOD_PS)
} else {
    set ibc_func_period 1000
}
if {![string is double -strict $ibc_func_period] || $ibc_func_period <= 0} {
    error "ibc_search.sdc: IBC_CORE_PERIOD_PS is not a period in ps: $ibc_func_period"
}
if {$ibc_mode eq "func"} {
    set ibc_core_period $ibc_func_period
} else {
    set ibc_core_period 10000
}
puts "ibc_search.sdc: clk period $ibc_core_period ps"
set ibc_ring_period 10000
create_clock -name clk -period $ibc_core_period [ibc_ports clk]
create_clock -name ring_clk -period $ibc_ring_period [ibc_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan enable
# Held by case analysis: 0 times the functional paths, 1 the shift paths.
set_case_analysis [expr {$ibc_mode eq "shift" ? 1 : 0}] [ibc_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set ibc_core_side [at_mean_arrival clk]
set ibc_ring_side [at_mean_arrival ring_clk]

set ibc_core_inputs [ibc_ports {rec_valid rec_data* rec_first src_valid src_data* src_first
    pv_valid pv_data* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set ibc_core_outputs [ibc_ports {res_valid res_data* rec_ready src_ready pv_ready scan_out[0]
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ibc_ring_inputs [ibc_ports {ring_in ring_shift ring_load scan_in[7]}]
set ibc_ring_outputs [ibc_ports {ring_out scan_out[7]}]

if {$ibc_mode eq "func"} {
    set ibc_core_in 400
    set ibc_core_out 450
} else {
    set ibc_core_in 5000
    set ibc_core_out 5000
}

# West streams, result link and clk scan chains
set_input_delay {*}$ibc_core_side -max $ibc_core_in $ibc_core_inputs
set_input_delay {*}$ibc_core_side -min 0 $ibc_core_inputs
set_output_delay {*}$ibc_core_side -max $ibc_core_out $ibc_core_outputs
set_output_delay {*}$ibc_core_side -min 0 $ibc_core_outputs

# Configuration ring and ring_clk scan chain
set_input_delay {*}$ibc_ring_side -max 5000 $ibc_ring_inputs
set_input_delay {*}$ibc_ring_side -min 0 $ibc_ring_inputs
set_output_delay {*}$ibc_ring_side -max 5000 $ibc_ring_outputs
set_output_delay {*}$ibc_ring_side -min 0 $ibc_ring_outputs

# Asynchronous resets
# Each reset enters a two-stage synchronizer on its own clock, and ring_rst_n
# also one on clk. The bound is one period of the reset's own clock, and hold is
# not checked because the synchronizers take the input at any time.
set_max_delay -ignore_clock_latency $ibc_core_period -from [ibc_ports rst_n]
set_false_path -hold -from [ibc_ports rst_n]
set_max_delay -ignore_clock_latency $ibc_ring_period -from [ibc_ports ring_rst_n]
set_false_path -hold -from [ibc_ports ring_rst_n]

# Crossings between clk and ring_clk
# The two clocks are asynchronous. Each crossing is bounded by one functional core
# period, which also holds the skew between the Gray bits of the taken tag well
# under a ring_clk period, and hold is not checked across them.
set ibc_crossing $ibc_func_period

# Shadow into pending
# The shadow holds still from the load that raises the request until the
# acknowledge. The pending registers load only while the synchronized request
# is high and after the core has seen ring_rst_n high, by when a ring reset has
# cleared the request.
set ibc_from [ibc_cells u_ring.shadow_q*]
set ibc_to [ibc_cells u_ring.pending_*]
set_max_delay -ignore_clock_latency $ibc_crossing -from $ibc_from -to $ibc_to
set_false_path -hold -from $ibc_from -to $ibc_to

# Request into its first stage
set ibc_from [ibc_cells u_ring.req_q*]
set ibc_to [ibc_cells u_ring.u_req_sync.sync_stage1_q*]
set_max_delay -ignore_clock_latency $ibc_crossing -from $ibc_from -to $ibc_to
set_false_path -hold -from $ibc_from -to $ibc_to

# Acknowledge into its first stage
set ibc_from [ibc_cells u_ring.ack_q*]
set ibc_to [ibc_cells u_ring.u_ack_sync.sync_stage1_q*]
set_max_delay -ignore_clock_latency $ibc_crossing -from $ibc_from -to $ibc_to
set_false_path -hold -from $ibc_from -to $ibc_to

# Taken tag Gray bits into their first stages
set ibc_from [ibc_cells u_ring.taken_gray_q*]
set ibc_to [ibc_cells u_ring.u_taken_sync.sync_stage1_q*]
set_max_delay -ignore_clock_latency $ibc_crossing -from $ibc_from -to $ibc_to
set_false_path -hold -from $ibc_from -to $ibc_to
