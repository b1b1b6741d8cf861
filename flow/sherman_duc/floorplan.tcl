source $::env(SHERMAN_DUC_FLOW)/stage.tcl
read_db $build/1_synth.odb
set block [ord::get_db_block]
set tiles [find_tiles $block]

# the top's own cells
set own_cells 0
set own_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr own_cells
  set own_area [expr {$own_area + [$master getWidth] * [$master getHeight]}]
}
set own_area [expr {$own_area / double([$block getDbUnitsPerMicron]) ** 2}]
note "own cells $own_cells, area [format %.1f $own_area] um2"

# tile outline from its abstract
set tile_master [[dict get $tiles 0] getMaster]
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_w [$site getWidth]
set row_h [$site getHeight]

# track pitches, as the platform's make_tracks lays them
set reader [interp create]
$reader eval {
  set grids {}
  proc make_tracks {layer args} { dict set ::grids $layer $args }
}
$reader eval [list source $::env(SHERMAN_DUC_KIT)/openRoad/make_tracks.tcl]
set grids [$reader eval {set grids}]
interp delete $reader
set m5_pitch [ord::microns_to_dbu [dict get $grids M5 -x_pitch]]
set m4_pitch [ord::microns_to_dbu [dict get $grids M4 -y_pitch]]
set m4_offset [ord::microns_to_dbu [dict get $grids M4 -y_offset]]

# track offsets of the tile's own pins: vertical ones on M5 at the north and south edges and the centre,
# horizontal ones on M4 at the sides
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  switch [[$box getTechLayer] getName] {
    M5 { set tile_m5_offset [expr {(([$box xMin] + [$box xMax]) / 2) % $m5_pitch}] }
    M4 { set tile_m4_offset [expr {(([$box yMin] + [$box yMax]) / 2) % $m4_pitch}] }
  }
}
set m5_offset $tile_m5_offset

# plan
set channel [ord::microns_to_dbu 8]
set strip [ord::microns_to_dbu 10]
set halo [expr {4 * $row_h}]

# a tile's x on the site grid, with its vertical pins on the top's M5 tracks, which take the tile's offset;
# mirrored, a pin at x in the tile lands at width - x, so the origin moves by twice the track offset
proc column_x {minimum orientation} {
  global site_w m5_pitch m5_offset tile_w
  set x [expr {(($minimum + $site_w - 1) / $site_w) * $site_w}]
  while 1 {
    switch $orientation {
      R0 { set free [expr {$x % $m5_pitch}] }
      MY { set free [expr {($x + $tile_w - 2 * $m5_offset) % $m5_pitch}] }
      default { set free 0 }
    }
    if {$free == 0} { return $x }
    incr x $site_w
  }
}

# a row of tiles on the row grid, with its horizontal pins on the top's M4 tracks
proc row_y {minimum} {
  global row_h m4_pitch m4_offset tile_m4_offset
  set y [expr {(($minimum + $row_h - 1) / $row_h) * $row_h}]
  while {($y + $tile_m4_offset - $m4_offset) % $m4_pitch} { incr y $row_h }
  return $y
}

# nine columns: tiles 0-3 mirrored west, centre column, tiles 4-7 upright east; one channel beside the outer tiles
set orientations {MY MY MY MY centre R0 R0 R0 R0}
set column_xs [list [column_x $channel MY]]
for {set column 1} {$column < 9} {incr column} {
  set minimum [expr {[lindex $column_xs end] + $tile_w + $channel}]
  lappend column_xs [column_x $minimum [lindex $orientations $column]]
}
set die_w [expr {[lindex $column_xs end] + $tile_w + $channel}]
set die_w [expr {(($die_w + $site_w - 1) / $site_w) * $site_w}]

# two rows between the port strips, the row channel between them
set south_y [row_y $strip]
set north_y [row_y [expr {$south_y + $tile_h + $channel}]]
set die_h [expr {$north_y + $tile_h + $strip}]
set die_h [expr {(($die_h + $row_h - 1) / $row_h) * $row_h}]

# The core stays two rows inside the die at the sides, so that the outer rails are inside and get their vias, and
# four at the north and south edges, so that the outer rails' via stacks keep clear of the port pins there.
set margin [expr {2 * $row_h}]
set edge_margin [expr {4 * $row_h}]
set core [list $margin $edge_margin [expr {$die_w - $margin}] [expr {$die_h - $edge_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [lmap value $core {microns $value}]
source $::env(SHERMAN_DUC_KIT)/openRoad/make_tracks.tcl

# M5 tracks take the tile's offset, so that the top's pins and wires meet the tile pins on track
set m5 [[[ord::get_db] getTech] findLayer M5]
odb::dbTrackGrid_destroy [$block findTrackGrid $m5]
make_tracks M5 -x_offset [microns $m5_offset] -x_pitch [microns $m5_pitch] \
  -y_offset [dict get $grids M5 -y_offset] -y_pitch [dict get $grids M5 -y_pitch]
note "die [microns $die_w] x [microns $die_h] um, core [lmap value $core {microns $value}]"

# tiles
foreach {channel_number inst} $tiles {
  set column [expr {$channel_number % 8}]
  if {$column >= 4} { incr column }
  set x [lindex $column_xs $column]
  set y [expr {$channel_number < 8 ? $north_y : $south_y}]
  set orientation [lindex $orientations $column]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
}

# rows only where top cells go: port strips, row channel, top logic region
set centre_x [lindex $column_xs 4]
lassign $core core_x0 core_y0 core_x1 core_y1
set regions [list \
  [list $core_x0 $core_y0 $core_x1 [expr {$south_y - $halo}]] \
  [list $core_x0 [expr {$south_y + $tile_h + $halo}] $core_x1 [expr {$north_y - $halo}]] \
  [list $core_x0 [expr {$north_y + $tile_h + $halo}] $core_x1 $core_y1] \
  [list $centre_x [expr {$north_y - $halo}] [expr {$centre_x + $tile_w}] [expr {$north_y + $tile_h + $halo}]]]
set orientation_at {}
foreach row [$block getRows] {
  dict set orientation_at [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
set row_count 0
dict for {y orientation} $orientation_at {
  set spans {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$y >= $y0 && $y + $row_h <= $y1} { lappend spans [list $x0 $x1] }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span x0 x1
    set sites [expr {($x1 - $x0) / $site_w}]
    odb::dbRow_create $block ROW_$row_count $site $x0 $y $orientation HORIZONTAL $sites $site_w
    incr row_count
  }
}
note "$row_count rows"

# pll keep-out: no cells, no wires on M1 to M5
set keepout [list $centre_x $south_y [expr {$centre_x + $tile_w}] [expr {$south_y + $tile_h}]]
odb::dbBlockage_create $block {*}$keepout
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# no top cells in the narrow vertical channels beside the tiles, the top logic region and the keep-out
set edges [list 0]
foreach x $column_xs { lappend edges $x [expr {$x + $tile_w}] }
lappend edges $die_w
foreach {x0 x1} $edges {
  foreach y [list $south_y $north_y] {
    odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $tile_h}]
  }
}

# report
set text [open $reports/2_floorplan.txt w]
puts $text "tile [microns $tile_w] x [microns $tile_h] um"
puts $text "die 0 0 [microns $die_w] [microns $die_h] um, core [lmap value $core {microns $value}] um"
puts $text "rows: south [microns $south_y], north [microns $north_y]"
puts $text "columns: [lmap x $column_xs {microns $x}]"
set gaps {}
foreach {x0 x1} $edges { lappend gaps [microns [expr {$x1 - $x0}]] }
puts $text "vertical channels: $gaps"
puts $text "row channel [microns [expr {$north_y - $south_y - $tile_h}]] um"
puts $text "strips: south [microns $south_y], north [microns [expr {$die_h - $north_y - $tile_h}]] um"
puts $text "own cells $own_cells, area [format %.1f $own_area] um2"
close $text
note "vertical channels $gaps um"

write_db $build/2_floorplan.odb
