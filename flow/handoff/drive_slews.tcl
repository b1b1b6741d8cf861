# usage: DB=X.odb SPEF=X.spef LIBS='...' OUTPUT=X.sdc openroad -no_init -exit flow/handoff/drive_slews.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Both levels are signed off with this cell driving every input. Its edge into each pin is kept as an input
# transition, without its delay, which belongs to whatever drives the pin in the chip.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
report_wns > /dev/null
set channel [open $::env(OUTPUT) w]
foreach port [all_inputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set slew [sta::format_time [$vertex slew $edge $side] 3]
      puts $channel "set_input_transition -$edge -$side $slew \[get_ports {[get_full_name $port]}\]"
    }
  }
}
close $channel
