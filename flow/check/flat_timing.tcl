# usage: sta -no_init -exit flow/check/flat_timing.tcl
# Inputs are the whole sign-off runs of both levels (TILE_RUN, TOP_RUN). A mechanics test may name netlists
# instead (TILE_VERILOG, TOP_VERILOG) with SPEF=none; it never passes.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set script [file normalize [info script]]
set modes {func shift}
set corners {SS FF}
set margin 100.0
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/measure/flat_timing"}]

source [file join [file dirname [info script]] flat_inputs.tcl]

# the driver: a session of its own for each mode and corner, two at a time
if {![info exists ::env(FLAT_SESSION)]} {
  set passed 0
  set failed 0
  if {[catch {
    set missing {}
    foreach corner $corners { lappend missing {*}[lindex [inputs $corner] end] }
  } message]} {
    puts "FAIL inputs: $message"
    puts "0 passed, 1 failed"
    exit 1
  }
  if {[llength $missing]} {
    puts "FAIL inputs missing: [join [lsort -unique $missing] {, }]"
    puts "0 passed, 1 failed"
    exit 1
  }
  file mkdir $out
  if {[setting SPEF {}] eq "none"} {
    puts "note: mechanics test without parasitics; no figure below is a result"
  }

  set waiting {}
  foreach mode $modes {
    foreach corner $corners { lappend waiting [list $mode $corner] }
  }
  set running 0
  proc start {} {
    global waiting running script out
    while {$running < 2 && [llength $waiting]} {
      lassign [lindex $waiting 0] mode corner
      set waiting [lrange $waiting 1 end]
      set log [open $out/$mode.$corner.log w]
      set pipe [open "|env FLAT_SESSION=$mode.$corner sta -no_init -no_splash -threads 1 -exit $script 2>@1" r]
      fconfigure $pipe -blocking 0 -buffering line
      fileevent $pipe readable [list take $pipe $log $mode $corner]
      set ::ended($mode.$corner) 0
      incr running
    }
  }
  proc take {pipe log mode corner} {
    global running passed failed
    while {[gets $pipe line] >= 0} {
      puts $log $line
      if {[regexp {^PASS } $line]} {
        incr passed
        puts $line
      } elseif {[regexp {^FAIL } $line]} {
        incr failed
        puts $line
      } elseif {[regexp {^note: } $line]} {
        puts $line
      } elseif {$line eq "session end"} {
        set ::ended($mode.$corner) 1
      }
    }
    if {![eof $pipe]} return
    fconfigure $pipe -blocking 1
    set status [catch {close $pipe} message]
    close $log
    if {$status || !$::ended($mode.$corner)} {
      incr failed
      puts "FAIL $mode $corner session: ended early[expr {$status ? " ($message)" : ""}]; see $mode.$corner.log"
    }
    incr running -1
    start
    if {!$running} { set ::finished 1 }
  }
  start
  vwait ::finished
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# one session: a mode at a corner
lassign [split $::env(FLAT_SESSION) .] mode corner
if {[catch {
  lassign [inputs $corner] libraries tile_netlist top_netlist tile_spef top_spef missing
  if {[llength $missing]} { error "inputs missing: [join $missing {, }]" }
  suppress_msg 1212
  foreach library $libraries { read_liberty $library }
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design sherman_duc

  set tiles {}
  for {set channel 0} {$channel < 16} {incr channel} {
    set instance [sta::find_instance u_tile_$channel]
    if {$instance eq "NULL" || [$instance is_leaf]} { error "u_tile_$channel is not linked to the tile's netlist" }
    lappend tiles u_tile_$channel
  }

  # parasitics of the top and of each tile instance
  if {$top_spef ne ""} {
    # The reader maps the file's divider itself. Setting the network's divider to it instead, as for a flat
    # design, would break the instance paths.
    read_spef $top_spef
    foreach tile $tiles { read_spef -path $tile $tile_spef }
    # drivers of nets without loads, such as the tree's dummy loads, carry no parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set section {}
    set unannotated {}
    set partial {}
    foreach line [split $annotation \n] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
        set section [expr {$part eq "" ? "whole" : "partial"}]
      } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          lappend unannotated $name
          continue
        }
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
          set other [$iterator next]
          if {($other ne $pin && [$other is_leaf] && [$other is_load]) ||
              ([$other is_top_level_port] && [sta::pin_direction $other] eq "output")} {
            lappend unannotated $name
            break
          }
        }
        $iterator finish
      } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
      }
    }
    if {$section ne "partial"} { error "no annotation report: $annotation" }
    set detail "[llength $unannotated] loaded drivers without parasitics, [llength $partial] partly without"
    if {[llength $unannotated] || [llength $partial]} {
      append detail ": [join [lrange [concat $unannotated $partial] 0 3] {, }]"
    }
    puts "[expr {[llength $unannotated] || [llength $partial] ? "FAIL" : "PASS"}] $mode $corner parasitics: $detail"
  } else {
    puts "FAIL $mode $corner parasitics: none read, a mechanics test"
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
  set ::clock_tree_built 1
  read_sdc $root/flow/sherman_duc/$mode.sdc
  set_propagated_clock [all_clocks]

  # With scan_en held at 1, 16 of the 32 scan hops ended at no timed check in shift, and OpenSTA passes no clock
  # edge through an ICG whose SE is held at 1. scan_en is left free here instead, so that shift is timed over every
  # path, the functional ones included.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # slack over every path
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
      error "$check slack is not a number: $worst $total"
    }
    puts "[expr {$worst >= 0 ? "PASS" : "FAIL"}] $mode $corner $check: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
  }

  # hold slack of each hop between tiles, at the pins that it drives in the receiving tile
  set hops {}
  for {set column 0} {$column < 8} {incr column} {
    foreach {kind pattern} {ft ft_out* dac dac_data* scan scan_out*} {
      foreach pin [get_pins u_tile_$column/$pattern] {
        lappend hops [list $kind [get_full_name $pin] u_tile_[expr {$column + 8}]]
      }
    }
  }
  foreach {from to} {3 2 2 1 1 0 4 5 5 6 6 7 11 10 10 9 9 8 12 13 13 14 14 15} {
    foreach pin [get_pins u_tile_$from/cfg_out_*] {
      lappend hops [list chain [get_full_name $pin] u_tile_$to]
    }
  }

  # a hop must be timed in the mode in which it carries data
  set carries {func {ft dac chain} shift scan}
  set table [open $out/hops.$mode.$corner.tsv w]
  puts $table "kind\tfrom\tto\thold_slack_ps"
  foreach kind {ft dac scan chain} {
    dict set hop_worst $kind {}
    dict set hop_under $kind 0
    dict set hop_untimed $kind 0
    dict set hop_unconnected $kind 0
    dict set hop_count $kind 0
  }
  foreach hop $hops {
    lassign $hop kind from receiver
    dict incr hop_count $kind
    set loads {}
    set iterator [[sta::find_pin $from] connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] && [$pin is_load] && [string first $receiver/ [get_full_name $pin]] == 0} { lappend loads $pin }
    }
    $iterator finish
    if {![llength $loads]} {
      dict incr hop_unconnected $kind
      puts $table "$kind\t$from\t\tunconnected"
      continue
    }
    set slack {}
    foreach pin $loads {
      set value [get_property $pin slack_min]
      if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq {} || $value < $slack)} { set slack $value }
    }
    set to [join [lmap pin $loads { get_full_name $pin }] { }]
    if {$slack eq {}} {
      dict incr hop_untimed $kind
      puts $table "$kind\t$from\t$to\tuntimed"
      continue
    }
    puts $table "$kind\t$from\t$to\t[format %.1f $slack]"
    if {$slack < $margin} { dict incr hop_under $kind }
    if {[dict get $hop_worst $kind] eq {} || $slack < [lindex [dict get $hop_worst $kind] 0]} {
      dict set hop_worst $kind [list $slack $from]
    }
  }
  close $table
  foreach kind {ft dac scan chain} {
    set detail "[dict get $hop_count $kind] hops"
    if {[dict get $hop_worst $kind] ne {}} {
      lassign [dict get $hop_worst $kind] slack from
      append detail ", worst hold slack [format %.1f $slack] ps at $from, [dict get $hop_under $kind] under $margin ps"
    }
    if {[dict get $hop_untimed $kind]} { append detail ", [dict get $hop_untimed $kind] untimed" }
    if {[dict get $hop_unconnected $kind]} { append detail ", [dict get $hop_unconnected $kind] not reaching the next tile" }
    set timed [expr {[dict get $hop_untimed $kind] == 0 || $kind ni [dict get $carries $mode]}]
    set ok [expr {[dict get $hop_count $kind] > 0 && $timed && [dict get $hop_under $kind] == 0 &&
      [dict get $hop_unconnected $kind] == 0}]
    puts "[expr {$ok ? "PASS" : "FAIL"}] $mode $corner $kind hop hold: $detail"
  }
} message]} {
  puts "FAIL $mode $corner session: $message"
  exit 1
}
puts "session end"
