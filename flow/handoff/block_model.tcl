# usage: CELL=NAME MODEL=X.lib EARLY_MODEL=X_early.lib LIBS='...' RUN=build/signoff/NAME/timing/MODE/CORNER REFERENCE=X.tsv OUT=X.tsv
#   sta -no_init -exit flow/handoff/block_model.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL)
read_liberty -min $::env(EARLY_MODEL)

# wrapper
set model [lindex [get_lib_cells -quiet */$::env(CELL)] 0]
if {$model eq ""} {
  error "$::env(MODEL) holds no cell $::env(CELL)"
}
set names {}
set declarations {}
set ports [$model liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set range ""
  regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
  lappend names [get_full_name $port]
  lappend declarations "  [sta::liberty_port_direction $port] $range [get_full_name $port];"
}
$ports finish
set wrapper [file rootname $::env(OUT)].v
set channel [open $wrapper w]
puts $channel "module wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $::env(CELL) u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design wrapper

# the run's constraints as it read them, and its reference registers' mean clock arrivals
set reader [interp create -safe]
foreach kind {ports pins clocks lib_cells} {
  $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
set commands {}
proc record {args} {
  lappend ::commands $args
}
$reader alias unknown record
$reader invokehidden source $::env(RUN)/effective.sdc
interp delete $reader

# the reference registers' clock arrivals in the sign-off run, early and late
set arrivals {}
set facts [open $::env(REFERENCE)]
while {[gets $facts line] >= 0} {
  lassign [split $line \t] pin early late
  dict set arrivals $pin [dict create early $early late $late]
}
close $facts

proc objects {word} {
  if {[llength $word] == 2 && [lindex $word 0] in {ports clocks lib_cells}} {
    return [get_[lindex $word 0] [lindex $word 1]]
  }
  return $word
}

# The model's arcs count from its clock pin, with the block's insertion inside. Sign-off counts a -max budget from its
# reference register's late clock arrival and a -min budget from the early one, at inputs and outputs alike, and
# takes no reconvergence credit against the reference. Each budget is moved by that arrival.
# sign-off writes its constraints in ns
set_cmd_units -time ns
set moved 0
foreach command $commands {
  set name [lindex $command 0]
  set arguments [lrange $command 1 end]
  switch -- $name {
    current_design {
      continue
    }
    set_input_delay - set_output_delay {
      set at [lsearch -exact $arguments -reference_pin]
      if {$at >= 0} {
        set pin [lindex $arguments $at+1 1]
        if {![dict exists $arrivals $pin]} {
          error "$::env(REFERENCE) gives no arrival at the reference $pin"
        }
        if {("-max" in $arguments) == ("-min" in $arguments)} {
          error "$::env(RUN)/effective.sdc: a budget at $pin is given for both sides or neither"
        }
        set arrival [dict get $arrivals $pin [expr {"-max" in $arguments ? "late" : "early"}]]
        set value [expr {[lindex $arguments 0] + ($name eq "set_input_delay" ? $arrival : -$arrival)}]
        set arguments [lreplace [lreplace $arguments $at $at+1] 0 0 $value]
        incr moved
      }
      $name {*}[lmap word $arguments { objects $word }]
    }
    default {
      $name {*}[lmap word $arguments { objects $word }]
    }
  }
}
puts "[llength $commands] commands from $::env(RUN)/effective.sdc, $moved port delays moved to the clock pin"

# worst slack of each port
set channel [open $::env(OUT) w]
foreach {side check} {max setup min hold} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [expr {1000.0 * [get_property $end slack]}]
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set port [get_full_name $pin]
      if {[string match u_block/* $port]} continue
      if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
        dict set worst $port $slack
      }
    }
  }
  foreach port [lsort -dictionary [dict keys $worst]] {
    puts $channel [join [list $check $port [format %.3f [dict get $worst $port]]] \t]
  }
}
close $channel
