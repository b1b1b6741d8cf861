source $::env(SHERMAN_DUC_FLOW)/stage.tcl
read_corners
read_db $build/6_3_route.odb
set block [ord::get_db_block]
set_wires
# fill every free site of the rows; fillers carry only the rails, so the routing stays clean
# The placer matches each gap's threshold flavour, so every flavour gets its own fillers.
set fillers {}
foreach vt $::env(SHERMAN_DUC_VT) {
  set flavour [regsub {VT$} $vt {}]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# the database and its DEF, before extraction, which drops the router's patches; the DEF for the stream leaves
# out the keep-out's obstructions, which are no layout
write_db $build/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

# timing on extracted parasitics, one corner at a time for each
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SHERMAN_DUC_KIT)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set_propagated_clock [all_clocks]
read_constraints_after_tree
report_stage 6_final [clock_lines]
report_clock_skew -digits 1 > $reports/6_final_skew.txt
utl::redirectFileBegin $reports/6_final_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
