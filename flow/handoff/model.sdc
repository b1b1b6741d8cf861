# The model carries the block's own timing alone: integration applies drivers, loads, uncertainty and derates to it
# as to its own cells. A driving cell here would put its delay on the clock port into every arc.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]

# scan_en is left free, without case analysis, so that the model holds the functional arcs and the scan arcs
# (scan_in setup and hold, clk to scan_out) together; each mode's SDC sets it at integration.
