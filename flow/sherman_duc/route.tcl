source $::env(SHERMAN_DUC_FLOW)/stage.tcl
read_corners
read_db $build/6_2_grt.odb
set block [ord::get_db_block]
set_wires
if {![grt::have_routes]} {
  error "6_2_grt.odb holds no global routes"
}

detailed_route -output_drc $reports/6_3_route_drc.rpt -drc_report_iter_step 4 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}

# no signal wire in the keep-out below M6
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set intruders {}
dict for {rect layers} $keepout {
  lassign $rect x0 y0 x1 y1
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[[$piece cget -layer] getName] ni $layers} continue
        if {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} {
          lappend intruders [$net getName]
        }
      }
    }
  }
}
set intruders [lsort -unique $intruders]
if {[llength $intruders]} {
  error "signal wires in the keep-out: [lrange $intruders 0 9]"
}

utl::teeStringBegin
check_antennas -report_file $reports/6_3_route_antennas.txt
set antenna_log [utl::teeStringEnd]

write_db $build/6_3_route.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SHERMAN_DUC_KIT)/rcx_patterns.rules
write_spef $build/6_3_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_3_route.spef
}
set_propagated_clock [all_clocks]
read_constraints_after_tree
report_stage 6_3_route [list "router violations $violations" "no signal wire in the keep-out on [join [lsort -unique [concat {*}[dict values $keepout]]] {, }]" \
  "antennas: [string trim [lindex [split [string trim $antenna_log] \n] end]]" {*}[clock_lines]]
