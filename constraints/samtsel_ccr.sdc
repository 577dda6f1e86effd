# ------------------------------------------------------------------
# samtsel_ccr.sdc    Timing constraints of samtsel_ccr
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "samtsel_ccr.sdc: unknown mode $mode"
}

# The values below are in ps and fF, the units of the cell libraries. The
# macro libraries use ns and pF, so they must never be the first read.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "samtsel_ccr.sdc: the session's time unit is not ps"
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# A trial of a faster grade sets CORE_PERIOD_PS. The reset and crossing
# bounds follow the functional period in both modes.
set core_func_period 1176
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_func_period $::env(CORE_PERIOD_PS)
}
set core_period   [dict get [list func $core_func_period shift 10000] $mode]
set fabric_period [dict get {func 2500 shift 10000} $mode]

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------

# Both test inputs are static within a mode. The flow times func for setup and
# sources this file again with SIGNOFF_MODE=shift to repair the shift paths'
# hold, since scan_en switches only at the 10 ns test clock.
if {$mode eq "func"} {
    # Functional mode: scan shift, gate test enables and reset bypasses are off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Shift mode: chains shift, every clock gate is open and resets bypass their synchronizers
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# In shift mode every port has 2.5 ns
if {$mode eq "shift"} {
    set budget [dict create bus 2500 event 2500 rate 2500 ahb 2500 test 2500]
} else {
    set budget [dict create bus 530  event 470  rate 590  ahb 1000 test 590]
}

proc port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0       [get_ports $outputs]
    }
}

# Core clock interfaces
port_budget $core_outside [dict get $budget bus]   {bus_in_data[*] bus_in_side[*]} {bus_out_data[*] bus_out_side[*]}
port_budget $core_outside [dict get $budget event] {evt_valid evt_data[*]} {evt_ready}
port_budget $core_outside [dict get $budget event] {mbr_valid mbr_data[*]} {mbr_ready}
port_budget $core_outside [dict get $budget rate]  {rate_ready} {rate_valid rate_lane_valid[*] rate_qp[*] rate_value[*]}

# Fabric clock interface
port_budget $fabric_outside [dict get $budget ahb] {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
    ahb_hsize[*] ahb_hwdata[*] ahb_hready} {ahb_hreadyout ahb_hrdata[*] ahb_hresp}

# Scan chains 0 to 7 run on the core clock and chain 8 on the fabric clock
port_budget $core_outside [dict get $budget test] {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
port_budget $fabric_outside [dict get $budget test] {scan_in[8]} {scan_out[8]}

# Test inputs reach registers of both clocks
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside   -max [dict get $budget test] $test_ports
set_input_delay {*}$core_outside   -min 0                        $test_ports
set_input_delay {*}$fabric_outside -max [dict get $budget test] $test_ports -add_delay
set_input_delay {*}$fabric_outside -min 0                        $test_ports -add_delay

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n fabric_rst_n}]

# A reset is asserted asynchronously and released through its two-flop
# synchronizer, so its paths to registers keep only a bound of one core period.
# In shift mode test_mode routes it around the synchronizer, and the bound then
# also covers its paths to the logic and into the other domain. Paths on to the
# outputs stay untimed, because their budgets exceed the bound.
set_max_delay $core_func_period -ignore_clock_latency -from $reset_ports -to [all_registers]

# No hold or removal check on a reset that the synchronizers release
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ------------------------------------------------------------------

# The handshakes hold their data stable from two receiving cycles before the
# request until the acknowledge, and every other crossing enters a two-flop
# synchronizer. A bound of one core period each way is therefore enough.

# Core to fabric: response words and status levels
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core: parameter and request words
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# No hold check from core to fabric, the clocks being asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# No hold check from fabric to core, the clocks being asynchronous
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
