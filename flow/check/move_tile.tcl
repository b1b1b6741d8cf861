# usage: DB=top.odb OUTPUT=moved.odb openroad -no_init -exit flow/check/move_tile.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# the south tile of column 1, one M5 track and more to the east, its wires left as they were
set tile [$block findInst u_tile_9]
if {$tile eq "NULL"} {
  error "no tile u_tile_9"
}
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 3 * $pitch}] $y
puts "moved [$tile getName] by [ord::dbu_to_microns [expr {3 * $pitch}]] um"
write_db $::env(OUTPUT)
