# ===========================================================================
# nhe_slice.sdc : slice constraints, functional and scan shift modes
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
    error "nhe_slice.sdc: unknown mode '$mode'"
}
set shift [expr {$mode eq "shift"}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period [expr {$shift ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan enable is low in functional operation and high while shifting.
set_case_analysis $shift [get_ports scan_en]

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

# Error outputs drive the wire up to the band's collect register.
set_load 10 [get_ports err_*]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Derived from the engine's budgets, counted from the mean clock arrival.
# Requests and results: the top adds a port buffer and about 3 um of wire
# between its south pins and ours, allowed 50 ps:
#   req inputs   400 + 50 = 450
#   ready, res   500 + 50 = 550
# Broadcast inputs and reset come from the band's second bc register above
# the slice, and error outputs go to its collect register. The band keeps
# 300 ps on each side for clock-to-output or setup, its wire to our north
# pins and 30 ps of skew between its local tree and our insertion:
#   bc_*         300 (slice keeps 670 to its input registers)
#   err_*        300 (slice keeps 670 from its output registers)
# The reset copy stands in that stage too but drives only the stage's
# control and our pin, about 60 of clock-to-output and 30 of wire at SS,
# so it is allowed 150 with the 30 of skew. rst_n also gates req_ready,
# which leaves 1000 - 30 - 150 - 550 = 270 for that path across the slice:
#   rst_n        150 (slice keeps 820 to its registers)
# Scan ports take 40% of the period in every mode, and every port does so
# in shift.
set outside    [at_mean_arrival clk]
set request_in [get_ports {req_valid req_ptr[*] req_hash[*] req_tag[*]}]
set result_out [get_ports {req_ready res_valid res_adj[*] res_tag[*] res_status[*]}]
set band_in    [get_ports bc_*]
set reset_in   [get_ports rst_n]
set band_out   [get_ports err_*]
set scan_in    [get_ports {scan_en scan_in[*]}]
set scan_out   [get_ports scan_out[*]]
set scan_delay [expr {0.4 * $period}]

if {$shift} {
    set request_delay $scan_delay
    set result_delay  $scan_delay
    set band_delay    $scan_delay
    set reset_delay   $scan_delay
} else {
    set request_delay 450
    set result_delay  550
    set band_delay    300
    set reset_delay   150
}

# Lookup request and result, south edge
set_input_delay  {*}$outside -max $request_delay $request_in
set_input_delay  {*}$outside -min 0              $request_in
set_output_delay {*}$outside -max $result_delay  $result_out
set_output_delay {*}$outside -min 0              $result_out

# Broadcast bus, reset and error report, north edge
set_input_delay  {*}$outside -max $band_delay $band_in
set_input_delay  {*}$outside -min 0           $band_in
set_input_delay  {*}$outside -max $reset_delay $reset_in
set_input_delay  {*}$outside -min 0            $reset_in
set_output_delay {*}$outside -max $band_delay $band_out
set_output_delay {*}$outside -min 0           $band_out

# Scan, north edge
set_input_delay  {*}$outside -max $scan_delay $scan_in
set_input_delay  {*}$outside -min 0           $scan_in
set_output_delay {*}$outside -max $scan_delay $scan_out
set_output_delay {*}$outside -min 0           $scan_out
