set_units -time ps -capacitance fF

# clocks
# clk_axi is clk divided by two outside the block, with coinciding rising
# edges, so both start at time zero and every crossing is timed
create_clock -name clk -period 941.176 [get_ports clk]
create_clock -name clk_axi -period 1882.352 [get_ports clk_axi]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is idle in functional mode, so its controls are held low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_axi]

# edge stream
set_input_delay {*}$core_clock -max 376 [get_ports {edge_in_data[*] edge_in_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {edge_in_data[*] edge_in_valid}]
set_output_delay {*}$core_clock -max 376 [get_ports edge_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports edge_in_ready]

# shot stream
set_output_delay {*}$core_clock -max 423 [get_ports {shot_out_data[*] shot_out_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {shot_out_data[*] shot_out_valid}]
set_input_delay {*}$core_clock -max 423 [get_ports shot_out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports shot_out_ready]

# register bus and interrupt
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$register_clock -max 941 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 941 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# resets and test pins
set_input_delay {*}$core_clock -max 376 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$register_clock -max 376 [get_ports axi_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports axi_rst_n]
set_output_delay {*}$core_clock -max 376 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
