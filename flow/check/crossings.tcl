# usage: DB=top.odb [EXCEPTIONS=list.txt] openroad -no_init -exit flow/check/crossings.tcl
set passed 0
set failed 0

proc item {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_layer {iterm} {
  return [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
}

# the corners of every shape of a routed wire, patches included
proc wire_points {wire} {
  set points {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend points [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
  return $points
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  item database 0 "[expr {[info exists ::env(DB)] ? "$::env(DB) does not exist" : "DB is not set"}]"
  finish
}
set db_file $::env(DB)
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne "sherman_duc"} {
  item database 0 "$db_file holds [$block getName], not sherman_duc"
  finish
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "duc_tile" && [regexp {^u_tile_([0-9]+)$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  }
}
set missing {}
for {set channel 0} {$channel < 16} {incr channel} {
  if {![dict exists $tiles $channel]} { lappend missing u_tile_$channel }
}
item tiles [expr {![llength $missing] && [dict size $tiles] == 16}] \
  "[dict size $tiles] instances of duc_tile[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing]} finish

# wires are checked wherever there are any, and a final database must have them
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
set routed_file [string match 6_final* [file tail $db_file]]

# hops: each sending pin with its receiving tile and the receiving bus
set hops {}
for {set column 0} {$column < 8} {incr column} {
  set north [dict get $tiles $column]
  set south [dict get $tiles [expr {$column + 8}]]
  foreach iterm [$north getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^ft_out\[} $name]} {
      lappend hops [list ft $iterm $south {^bb_(i|q|valid)(\[[0-9]+\])?$}]
    } elseif {[regexp {^dac_data(\[[0-9]+\])$} $name -> bit]} {
      lappend hops [list dac $iterm $south "^ft_in\\$bit$"]
    } elseif {[regexp {^scan_out(\[[0-9]+\])$} $name -> bit]} {
      lappend hops [list scan $iterm $south "^scan_in\\$bit$"]
    }
  }
}
foreach {from to} {3 2 2 1 1 0 4 5 5 6 6 7 11 10 10 9 9 8 12 13 13 14 14 15} {
  foreach iterm [[dict get $tiles $from] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^cfg_out_(.*)$} $name -> field]} {
      lappend hops [list chain $iterm [dict get $tiles $to] "^cfg_in_[string map {[ \\[ ] \\]} $field]$"]
    }
  }
}

set exceptions {}
set hop_nets {}
set counted {ft 0 dac 0 scan 0 chain 0}
set offsets {ft 0 dac 0 scan 0 chain 0}
foreach hop $hops {
  lassign $hop kind sender receiver pattern
  dict incr counted $kind
  set from "[[$sender getInst] getName]/[[$sender getMTerm] getName]"
  set net [$sender getNet]
  if {$net eq "NULL"} {
    lappend exceptions "$kind $from: not connected"
    continue
  }
  dict set hop_nets [$net getName] 1

  # the net joins the two tile pins and nothing else
  set loads {}
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $sender} continue
    if {[$iterm getInst] eq $receiver && [regexp $pattern [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
      lappend loads $iterm
    } else {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend others "port [$bterm getName]" }
  if {[llength $loads] != 1 || [llength $others]} {
    lappend exceptions "$kind $from: net [$net getName] reaches [llength $loads] expected pins on [$receiver getName], and [expr {[llength $others] ? [join [lrange $others 0 3] {, }] : "nothing else"}]"
    continue
  }
  set receiver_pin [lindex $loads 0]
  set to "[$receiver getName]/[[$receiver_pin getMTerm] getName]"

  # aligned within one track, on the facing edges
  set sender_box [$sender getBBox]
  set receiver_box [$receiver_pin getBBox]
  set layer [pin_layer $sender]
  set pitch [$layer getPitch]
  lassign [centre $sender_box] x0 y0
  lassign [centre $receiver_box] x1 y1
  set sender_tile [[$sender getInst] getBBox]
  set receiver_tile [$receiver getBBox]
  if {$kind eq "chain"} {
    set offset [expr {abs($y1 - $y0)}]
    if {[$sender_tile xMax] <= [$receiver_tile xMin]} {
      set facing [expr {[$sender_box xMax] == [$sender_tile xMax] && [$receiver_box xMin] == [$receiver_tile xMin]}]
      set channel [list [$sender_tile xMax] [expr {max([$sender_tile yMin], [$receiver_tile yMin])}] \
        [$receiver_tile xMin] [expr {min([$sender_tile yMax], [$receiver_tile yMax])}]]
    } else {
      set facing [expr {[$sender_box xMin] == [$sender_tile xMin] && [$receiver_box xMax] == [$receiver_tile xMax]}]
      set channel [list [$receiver_tile xMax] [expr {max([$sender_tile yMin], [$receiver_tile yMin])}] \
        [$sender_tile xMin] [expr {min([$sender_tile yMax], [$receiver_tile yMax])}]]
    }
  } else {
    set offset [expr {abs($x1 - $x0)}]
    set facing [expr {[$sender_box yMin] == [$sender_tile yMin] && [$receiver_box yMax] == [$receiver_tile yMax]}]
    set channel [list [expr {max([$sender_tile xMin], [$receiver_tile xMin])}] [$receiver_tile yMax] \
      [expr {min([$sender_tile xMax], [$receiver_tile xMax])}] [$sender_tile yMin]]
  }
  dict set offsets $kind [expr {max([dict get $offsets $kind], $offset)}]
  lassign $channel cx0 cy0 cx1 cy1
  if {$cx0 >= $cx1 || $cy0 >= $cy1} {
    lappend exceptions "$kind $from -> $to: the tiles face no channel"
    continue
  }
  if {!$facing} {
    lappend exceptions "$kind $from -> $to: a pin is off the edge that faces the channel"
    continue
  }
  if {$offset > $pitch} {
    lappend exceptions "$kind $from -> $to: pins [format %.3f [ord::dbu_to_microns $offset]] um apart, one [$layer getName] track is [format %.3f [ord::dbu_to_microns $pitch]] um"
    continue
  }

  # wires inside the channel, which here includes the two pin shapes and a tolerance of one track
  if {!$wired} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend exceptions "$kind $from -> $to: not routed"
    continue
  }
  set low_x [expr {min($cx0, [$sender_box xMin], [$receiver_box xMin]) - $pitch}]
  set low_y [expr {min($cy0, [$sender_box yMin], [$receiver_box yMin]) - $pitch}]
  set high_x [expr {max($cx1, [$sender_box xMax], [$receiver_box xMax]) + $pitch}]
  set high_y [expr {max($cy1, [$sender_box yMax], [$receiver_box yMax]) + $pitch}]
  set outside 0
  foreach {x y} [wire_points $wire] {
    if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} { incr outside }
  }
  if {$outside || [llength [$net getSWires]]} {
    lappend exceptions "$kind $from -> $to: $outside wire points outside the channel[expr {[llength [$net getSWires]] ? ", special wiring" : ""}]"
  }
}

set by_kind {}
foreach exception $exceptions { dict lappend by_kind [lindex $exception 0] $exception }
foreach kind {ft dac scan chain} {
  set found [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
  set total [dict get $counted $kind]
  set worst "worst pin offset [format %.3f [ord::dbu_to_microns [dict get $offsets $kind]]] um"
  item "$kind hops" [expr {$total > 0 && ![llength $found]}] \
    "$total hops, [llength $found] exceptions, $worst[expr {[llength $found] ? "; [join [lrange $found 0 2] {; }]" : ""}]"
}
set expected [expr {8 * (33 + 28 + 4) + 12 * 43}]
item "hop count" [expr {[llength $hops] == $expected}] "[llength $hops] tile-to-tile hops found, $expected planned"
if {$wired} {
  item routing 1 "wires of every hop checked against its channel"
} elseif {$routed_file} {
  item routing 0 "$db_file has no routed signal net"
} else {
  puts "note: $db_file is not routed; wires not checked"
}
item exceptions [expr {![llength $exceptions]}] "[llength $exceptions] tile-to-tile nets that do not cross straight"
if {[info exists ::env(EXCEPTIONS)]} {
  set channel [open $::env(EXCEPTIONS) w]
  puts $channel [join $exceptions \n]
  close $channel
}

# the other tile pins: on nets with top cells or ports, between tiles unplanned, or open
set to_top {}
set open_outputs {}
set unplanned {}
set floating {}
dict for {channel inst} $tiles {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
    regsub {^cfg_(in|out)_.*$} $bus {cfg_\1} bus
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" } else { dict incr open_outputs $bus }
      continue
    }
    if {[dict exists $hop_nets [$net getName]]} continue
    set top_cells 0
    set drivers 0
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} { incr top_cells }
      if {[$other isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
      incr top_cells
      if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {[$iterm isInputSignal] && !$drivers} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      dict incr open_outputs $bus
    } elseif {!$top_cells} {
      lappend unplanned "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    } else {
      dict incr to_top $bus
    }
  }
}
item "unplanned tile-to-tile nets" [expr {![llength $unplanned]}] \
  "[llength $unplanned] tile pins joined to another tile outside the planned hops[expr {[llength $unplanned] ? ": [join [lrange $unplanned 0 2] {; }]" : ""}]"
item "tile inputs driven" [expr {![llength $floating]}] \
  "[llength $floating] tile inputs without a driver[expr {[llength $floating] ? ": [join [lrange $floating 0 4] {, }]" : ""}]"
set listing [join [lmap {bus count} $to_top { string cat "$bus $count" }] {, }]
item "tile pins on top nets" [expr {[dict size $to_top] > 0}] "$listing"
set listing [join [lmap {bus count} $open_outputs { string cat "$bus $count" }] {, }]
puts "note: open tile outputs: [expr {$listing eq {} ? "none" : $listing}]"
finish
