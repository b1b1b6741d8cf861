set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set view $::env(VIEW)
file mkdir $build/views
set_thread_count $::env(THREADS)

read_db $build/6_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/duc_tile.lef
  exit
}

# one corner a session: with several loaded, every view would get the slow
# corner's clock-to-output
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set kit [dict get {slow SS typical TT fast FF} $view]
set libs {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO_VT_KIT_nldm_211120.lib.gz INVBUF_VT_KIT_nldm_220122.lib.gz OA_VT_KIT_nldm_211120.lib.gz
                 SIMPLE_VT_KIT_nldm_211120.lib.gz SEQ_VT_KIT_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt KIT $kit] $group]
  }
}
set slews $build/views/duc_tile_$view.slews.sdc
exec env DB=$build/6_final.odb SPEF=$build/6_final.spef LIBS=$libs OUTPUT=$slews \
  openroad -no_init -no_splash -exit -threads $::env(THREADS) [file dirname [info script]]/../handoff/drive_slews.tcl \
  > $build/logs/views_${view}_slews.log 2>@1
foreach lib $libs {
  read_liberty $lib
}

read_sdc [file dirname [info script]]/views.sdc
read_sdc $slews
read_spef $build/6_final.spef
set model $build/views/duc_tile_$view.lib
set early_model $build/views/duc_tile_${view}_early.lib
write_timing_model -library_name duc_tile_$view -cell_name duc_tile $model
source [file dirname [info script]]/../handoff/model_arcs.tcl
