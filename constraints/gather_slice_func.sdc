# gather_slice, functional mode

# The SRAM views are in ns, so the command units are fixed here whatever library is read first.
set_cmd_units -time ps -capacitance fF

if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# Clock
set clk_period 1111.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation. The flow sets FLOW_SCAN_EN_FREE and leaves it free,
# so that the scan paths get their hold repair at the functional clock as well.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets
# Every slice port is registered on both sides of the boundary, so each side gets half the period.
set outside [at_mean_arrival clk]
set half_period [expr {$clk_period / 2.0}]
set scan_budget [expr {0.3 * $clk_period}]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Fill beats
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -max $half_period $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Offset lane
set offset_requests [get_ports {off_req_valid off_req_index[*] off_req_vindex[*]}]
set_input_delay {*}$outside -max $half_period $offset_requests
set_input_delay {*}$outside -min 0 $offset_requests
set offset_responses [get_ports {off_rsp_valid off_rsp_data[*] off_rsp_vbit}]
set_output_delay {*}$outside -max $half_period $offset_responses
set_output_delay {*}$outside -min 0 $offset_responses

# Value lane
set value_requests [get_ports {val_req_valid[*] val_req_index[*] val_req_vindex[*] val_req_tag[*] val_req_lane[*]}]
set_input_delay {*}$outside -max $half_period $value_requests
set_input_delay {*}$outside -min 0 $value_requests
set value_responses [get_ports {val_credit val_rsp_valid val_rsp_data[*] val_rsp_vbit val_rsp_tag[*] val_rsp_lane[*]}]
set_output_delay {*}$outside -max $half_period $value_responses
set_output_delay {*}$outside -min 0 $value_responses

# Scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
