# usage: source after write_timing_model, with model set to the file that it wrote, early_model to the file to
# write, and the derates of the loaded SDC in force

# write_timing_model sets every derate aside while it builds its arcs, so its setup and hold values carry no on-chip
# variation. They are timed again here under the derates and written over the model's, each the worst over the
# registers that the input reaches: late data against the early capture clock for setup, and the reverse for hold.
set derated {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10000000 \
                       -endpoint_path_count 1] {
          if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]} continue
          if {[get_name [$end target_clk]] ne $clock_name} continue
          set data [$end data_arrival_time]
          set capture [$end target_clk_delay]
          set value [expr {1e12 * ($side eq "max" ? $data - $capture + [$end margin] : $capture - $data + [$end margin])}]
          set key [list [get_full_name $port] $clock_port $side $edge]
          if {![dict exists $derated $key] || $value > [dict get $derated $key]} {
            dict set derated $key $value
          }
        }
      }
    }
  }
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}

# the model's check values, replaced line by line
set channel [open $model]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set related ""
set side ""
set edge ""
set replaced {}
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set edge ""
    switch -glob -- $type {
      setup_rising { set side max }
      hold_rising { set side min }
      setup_* - hold_* - recovery_* - removal_* { error "$model: $pin has a $type arc, which is not timed again here" }
      default { set side "" }
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
    set key [list $pin $related $side $edge]
    if {![dict exists $derated $key]} {
      error "$model: the $side check of $pin against $related [set edge]ing was not timed again"
    }
    set line "$head[format %.5f [dict get $derated $key]]$tail"
    dict set replaced $key 1
    set edge ""
  }
  lappend output $line
}
foreach key [dict keys $derated] {
  if {![dict exists $replaced $key]} {
    error "$model holds no arc for [join $key { }], which timing found"
  }
}
set output_late $output
set channel [open $model w]
puts $channel [join $output \n]
close $channel
puts "[dict size $replaced] check values of $model timed again under the derates"

# The early model. write_timing_model keeps only the late clock-to-output delay, while early timing reads the
# libraries' low pin capacitances and comes out up to 14% faster. The early model holds the early delay of each
# output, the same check values, and is read for min analysis.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set shifts {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained -group_path_count 1 \
                     -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          error "[get_full_name $port] is reached from an input, which the early model does not handle"
        }
        dict set arrivals $side [list [get_full_name [lindex [get_property $clock sources] 0]] [$end data_arrival_time]]
      }
    }
    if {[dict size $arrivals] == 0} continue
    lassign [dict get $arrivals max] clock_port late
    lassign [dict get $arrivals min] early_port early
    if {$clock_port ne $early_port} {
      error "[get_full_name $port] is launched by $clock_port late and $early_port early"
    }
    dict set shifts [list [get_full_name $port] $clock_port $edge] [expr {1e12 * ($early - $late)}]
  }
}

set pin ""
set related ""
set type ""
set table ""
set shifted {}
set output {}
foreach line $output_late {
  if {[regexp {^library\s*\((\S+)\)\s*\{} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set table ""
    if {$type eq "combinational"} {
      error "$model: $pin has a combinational arc, which the early model does not handle"
    }
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set key [list $pin $related $table]
    if {![dict exists $shifts $key]} {
      error "$model: the clock-to-output arc of $pin ([set table]) was not timed early"
    }
    set shift [dict get $shifts $key]
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
    dict set shifted $key 1
    set table ""
  }
  lappend output $line
}
foreach key [dict keys $shifts] {
  if {![dict exists $shifted $key]} {
    error "$model holds no clock-to-output arc for [join $key { }], which timing found"
  }
}
set channel [open $early_model w]
puts $channel [join $output \n]
close $channel
puts "[dict size $shifted] clock-to-output arcs of $early_model moved to the early delay"
