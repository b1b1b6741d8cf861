# usage: DB=X.odb VERILOG=X.v [LEF=X.lef] openroad -no_init -exit flow/handoff/views.tcl
read_db $::env(DB)

# abstract: pins, supply pins and every occupied layer obstructed
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# netlist without taps and fill, which have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG)
