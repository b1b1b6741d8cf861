# usage: RUN=build/signoff/NAME/timing/MODE/CORNER OUT=X.tsv openroad -no_init -exit flow/handoff/reference_arrivals.tcl

# the sign-off run's own database, parasitics and libraries, as its timing script names them
set channel [open $::env(RUN)/sta.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(odb|spef) "([^"]*)"$} $line -> name value]} {
    set $name $value
  } elseif {[regexp {^set ::so::libs \[list (.*)\]$} $line -> value]} {
    set libs $value
  }
}
close $channel
foreach name {odb spef libs} {
  if {![info exists $name]} {
    error "$::env(RUN)/sta.tcl names no $name"
  }
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
# the extraction's own divider, since its net names hold the hierarchy's
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# sign-off writes its constraints in ns
set_cmd_units -time ns
read_sdc $::env(RUN)/effective.sdc

# reference registers of the port budgets
set references {}
set channel [open $::env(RUN)/effective.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind pin]} {
    if {[regexp {\s-clock_fall\s} $line]} {
      error "$::env(RUN)/effective.sdc: a budget counts from a falling edge at $pin, which is not read here"
    }
    dict set references $pin 1
  }
}
close $channel
if {![dict size $references]} {
  error "$::env(RUN)/effective.sdc has no budget with a reference pin"
}

# the late and the early arrival of each reference clock pin, under the run's derates
report_wns > /dev/null
set channel [open $::env(OUT) w]
foreach name [dict keys $references] {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock prop\)} [$path tag]]} continue
      set time [expr {1e9 * [$path arrival]}]
      if {![dict exists $times $side] || [tcl::mathfunc::$side $time [dict get $times $side]] == $time} {
        dict set times $side $time
      }
    }
    $paths finish
    if {![dict exists $times $side]} {
      error "no propagated clock reaches the reference $name ($side)"
    }
  }
  puts $channel [join [list $name [format %.6f [dict get $times min]] [format %.6f [dict get $times max]]] \t]
}
close $channel
