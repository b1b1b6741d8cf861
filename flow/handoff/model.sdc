# The model carries the block's own timing: the clocks are propagated, so that the trees' latency is inside every
# arc, and no driving cell is set, whose delay on the clock port would enter every arc. The inner 5% on-chip variation
# is inside the setup and hold arcs (model_arcs.tcl). The clock-to-output arcs are left without derates, and integration
# derates them as its own cells.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]

# on-chip variation as signed off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en is left free, without case analysis, so that the model holds the functional arcs and the scan arcs
# (scan_in setup and hold, clk to scan_out) together; each mode's SDC sets it at integration.
