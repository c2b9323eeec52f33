# Detailed route

source flow/setup.tcl
read_stage global_route
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route
# The router takes the flow's thread count, and the layers that the stage setup gives, M2 to M7.
set_thread_count $::env(FLOW_THREADS)
set passes {}
if {[info exists ::env(FLOW_ROUTE_END_ITER)] && $::env(FLOW_ROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(FLOW_ROUTE_END_ITER)]
  puts "flow: detailed routing stops after pass $::env(FLOW_ROUTE_END_ITER)"
}
detailed_route -output_drc $build/detail_route_drc.rpt -verbose 1 {*}$passes

# Count the violations
set violations 0
if {[file exists $build/detail_route_drc.rpt]} {
  set report [open $build/detail_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "flow: $violations routing violations"

# Hold the wires to the M7 stripes
# No signal wire or via of the block may stand on M7 inside a reserved stripe.
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} { lappend stripes [list [$box xMin] [$box xMax]] }
}
proc in_stripe {x} {
  foreach stripe $::stripes {
    if {$x >= [lindex $stripe 0] && $x <= [lindex $stripe 1]} { return 1 }
  }
  return 0
}
proc crosses_stripe {x0 x1} {
  foreach stripe $::stripes {
    if {max($x0, $x1) >= [lindex $stripe 0] && min($x0, $x1) <= [lindex $stripe 1]} { return 1 }
  }
  return 0
}
set shapes_in_stripes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$layer eq $m7 && $last ne "" && [crosses_stripe [lindex $last 0] [lindex $point 0]]} { incr shapes_in_stripes }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set ends [list [$via getBottomLayer] [$via getTopLayer]]
      if {$m7 in $ends && $last ne "" && [in_stripe [lindex $last 0]]} { incr shapes_in_stripes }
      set layer [lindex $ends [expr {[lindex $ends 0] eq $layer}]]
    }
  }
}
if {$shapes_in_stripes} {
  utl::error FLW 60 "$shapes_in_stripes M7 shapes stand in the reserved stripes"
}
puts "flow: no signal shape stands on M7 in the [llength $stripes] reserved stripes"

# Check antennas
check_antennas -report_file $build/detail_route_antennas.rpt

if {$violations} {
  utl::warn FLW 61 "detailed routing left $violations violations"
}
write_db $build/detail_route.odb
