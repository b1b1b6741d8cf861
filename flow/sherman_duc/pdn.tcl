source $::env(SHERMAN_DUC_FLOW)/stage.tcl
read_db $build/3_pins.odb
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails, and M9 straps over the die with the block's pins
# M8 runs only over the tiles: over the rails it would cut the stacks of the other net
# cut pitches keep stacked V6 and V8 arrays at the deck's spacing
# A rail's stack to M9 is two cuts wide, not the strap's width: full-width stacks left M3 to M8 under every strap
# so crowded that detailed routing ended with shorts to them in the top logic.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# tiles: M8 straps across each tile, via stacks down to its M5 straps and up to M9
# Each rail's M8 straps repeat every 10.8 um from the tile's south end to its north end. The tile's 0.5% share of
# the drop holds only when its M5 straps are fed that often; fed every 21.6 um they dropped 0.58% on VDD and 0.92%
# on VSS.
# Sign-off draws each tile's current from its straps along the tile's centre line, so the M8 straps carry it across
# the tile to the M9 straps and stay 1.6 um wide; 0.6 um straps dropped 3.1%. Each stack down to M5 keeps four rows
# of cuts, because a stack as tall as the strap leaves an M6 pad over the deck's 0.64 um limit on M6's vertical
# width (M6.W.2). The first and last straps lie inside the ends of the tile's M5 straps, so that no stack is lost.
define_pdn_grid -name tiles -macro -cells duc_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing 3.76 -pitch 10.72 -offset 1.5 -snap_to_grid
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

pdngen

# bump positions on the M9 straps, at most 50 um apart for each rail, for sign-off's drop analysis
# A bump's 16 um pad lands on the strap along its length, so each bump feeds nine points 2 um apart.
set spacing [ord::microns_to_dbu 50]
set pad_steps [lmap step {-8 -6 -4 -2 0 2 4 6 8} {ord::microns_to_dbu $step}]
set die [$block getDieArea]
set sources [open $build/4_pdn_sources.toml w]
puts $sources {[power]}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set xs {}
  set y0 [$die yMax]
  set y1 [$die yMin]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set chosen [list [lindex $xs 0]]
  for {set index 1} {$index < [llength $xs]} {incr index} {
    set next [lindex $xs [expr {$index + 1}]]
    if {$next eq {} || $next - [lindex $chosen end] > $spacing} { lappend chosen [lindex $xs $index] }
  }
  set rows [expr {int(ceil(double($y1 - $y0) / $spacing))}]
  set points {}
  foreach x $chosen {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      foreach step $pad_steps {
        lappend points "\[\"M9\", [microns $x], [microns [expr {$y + $step}]]\]"
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  note "$net_name: [expr {[llength $points] / [llength $pad_steps]}] bumps of [llength $pad_steps] points on [llength $xs] M9 straps"
}
close $sources

write_db $build/4_pdn.odb
