# usage: DB=X.odb SPEF=X.spef LIBS='...' EARLY_LIBS='...' LIBRARY=NAME SLEWS=X.sdc OUTPUT=X.lib EARLY=X.lib
#   openroad -no_init -exit flow/handoff/model.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111

# One corner a session: with several loaded, the fast model would get the slow corner's clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lib $::env(EARLY_LIBS) {
  read_liberty -min $lib
}
read_db $::env(DB)
read_sdc [file dirname [info script]]/model.sdc
set slews $::env(SLEWS)
exec env OUTPUT=$slews openroad -no_init -no_splash -exit -threads 4 [file dirname [info script]]/drive_slews.tcl \
  > [file rootname $slews].log 2>@1
read_sdc $slews
read_spef $::env(SPEF)

set model $::env(OUTPUT)
set early_model $::env(EARLY)
write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $model
source [file dirname [info script]]/model_arcs.tcl
