source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan shift: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [get_ports {dac_data[*]}]
set_load 10 [get_ports slot_phase]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_load 10 [get_ports {scan_out[*]}]

set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# compute interface
set baseband [get_ports {bb_i[*] bb_q[*] bb_valid[*]}]
set_input_delay {*}$clk_outside -max 400 $baseband
set_input_delay {*}$clk_outside -min 0 $baseband
set_input_delay {*}$clk_outside -max 450 [get_ports sync]
set_input_delay {*}$clk_outside -min 0 [get_ports sync]
set_output_delay {*}$clk_outside -max 500 [get_ports {dac_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {dac_data[*]}]
set_output_delay {*}$clk_outside -max 400 [get_ports slot_phase]
set_output_delay {*}$clk_outside -min 0 [get_ports slot_phase]

# fabric interface
# hresetn is released synchronously to hclk (AMBA rule) and resets the address phase synchronously, so it is
# timed as a bus input; its paths into the clk domain fall under the crossing bounds below. That timing holds for
# the release only. The assertion is asynchronous and may leave the slave's address-phase and response flip-flops
# metastable, and they reach the fifo only through the slave's two commit stages, gated by the hresetn
# synchronizer, so the assertion needs no exception of its own.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 900 $fabric_inputs
set_input_delay {*}$hclk_outside -min 0 $fabric_inputs
set_output_delay {*}$hclk_outside -max 900 $fabric_outputs
set_output_delay {*}$hclk_outside -min 0 $fabric_outputs

# test interface
set clk_scan_in [get_ports {scan_in[*]} -filter {name != scan_in[33]}]
set clk_scan_out [get_ports {scan_out[*]} -filter {name != scan_out[33]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_input_delay {*}$hclk_outside -max 4000 [get_ports {scan_in[33]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_output_delay {*}$hclk_outside -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[33]}]

# compute reset
# rst_n is asserted asynchronously and passes synchronizers in both domains. It gets a clock only so that its
# paths are timed; the bound of one clk period replaces that check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input can meet no hold or removal check
set_false_path -hold -from [get_ports rst_n]

# crossings
# hclk and clk are asynchronous and meet only at synchronizers and the gray-coded fifo. Each direction is bounded
# to one clk period, so that pointer bits arrive within a cycle of each other and fifo data settles before its
# pointer is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# read pointer, compute state and clear handshake into the hclk domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between unrelated clocks, in either direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between unrelated clocks, in either direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hresetn reaches the clk side only as the fifo clear request, a level through a synchronizer: bound it by its
# bus budget and one clk period, in place of the pointer bound that would leave it 100 ps
set_max_delay 1900 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
