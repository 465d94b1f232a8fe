# ===========================================================================
# nhe_top.sdc : engine constraints, functional and scan shift modes
# ===========================================================================

# Times in ps, loads in fF (ASAP7 Liberty units).

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "nhe_top.sdc: unknown mode '$mode'"
}
set shift [expr {$mode eq "shift"}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period     [expr {$shift ? 10000 : 1000}]
set register_period [expr {$shift ? 10000 : 5000}]
create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk reg_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan enable is low in functional operation and high while shifting.
set_case_analysis $shift [get_ports scan_en]

# Test mode bypasses the reset synchronizers, and is held with scan enable.
set_case_analysis $shift [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set core_scan        [expr {0.4 * $core_period}]
set register_scan    [expr {0.4 * $register_period}]

if {$shift} {
    set request_delay  $core_scan
    set result_delay   $core_scan
    set live_delay     $core_scan
    set register_delay $register_scan
} else {
    set request_delay  400
    set result_delay   500
    set live_delay     450
    set register_delay 2000
}

# Lookup requests and results, south edge below each slice
set request_in [get_ports {req?_valid req?_ptr[*] req?_hash[*] req?_tag[*]}]
set result_out [get_ports {req?_ready res?_valid res?_adj[*] res?_tag[*] res?_status[*]}]
set_input_delay  {*}$core_outside -max $request_delay $request_in
set_input_delay  {*}$core_outside -min 0              $request_in
set_output_delay {*}$core_outside -max $result_delay  $result_out
set_output_delay {*}$core_outside -min 0              $result_out

# Liveness events, north edge
set live_in [get_ports live_*]
set_input_delay {*}$core_outside -max $live_delay $live_in
set_input_delay {*}$core_outside -min 0           $live_in

# Register port, north edge, on reg_clk
set register_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_outside -max $register_delay $register_in
set_input_delay  {*}$register_outside -min 0               $register_in
set_output_delay {*}$register_outside -max $register_delay $register_out
set_output_delay {*}$register_outside -min 0               $register_out

# Scan, north edge: bits 7:0 on clk, bit 8 on reg_clk
set core_scan_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside     -max $core_scan     $core_scan_in
set_input_delay  {*}$core_outside     -min 0              $core_scan_in
set_output_delay {*}$core_outside     -max $core_scan     $core_scan_out
set_output_delay {*}$core_outside     -min 0              $core_scan_out
# Functional mode: scan_out[7:0] carry no data while scan_en is low and are
# sampled only in shift mode, where they are timed at 10 ns. The chain's last
# lockup latch drives them from the falling edge, about 350 ps past the 1 ns
# period, so the functional mode leaves them out.
if {!$shift} {
    set_false_path -to $core_scan_out
}
# Functional mode: each slice's scan inputs feed only the SI pins of its scan
# flops, which take SI only while scan_en is high. The band's lockup latches
# launch them on the falling edge, so the functional mode leaves them out too.
# The scan flush simulation shows that no register takes a scan input while
# scan_en is low.
if {!$shift} {
    set_false_path -through [get_pins u_slice*/scan_in*]
}
set_input_delay  {*}$register_outside -max $register_scan [get_ports scan_in[8]]
set_input_delay  {*}$register_outside -min 0              [get_ports scan_in[8]]
set_output_delay {*}$register_outside -max $register_scan [get_ports scan_out[8]]
set_output_delay {*}$register_outside -min 0              [get_ports scan_out[8]]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Both resets are asynchronous to their clocks and enter through two-flop
# synchronizers, so their paths are bounded to one core period.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets

# The synchronizers resolve any arrival, so the resets have no hold check.
set_false_path -hold -from $resets

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Every signal between them passes a
# two-flop synchronizer or is held stable by the four-phase handshake while
# it is sampled, so each direction is bounded to one core period and has its
# hold check cut.

# Core to register port: acknowledge, read data, core reset status
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Register port to core: request, address, write data, register reset
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold is meaningless across asynchronous clocks (core to register port)
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Hold is meaningless across asynchronous clocks (register port to core)
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
