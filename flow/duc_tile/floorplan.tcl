source [file dirname [info script]]/../common/asap7.tcl

set build $::env(TILE_BUILD)
read_verilog $::env(TILE_NETLIST)
link_design duc_tile
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# The flow's scan insertion fails on ASAP7, so each DFFHQN is replaced by the
# SDFH of the same drive and flavour, which has the same QN output. SE joins
# scan_en and SI waits on a tie cell until the chains are stitched after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$primary_tag] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
}
puts "scan flops: [llength $flops] swapped"

# outline
# The width is a multiple of 0.432 um (M5 pitch and site width) and the height
# an even number of rows. Two rows at the north and south edges stay empty so
# that the M5 straps stop short of the pins there, and one site at the west
# and east edges so that the rails end inside the tile and give no pins.
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
set row 0.27
set site 0.054
set edge_rows 2
if {abs(round($width / 0.432) * 0.432 - $width) > 1e-6} {
  error "tile width $width is not a multiple of 0.432 um"
}
if {abs(round($height / (2 * $row)) * 2 * $row - $height) > 1e-6} {
  error "tile height $height is not an even number of rows"
}
set inset [expr {$edge_rows * $row}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $site $inset [expr {$width - $site}] [expr {$height - $inset}]]

# tracks
# M5 carries the north, south and clock pins. Its tracks are moved half a
# pitch from the platform's, to x = 0.024 + 0.048 n, so that a mirrored tile
# puts every pin back on a track.
source $platform/openRoad/make_tracks.tcl
set m5 [[$db getTech] findLayer M5]
odb::dbTrackGrid_destroy [$block findTrackGrid $m5]
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# size
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
set flop_count 0
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match SDFH* [$master getName]]} { incr flop_count }
  if {[string match ICG* [$master getName]]} { incr gate_count }
}
set core_area [expr {($width - 2 * $site) * ($height - 2 * $inset)}]
set utilization [expr {$cell_area / $core_area}]
set target 0.58
set needed_height [expr {ceil($cell_area / $target / ($width - 2 * $site) / (2 * $row)) * 2 * $row + 2 * $inset}]

file mkdir $build/reports
set report [open $build/reports/2_floorplan.rpt w]
puts $report "cells            [llength [$block getInsts]]"
puts $report "scan flops       $flop_count"
puts $report "clock gates      $gate_count"
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "outline          %.3f x %.3f um" $width $height]
puts $report [format "core area        %.1f um2" $core_area]
puts $report [format "utilization      %.1f %%" [expr {100 * $utilization}]]
puts $report [format "height at %.0f%%    %.3f um at this width" [expr {100 * $target}] $needed_height]
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

write_db $build/2_floorplan.odb
