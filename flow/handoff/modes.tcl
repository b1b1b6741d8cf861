# usage: DB=X.odb SPEF=X.spef SDC=X.sdc MODE=func SS_LIBS='...' TT_LIBS='...' FF_LIBS='...' OUTPUT=X_func.sdc
#   openroad -no_init -exit flow/handoff/modes.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111

# All three corners are loaded, so that each budget counts from the one register that lies nearest the mean clock
# arrival at every corner; sign-off picks one for each corner.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $::env(${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}

# the mode's constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
source $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUTPUT)
