# CORE CLOCK
set period 1041.7
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN ENABLE
# The place and route stages set FLOW_FREE_SCAN_EN so that shift paths are timed and get hold repair too.
if {![info exists ::env(FLOW_FREE_SCAN_EN)]} {
    # Functional mode keeps the scan muxes and the clock gates' test enables off.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n fb_* ic_* l2_req_ready l2_rsp_* scan_en scan_in}]
set_load 5 [get_ports {clk rst_n fb_* ic_* scan_*}]
set_load 10 [get_ports l2_*]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# fetch stream and I-cache events, west edge
set west_inputs [get_ports {fb_valid fb_addr_0 fb_addr_1 ic_valid ic_kind ic_line_0 ic_line_1}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports fb_ready]
set_output_delay {*}$outside -min 0 [get_ports fb_ready]

# L2 request and response, east edge
set east_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data}]
set east_outputs [get_ports {l2_req_valid l2_req_line l2_req_tag}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# reset and scan ports, south and west edges
set test_inputs [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# RESET
# rst_n is asynchronous and reaches only the first stage of the two-flop synchronizer u_reset_sync.
# Its input delay counts from the mean clock arrival, about 0.45 ns after the tree is built, while the
# bound ignores latency, so the bound is two periods: the half-period budget and the latency leave about
# one period for the input buffer and wire. It has no hold relation to keep.
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
