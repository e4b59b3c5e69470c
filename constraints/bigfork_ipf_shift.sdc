# SCAN CLOCK
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# SCAN ENABLE
# Shift mode holds every scan mux on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

set inputs [get_ports {rst_n fb_valid fb_addr_0 fb_addr_1 ic_valid ic_kind ic_line_0 ic_line_1 l2_req_ready l2_rsp_valid l2_rsp_data scan_en scan_in}]
set outputs [get_ports {fb_ready l2_req_valid l2_req_line l2_req_tag scan_out}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n is asynchronous and reaches only the first stage of the two-flop synchronizer u_reset_sync.
# Its input delay counts from the mean clock arrival, about 0.45 ns after the tree is built, while the
# bound ignores latency, so the bound is two periods: the half-period budget and the latency leave about
# one period for the input buffer and wire. It has no hold relation to keep.
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
