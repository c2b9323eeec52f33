# Repair and detailed placement

source flow/setup.tcl
read_stage scan_stitch
read_constraints func

# Buffer the ports
# Each response port buffer goes into its slot beside its capture register, FIRM, as global placement left room for it.
buffer_ports
source flow/capture.tcl
place_capture 1

# Give every tied pin its own tie cell
# Synthesis ties unused SRAM data bits to one cell each, and the timer leaves such a net at any slew.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$vt_suffix/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$vt_suffix/H]

# Repair slew, capacitance and fanout
# This buffers the scan enable, the synchronized resets and the clock-gate enables, which reach thousands of pins.
# A margin of 10% covers the moves of legalization, which otherwise left long nets just over the slew limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "flow: placed utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

check_constraints
check_supplies
write_db $build/detail_place.odb
