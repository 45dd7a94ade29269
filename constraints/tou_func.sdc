source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name stream_clk -period 16.0 [get_ports stream_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan is off in functional mode, so scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# the SRAM Liberty asks 0.04 ns at address and mask pins, which no cell meets; the flow's copy drops it
# and keeps that Liberty's 0.5 ns default, and the block is held to the cell libraries' own 1.5 ns
set_max_transition 1.5 [current_design]

# clk: upstream masters
set outside [at_mean_arrival clk]
set upstream_inputs [get_ports -filter "direction == input" {ctl* dma*}]
set upstream_outputs [get_ports -filter "direction == output" {ctl* dma*}]
set_input_delay {*}$outside -max 5.6 $upstream_inputs
set_input_delay {*}$outside -min 0.0 $upstream_inputs
set_output_delay {*}$outside -max 5.0 $upstream_outputs
set_output_delay {*}$outside -min 0.0 $upstream_outputs

# clk: downstream memory port
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$outside -max 6.8 $memory_inputs
set_input_delay {*}$outside -min 0.0 $memory_inputs
set_output_delay {*}$outside -max 6.8 $memory_outputs
set_output_delay {*}$outside -min 0.0 $memory_outputs

# clk: scan chains 0 to 5, which keep the shift budget's share of the period (40%)
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 5.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# stream_clk: stream bus and scan chain 6
set outside [at_mean_arrival stream_clk]
set_input_delay {*}$outside -max 8.0 [get_ports stream_in*]
set_input_delay {*}$outside -min 0.0 [get_ports stream_in*]
set_output_delay {*}$outside -max 8.0 [get_ports stream_out*]
set_output_delay {*}$outside -min 0.0 [get_ports stream_out*]
set_input_delay {*}$outside -max 6.4 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 6.4 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

# reg_clk: register port and scan chain 7
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$outside -max 20.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 20.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# reg_clk to clk: the request and acknowledge are levels through two-flop synchronizers, and address
# and data are held stable by the handshake, so each crossing is bounded by one core period without hold
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the same handshake seen from the register side
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets are asserted asynchronously and released through a synchronizer in their own domain
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
