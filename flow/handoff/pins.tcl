# usage: DB=X.odb FUNC=X_func.sdc SHIFT=X_shift.sdc OUTPUT=X_pins.csv openroad -no_init -exit flow/handoff/pins.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# each mode's constraints, read back from its hand-off SDC
proc record {mode command args} {
  lappend ::commands($mode) [list $command {*}$args]
}

foreach mode {func shift} {
  set ::commands($mode) {}
  set reader [interp create -safe]
  foreach kind {ports pins clocks lib_cells} {
    $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
  }
  $reader alias unknown record $mode
  $reader invokehidden source $::env([string toupper $mode])
  interp delete $reader
  if {![llength $::commands($mode)]} {
    error "$::env([string toupper $mode]) holds no constraints"
  }
}

proc ports_of {word} {
  if {[lindex $word 0] ne "ports"} {
    return {}
  }
  return [lindex $word 1]
}

# clocks, port delays, constants and asynchronous inputs of each mode
array set clock_of {}
array set delays {}
array set constant {}
array set asynchronous {}
foreach mode {func shift} {
  foreach command $::commands($mode) {
    set arguments [lrange $command 1 end]
    switch -- [lindex $command 0] {
      create_clock {
        set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
        foreach port [ports_of [lindex $arguments end]] {
          set clock_of($port) $name
        }
      }
      set_input_delay - set_output_delay {
        set kind [expr {[lindex $command 0] eq "set_input_delay" ? "input" : "output"}]
        set value [lindex $arguments 0]
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}] 1]
        set from [expr {"-reference_pin" in $arguments ? "mean register clock" : "clock port"}]
        set sides {min max}
        if {"-min" in $arguments} {
          set sides min
        } elseif {"-max" in $arguments} {
          set sides max
        }
        foreach port [ports_of [lindex $arguments end]] {
          foreach side $sides {
            lappend delays($port,$mode,$side) $value
          }
          dict set delays($port) $kind $clock $from
        }
      }
      set_case_analysis {
        foreach port [ports_of [lindex $arguments end]] {
          set constant($port,$mode) [lindex $arguments 0]
        }
      }
      set_false_path {
        set at [lsearch -exact $arguments -from]
        if {"-hold" in $arguments && $at >= 0} {
          foreach port [ports_of [lindex $arguments $at+1]] {
            set asynchronous($port) 1
          }
        }
      }
    }
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc picoseconds {values side} {
  if {![llength $values]} {
    return ""
  }
  set value [tcl::mathfunc::$side {*}$values]
  return [expr {$value == round($value) ? int(round($value)) : $value}]
}

# the pin map
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set x0 {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 eq ""} {
    error "pin $name has no shape"
  }
  set edges {}
  if {$x0 == [$die xMin]} { lappend edges west }
  if {$x1 == [$die xMax]} { lappend edges east }
  if {$y0 == [$die yMin]} { lappend edges south }
  if {$y1 == [$die yMax]} { lappend edges north }
  set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "inside"}]

  set kind ""
  set clocks {}
  set from ""
  if {[info exists delays($name)]} {
    dict for {kind by_clock} $delays($name) {
      dict for {clock from} $by_clock {
        lappend clocks $clock
      }
    }
    set clocks [lsort -unique $clocks]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set domain supply
  } elseif {[info exists clock_of($name)]} {
    set domain "clock $clock_of($name)"
  } elseif {[info exists asynchronous($name)]} {
    set domain "asynchronous reset"
  } elseif {[info exists constant($name,func)] && [info exists constant($name,shift)]} {
    set domain "scan shift enable: $constant($name,func) in func and $constant($name,shift) in shift"
  } elseif {[string match scan_* $name]} {
    set domain "scan shift [join $clocks { }]"
  } elseif {[llength $clocks]} {
    set domain [join $clocks { }]
  } else {
    set domain unconstrained
  }

  set budgets {}
  foreach mode {func shift} {
    foreach side {min max} {
      set values {}
      if {[info exists delays($name,$mode,$side)]} {
        set values $delays($name,$mode,$side)
      }
      lappend budgets [picoseconds $values $side]
    }
  }
  # a supply pin gets a row for each of its straps
  if {$domain eq "supply"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rows [list $name [string tolower [$bterm getIoType]] $domain [[$box getTechLayer] getName] \
          [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
          inside $kind $from {*}$budgets]
      }
    }
    continue
  }
  lappend rows [list $name [string tolower [$bterm getIoType]] $domain [join [lsort -unique $layers] { }] \
    [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] $edge $kind $from {*}$budgets]
}

set channel [open $::env(OUTPUT) w]
puts $channel "# generated by make handoff (flow/handoff/pins.tcl) from the database and the hand-off SDCs; do not edit"
puts $channel [join {name direction domain layer x_um y_um edge delay counted_from
  func_min_ps func_max_ps shift_min_ps shift_max_ps} ,]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row ,]
}
close $channel
