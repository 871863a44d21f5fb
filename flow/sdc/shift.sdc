set shift_period 40.0

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ahb clock
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.6 [get_clocks hclk]

# scan mode
# scan_mode stays at 1 for the whole test, and the reset synchronizers are
# bypassed so that the tester controls every reset pin
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {snap_ready cov_*}]
set_load 0.020 [get_ports {hreadyout hresp hrdata[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# sram outputs
# The SRAM views state 6.4e-14 pF for A_DOUT, a unit slip for 64 fF, which no
# cell meets. The outputs are held to 64 fF here instead.
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# core chains and the core ports
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {snap_valid snap_data[*] snap_chan[*] snap_frame cov_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {snap_ready cov_valid cov_i[*] cov_q[*] cov_chan[*] cov_index[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# hclk chain and the ahb ports
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# scan enable
# scan_en switches every flop and clock gate between shift and capture, so it
# is left free under the shift port budget. Its tree reaches the registers of
# both clocks and is timed from each.
set scan_enable [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 $scan_enable
set_input_delay {*}$outside -min 0.0 $scan_enable
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$outside -min 0.0 -add_delay $scan_enable

# asynchronous resets
# with the synchronizers bypassed each reset input reaches every flop of its
# domain directly, and the tester holds it steady through shift, so it is
# bounded to half the shift period instead of a port budget
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# the reset inputs have no clock at the boundary to hold against
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# domain crossings
# Chains 0 to 6 hold only core_clk flops and chain 7 only hclk flops, so no
# shift path crosses between the two clocks. The functional crossings are live
# in a capture cycle, and they are bounded to half the shift period as the
# reset inputs are. The functional bound of one core period stands in the
# functional mode.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# hold has no meaning between unrelated clocks, and the bounds above remain
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
