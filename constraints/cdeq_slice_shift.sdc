# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_en and test_mode are held high while the chains shift, which turns
# every scan mux to SI, opens every clock gate and lets rst_n past the
# reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# hresetn acts only through D inputs, which no flop takes while the chains
# shift, and the tester holds it high; without this the test mode's
# configuration reset times hresetn's 1.25 ns budget into the clk domain
# against the crossings' 0.889 ns bound
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports out_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# input stream, west edge
set stream_inputs [get_ports {in_valid in_data[*] in_first in_len[*] in_switch}]
set_input_delay {*}$outside -max 355 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 355 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# output stream, east edge
set stream_outputs [get_ports {out_valid out_data[*] out_first out_last}]
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# ahb-lite, fabric reset and status, south edge
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] status_*}]
set_input_delay {*}$fabric -max 1250 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1250 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# main reset
# test_mode takes rst_n past the synchronizers to every register that it
# clears, so its bound counts from the port's edge, not from a register's
# clock arrival, which would spend 360 ps of the period on the tree
set_input_delay -clock clk 0 [get_ports rst_n]

# rst_n is asynchronous, so it is bounded to one main-clock period and has
# no hold or removal check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 889
set_false_path -hold -from [get_ports rst_n]

# scan data
# chains 0 to 6 shift on clk and chain 7 on hclk
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# crossings
# clk and hclk are asynchronous and meet only in synchronizers and the gray
# coded fifo, so each crossing is bounded to one main-clock period instead of
# a launch-to-capture check, and has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 889
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 889
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
