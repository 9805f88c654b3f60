# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file have only a typical view, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# MODE
# Scan shift is off in functional mode, which also leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WORK ITEMS
set_input_delay {*}$outside -max 380 [get_ports {wi_valid wi_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wi_valid wi_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports wi_ready]
set_output_delay {*}$outside -min 0 [get_ports wi_ready]

# AXI READ MASTER
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_rready}]
set_input_delay {*}$outside -max 470 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 420 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# TRIANGLE OUTPUT
set_input_delay {*}$outside -max 400 [get_ports tri_ready]
set_input_delay {*}$outside -min 0 [get_ports tri_ready]
set_output_delay {*}$outside -max 520 [get_ports {tri_valid tri_data[*] tri_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tri_valid tri_data[*] tri_tag[*]}]

# SCAN PORTS
# Scan data moves only in shift mode, where the shift constraints budget it. Here scan_en is held at 0, scan_in
# reaches only the flops' SI pins and scan_out carries the last flop of its chain; they keep the least budget of the
# west and east ports, 380 ps, so that each keeps a setup and a hold check. Chain 7 is the pclk chain, with the APB
# budget below.
set_input_delay {*}$outside -max 380 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 380 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and preset_n are asynchronous and enter only the reset synchronisers. Their wires are bounded to one main
# clock period, and hold has no meaning for an asynchronous edge. The zero input delays only start those paths,
# since OpenSTA times no path from an input without one.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# APB HANDSHAKE
# Each APB access crosses as a toggle through a two-flop synchroniser, and its address and data are held until the
# toggle comes back. The crossing is bounded to one main clock period and needs no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
