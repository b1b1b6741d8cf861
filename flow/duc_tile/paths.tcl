source [file dirname [info script]]/stage.tcl

load_stage 6_final.odb
read_constraints
set_case_analysis 0 [get_ports scan_en]
annotate $build/6_final.spef

# worst path of each group in func: setup at the slow corner, hold at the fast one
group_path -name inputs -from [all_inputs] -to [all_registers -data_pins]
group_path -name registers -from [all_registers -clock_pins] -to [all_registers -data_pins]
group_path -name outputs -from [all_registers -clock_pins] -to [all_outputs]

set report $build/reports/9_final_groups.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
