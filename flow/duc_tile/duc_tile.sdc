source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan_en selects the mode: 0 in func, so the scan flops capture D and the
# clock gates follow their enables, and 1 in shift, so every flop shifts
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# port environment: a neighbour's port buffer drives each input, and each
# output sees about 10 um of wire and a buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets for a hop between neighbouring tiles, the same in both modes
# Outputs must arrive by 390 ps after the mean clock (max 580), which covers
# a scan flop and a buffered wire over the full 110 um height of the tile.
# Inputs arrive by 470 ps (max): the neighbour's 390 ps plus 80 ps for the
# 8 um channel, 5% OCV on both tile trees (28 ps), skew between taps and the
# spread of the port registers. The receiving tile keeps 500 ps for its
# wire, hold padding and setup. The top's own budgets fit too: 70 ps for
# its baseband port buffers after 400 ps, 80 ps for its DAC buffers before
# 500 ps.
set output_max 580
set input_max 470

# Inputs may change 100 ps before the mean clock (min -100), so every input
# path is padded by 100 ps beyond hold in the receiving tile, while outputs
# need only hold past the edge (min 0). Each hop then keeps over 100 ps of
# hold margin at every corner.
set output_min 0
set input_min -100

set outside [at_mean_arrival clk]

# baseband and feedthrough
set_input_delay {*}$outside -max $input_max [get_ports {bb_i* bb_q* bb_valid ft_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {bb_i* bb_q* bb_valid ft_in*}]
set_output_delay {*}$outside -max $output_max [get_ports ft_out*]
set_output_delay {*}$outside -min $output_min [get_ports ft_out*]

# dac
set_output_delay {*}$outside -max $output_max [get_ports dac_data*]
set_output_delay {*}$outside -min $output_min [get_ports dac_data*]

# configuration chain
set_input_delay {*}$outside -max $input_max [get_ports cfg_in_*]
set_input_delay {*}$outside -min $input_min [get_ports cfg_in_*]
set_output_delay {*}$outside -max $output_max [get_ports cfg_out_*]
set_output_delay {*}$outside -min $output_min [get_ports cfg_out_*]

# scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
