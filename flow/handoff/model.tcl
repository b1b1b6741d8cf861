# usage: DB=X.odb SPEF=X.spef LIBS='...' LIBRARY=NAME OUTPUT=X.lib openroad -no_init -exit flow/handoff/model.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111

# One corner a session: with several loaded, the fast model would get the slow corner's clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc [file dirname [info script]]/model.sdc
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(OUTPUT)
