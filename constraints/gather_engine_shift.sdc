# gather_engine, scan shift mode

# The SRAM views are in ns, so the command units are fixed here whatever library is read first.
set_cmd_units -time ps -capacitance fF

if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# Clocks
# Both clocks shift at 100 MHz from the same edge, so they stay one synchronous pair.
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ctl_clk -period $shift_period [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# Scan enable is left free, so that its switch into every SE pin and clock gate, the slices' included,
# is timed at the shift period like any other input.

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

# Port budgets
# Every synchronous port is held to 30% of the shift period on the clock of its interface.
set outside_clk [at_mean_arrival clk]
set outside_ctl_clk [at_mean_arrival ctl_clk]
set port_budget [expr {0.3 * $shift_period}]

# Streams and fill port
set clk_inputs [get_ports {sel_tvalid sel_tdata[*] sel_tkeep[*] sel_tlast sel_tuser
    fill_valid fill_addr[*] fill_data[*] fill_last off_tready val_tready}]
set clk_outputs [get_ports {sel_tready fill_ready off_tvalid off_tdata[*] off_tkeep[*] off_tuser[*]
    off_tdest[*] off_tlast val_tvalid val_tdata[*] val_tkeep[*] val_tuser[*] val_tlast}]
set_input_delay {*}$outside_clk -max $port_budget $clk_inputs
set_input_delay {*}$outside_clk -min 0 $clk_inputs
set_output_delay {*}$outside_clk -max $port_budget $clk_outputs
set_output_delay {*}$outside_clk -min 0 $clk_outputs

# AXI4-Lite slave
set control_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
    axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$outside_ctl_clk -max $port_budget $control_inputs
set_input_delay {*}$outside_ctl_clk -min 0 $control_inputs
set_output_delay {*}$outside_ctl_clk -max $port_budget $control_outputs
set_output_delay {*}$outside_ctl_clk -min 0 $control_outputs

# Resets
# rst_n and ctl_rst_n are asynchronous and enter only the reset synchronizers. They get no input delay,
# and the pin-to-synchronizer path is bounded to one functional clk period instead, with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# Scan
# Chain 0 holds the ctl_clk flops, and chains 1 to 8 the clk flops.
set clk_chains {1 2 3 4 5 6 7 8}
set clk_scan_inputs [get_ports [concat scan_en [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside_clk -max $port_budget $clk_scan_inputs
set_input_delay {*}$outside_clk -min 0 $clk_scan_inputs
set_output_delay {*}$outside_clk -max $port_budget $clk_scan_outputs
set_output_delay {*}$outside_clk -min 0 $clk_scan_outputs
set_input_delay {*}$outside_ctl_clk -max $port_budget [get_ports {scan_in[0]}]
set_input_delay {*}$outside_ctl_clk -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside_ctl_clk -max $port_budget [get_ports {scan_out[0]}]
set_output_delay {*}$outside_ctl_clk -min 0 [get_ports {scan_out[0]}]
