# The views carry the tile's own timing: the clock is propagated, so that the
# tree's latency is inside every arc. The inner 5% on-chip variation is inside
# the setup and hold arcs (flow/handoff/model_arcs.tcl). The clock-to-output
# arcs are left without derates, and the top derates them as its own cells.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# on-chip variation as signed off
set_timing_derate -early 0.95
set_timing_derate -late 1.05
