source /opt/signoff/sdc.tcl

# clocks, all at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name stream_clk -period 50.0 [get_ports stream_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift: scan flops take SCD, clock gates are open and reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# clk: upstream masters, downstream memory port and scan chains 0 to 5
set outside [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {ctl* dma* mem_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports -filter "direction == output" {ctl* dma* mem_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 20.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 20.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# stream_clk: stream bus and scan chain 6
set outside [at_mean_arrival stream_clk]
set stream_inputs [get_ports {stream_in* scan_in[6]}]
set stream_outputs [get_ports {stream_out* scan_out[6]}]
set_input_delay {*}$outside -max 20.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 20.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# reg_clk: register port and scan chain 7
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$outside -max 20.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 20.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# reg_clk to clk: the functional crossings stay asynchronous at the shift rate, since no chain
# crosses a domain, and keep their bound of one core period without hold
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the same handshake seen from the register side
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets are asynchronous and reach the flops directly while the synchronizers are bypassed
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
