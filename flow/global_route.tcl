# Global route and antenna repair

source flow/setup.tcl

# Add the fast corner
# Timing is judged and repaired at both corners, as after the tree.
proc corner_libraries {corner} {
  set libraries {}
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
  }
  return $libraries
}
set macro_libraries [lmap macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {set _ $platform/lib/NLDM/$macro.lib}]
foreach library [corner_libraries FF] { read_liberty $library }
define_scene slow -mode default -liberty [concat [corner_libraries SS] $macro_libraries]
define_scene fast -mode default -liberty [concat [corner_libraries FF] $macro_libraries]

read_stage cts
set ::clock_tree_built 1
read_constraints func 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc report_scene_slacks {when} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "flow: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $scene \
      [expr {1e12 * min(0, [sta::worst_slack_scene $corner max])}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * min(0, [sta::worst_slack_scene $corner min])}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
}

# Adjust the layers
# M2 carries the pin escapes of the dense rows, so the router plans it at 60% of its tracks.
# The other layers keep less than the platform's 0.25, which left overflows over the host pins and the west end of the former response fence.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Route
global_route -congestion_iterations 50 -congestion_report_file $build/global_route_congestion.rpt -verbose

# Hold the routes to the M7 stripes
# The floorplan reserves the stripes by obstructions, which the router honours. A guide that lies wholly inside one would still leave a wire there.
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} { lappend stripes [list [$box xMin] [$box xMax]] }
}
set guides_in_stripes 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m7} continue
    set box [$guide getBox]
    foreach stripe $stripes {
      if {[$box xMin] >= [lindex $stripe 0] && [$box xMax] <= [lindex $stripe 1]} { incr guides_in_stripes }
    }
  }
}
if {$guides_in_stripes} {
  utl::error FLW 50 "$guides_in_stripes M7 guides lie inside the reserved stripes"
}
puts "flow: no M7 guide lies inside the [llength $stripes] reserved stripes"

# Time the routes
# The constraints are read again on the routed estimates, since the SDC picks its reference register by the arrivals that it sees.
estimate_parasitics -global_routing
read_constraints func 0
report_scene_slacks "global route"

# Repair on the routed wires
# Setup first at the slow corner, then hold at the fast one with the HB delay cells freed as after the tree.
# Moved cells are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -verbose
unset_dont_use [get_lib_cells */HB*]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*]
puts "flow: hold repair after global route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/global_route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
read_constraints func 0
report_scene_slacks "repaired"

# Repair antennas
# The ratio margin leaves room for the wires that detailed routing adds to the guides.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $build/global_route_antennas.rpt
check_placement -verbose

# Report the routed timing
set report $build/global_route.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $report
  report_clock_skew -scenes $scene >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scene_slacks "global route, final"

check_constraints
write_db $build/global_route.odb
