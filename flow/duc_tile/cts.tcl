source [file dirname [info script]]/stage.tcl

load_stage 5_place.odb
read_sdc_strict $tile_sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# clock tree
# One strong buffer throughout keeps the insertion short and the slew at the
# flops low; the tree starts at the centre pin, so its branches are short.
set clock_buffer BUFx12_ASAP7_75t_$primary_tag
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# port budgets from the tree's mean arrival
read_constraints
estimate_parasitics -placement
report_stage 6_cts_tree

# repair, setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_func_constrained
report_stage 6_cts
report_clock_skew -setup -digits 1 > $build/reports/6_cts_skew.rpt

write_db $build/6_cts.odb
