source $::env(SHERMAN_DUC_FLOW)/stage.tcl
read_db $build/4_pdn.odb
set block [ord::get_db_block]
set tiles [find_tiles $block]

# feed points of each tile's M5 straps: the centre of every stack that the top's grid lands on them
# Points are given in the tile's own coordinates, so a mirrored tile is unfolded about its width. Every tile must
# be fed at the same points, or the tile's own drop analysis holds for none of them.
set points {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict for {channel inst} $tiles {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "tile [$inst getName] has orientation $orient"
    }
    set local {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M5"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        if {$orient eq "MY"} {
          set x [expr {[$box xMax] - $x}]
        } else {
          set x [expr {$x - [$box xMin]}]
        }
        lappend local [list $x [expr {$y - [$box yMin]}]]
      }
    }
    set local [lsort -unique $local]
    if {[llength $local] == 0} {
      error "$net_name: no stack lands on tile [$inst getName]"
    }
    if {![dict exists $points $net_name]} {
      dict set points $net_name $local
      set first [$inst getName]
    } elseif {$local ne [dict get $points $net_name]} {
      error "$net_name: tile [$inst getName] ($orient) is fed at other points than $first"
    }
  }
  note "$net_name: [llength [dict get $points $net_name]] stacks on each of [dict size $tiles] tiles, the same in all"
}

set sources [open $build/4_pdn_tile_sources.toml w]
puts $sources {[power]}
foreach net_name {VDD VSS} {
  set entries {}
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 [dict get $points $net_name]]] {
    lassign $point x y
    lappend entries "\[\"M5\", [microns $x], [microns $y]\]"
  }
  puts $sources "sources.$net_name = \[[join $entries {, }]\]"
}
close $sources
