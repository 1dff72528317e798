# gather_engine, functional mode

# The SRAM views are in ns, so the command units are fixed here whatever library is read first.
set_cmd_units -time ps -capacitance fF

if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# Clocks
# ctl_clk is divided from clk outside the engine and its rising edges fall on every second rising edge
# of clk. Both start at 0, so they are timed as one synchronous pair with no exception between them.
set clk_period 1111.0
set ctl_clk_period 2222.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_clk_period [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# Scan enable is held low in functional operation. The flow sets FLOW_SCAN_EN_FREE and leaves it free,
# so that the scan paths get their hold repair at the functional clocks as well.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Flow only: scan_en switches only at the shift clock, and the shift constraints time that switch
    # at 10 ns. At the functional period its 10,000 loads failed setup by 220 ps, and the repair then
    # buffered the enable tree past the slew limit, so only its hold check is kept here.
    set_false_path -setup -from [get_ports scan_en]
}

# Environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The level queues and the reorder buffer have a typical view only, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets, counted from the mean clock arrival at the registers
set outside_clk [at_mean_arrival clk]
set outside_ctl_clk [at_mean_arrival ctl_clk]

# Selection input
set select_inputs [get_ports {sel_tvalid sel_tdata[*] sel_tkeep[*] sel_tlast sel_tuser}]
set_input_delay {*}$outside_clk -max 400 $select_inputs
set_input_delay {*}$outside_clk -min 0 $select_inputs
set_output_delay {*}$outside_clk -max 550 [get_ports sel_tready]
set_output_delay {*}$outside_clk -min 0 [get_ports sel_tready]

# Chunk fill
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_data[*] fill_last}]
set_input_delay {*}$outside_clk -max 390 $fill_inputs
set_input_delay {*}$outside_clk -min 0 $fill_inputs
set_output_delay {*}$outside_clk -max 550 [get_ports fill_ready]
set_output_delay {*}$outside_clk -min 0 [get_ports fill_ready]

# Offsets stream
set offset_outputs [get_ports {off_tvalid off_tdata[*] off_tkeep[*] off_tuser[*] off_tdest[*] off_tlast}]
set_output_delay {*}$outside_clk -max 550 $offset_outputs
set_output_delay {*}$outside_clk -min 0 $offset_outputs
set_input_delay {*}$outside_clk -max 400 [get_ports off_tready]
set_input_delay {*}$outside_clk -min 0 [get_ports off_tready]

# Values stream
set value_outputs [get_ports {val_tvalid val_tdata[*] val_tkeep[*] val_tuser[*] val_tlast}]
set_output_delay {*}$outside_clk -max 550 $value_outputs
set_output_delay {*}$outside_clk -min 0 $value_outputs
set_input_delay {*}$outside_clk -max 400 [get_ports val_tready]
set_input_delay {*}$outside_clk -min 0 [get_ports val_tready]

# AXI4-Lite slave
set control_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
    axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$outside_ctl_clk -max 1100 $control_inputs
set_input_delay {*}$outside_ctl_clk -min 0 $control_inputs
set_output_delay {*}$outside_ctl_clk -max 1100 $control_outputs
set_output_delay {*}$outside_ctl_clk -min 0 $control_outputs

# Resets
# rst_n and ctl_rst_n are asynchronous and enter only the reset synchronizers. They get no input delay,
# and the pin-to-synchronizer path is bounded to one clk period instead, with no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# Scan
# Chain 0 holds the ctl_clk flops, and chains 1 to 8 the clk flops.
set clk_chains {1 2 3 4 5 6 7 8}
set clk_scan_inputs [get_ports [concat scan_en [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside_clk -max [expr {0.3 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$outside_clk -min 0 $clk_scan_inputs
set_output_delay {*}$outside_clk -max [expr {0.3 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$outside_clk -min 0 $clk_scan_outputs
set_input_delay {*}$outside_ctl_clk -max [expr {0.3 * $ctl_clk_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$outside_ctl_clk -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside_ctl_clk -max [expr {0.3 * $ctl_clk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$outside_ctl_clk -min 0 [get_ports {scan_out[0]}]
