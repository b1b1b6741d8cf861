source $::env(SHERMAN_DUC_FLOW)/stage.tcl
read_corners
read_db $build/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_constraints
set_wires
set tiles [find_tiles $block]
set flavour [regsub {VT$} [lindex $::env(SHERMAN_DUC_VT) 0] {}]

# plan: nine columns, west to east, with the top logic and the keep-out in column 4; the trunk runs along the
# middle of the row channel
set columns {}
dict for {channel inst} $tiles {
  set column [expr {$channel % 8 + ($channel % 8 >= 4)}]
  set box [$inst getBBox]
  dict set columns $column [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set column_tiles $column [expr {$channel < 8 ? "north" : "south"}] $inst
}
dict set columns 4 [expr {([[[dict get $tiles 3] getBBox] xMax] + [[[dict get $tiles 4] getBBox] xMin]) / 2}]
set trunk_y [expr {([[[dict get $tiles 8] getBBox] yMax] + [[[dict get $tiles 0] getBBox] yMin]) / 2}]
proc column_x {args} {
  global columns
  set sum 0
  foreach column $args { incr sum [dict get $columns $column] }
  return [expr {$sum / [llength $args]}]
}

# a clock buffer NAME_buffer centred on x and y, by default on the trunk, driving a new net NAME; a net and a
# cell of one name would break the netlist for other tools
proc clock_buffer {name cell x input {y {}}} {
  global block db trunk_y
  if {$y eq {}} { set y $trunk_y }
  set master [$db findMaster ${cell}_ASAP7_75t_$::flavour]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# the sinks leave the port net for the tree
set port [$block findBTerm clk]
set port_net [$port getNet]
set registers {}
foreach iterm [$port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
  $iterm disconnect
}

# A buffer beside the pin in the south strip takes the port's weak driver off the long rise to the row channel.
set pin_box [$port getBBox]
set strip_y [expr {([[$block getCoreArea] yMin] + [[[dict get $tiles 8] getBBox] yMin]) / 2}]
set rise [clock_buffer clk_port BUFx16f [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $port_net $strip_y]

# balanced binary tree from the root over the centre column to one tap a tile column
set root [clock_buffer clk_root BUFx16f [column_x 4] $rise]
set halves [list [clock_buffer clk_half_west BUFx16f [column_x 0 1 2 3] $root] \
  [clock_buffer clk_half_east BUFx16f [column_x 5 6 7 8] $root]]
set pairs {}
foreach {first second} {0 1 2 3 5 6 7 8} {
  set half [lindex $halves [expr {$first > 4}]]
  dict set pairs $first [clock_buffer clk_pair_$first BUFx12f [column_x $first $second] $half]
  dict set pairs $second [dict get $pairs $first]
}

# each tap drives the centre pins of its column's north and south tile over equal wires
set trunk_nets [list $rise $root {*}$halves {*}[lsort -unique [dict values $pairs]]]
foreach column {0 1 2 3 5 6 7 8} {
  set tap [clock_buffer clk_tap_$column BUFx12f [column_x $column] [dict get $pairs $column]]
  foreach side {north south} {
    [[dict get $column_tiles $column $side] findITerm clk] connect $tap
  }
  lappend trunk_nets $tap
}

# the top's registers hang on the centre tap, beside the root
set top [clock_buffer clk_tap_4 BUFx12f [column_x 4] $root]
foreach iterm $registers {
  $iterm connect $top
}
note "trunk of [expr {[llength $trunk_nets] + 1}] buffers; [llength $registers] registers on the centre tap"
global_connect

# The trunk runs on M6 and M7 (the clock's layers above M5) at double spacing, and no repair touches it.
# The width stays at the minimum: M6 and M7 allow no width between 0.032 and 0.16 um, and wires of 0.064 um left
# "Rect Only" markers at every tap net's vias, which detailed routing could not clear.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# trees for the top's own registers of both clocks
set clock_buffer BUFx12_ASAP7_75t_$flavour
# The trunk is left as drawn: no repair of the clock nets, and no dummy loads, which would be cells without a function.
clock_tree_synthesis -clk_nets [list clk_tap_4 hclk] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -dont_use_dummy_load

# the tree builder moves the centre tap towards its registers: it goes back beside the root
set centre_tap [$block findInst clk_tap_4_buffer]
$centre_tap setLocation [expr {[column_x 4] - [[$centre_tap getMaster] getWidth] / 2}] \
  [expr {$trunk_y - [[$centre_tap getMaster] getHeight] / 2}]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# centre subtree delayed to the tiles' registers, on placement estimates
set balance [balance_centre {estimate_parasitics -placement}]
detailed_placement
estimate_parasitics -placement
report_stage 6_1_cts_tree [concat [list $balance] [clock_lines]]

# repair, with the port budgets counted from the tree's mean arrival
read_constraints_after_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_1_cts [concat [list $balance] [clock_lines]]
report_clock_skew -digits 1 > $reports/6_1_cts_skew.txt

write_db $build/6_1_cts.odb
