# Abstract and netlists

set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views
read_db $build/atu_final.odb
set block [ord::get_db_block]
puts "flow: read $build/atu_final.odb"

# Check a written view
proc check_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 80 "$file is missing or empty"
  }
  puts "flow: wrote $file, [file size $file] bytes"
}

# Write the netlists
# Fillers and taps have no function and stay out of the plain netlist. The netlist with supply pins keeps every cell for LVS.
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical_cells [$master getName] }
}
set physical_cells [lsort -unique $physical_cells]
puts "flow: [join $physical_cells {, }] left out of atu.v"
write_verilog -remove_cells $physical_cells $views/atu.v
check_view $views/atu.v
write_verilog -include_pwr_gnd $views/atu_pg.v
check_view $views/atu_pg.v

# Write the abstract
# Every layer that the block uses is closed over the whole block, which keeps the top's wires off the block's own.
write_abstract_lef -bloat_occupied_layers $views/atu_full.lef
set lef [open $views/atu_full.lef]
set text [read $lef]
close $lef
file delete $views/atu_full.lef

# Find the reserved M7 stripes
set m7 [[ord::get_db_tech] findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} { lappend stripes [list [$box xMin] [$box xMax]] }
}
set stripes [lsort -integer -index 0 $stripes]
if {![llength $stripes]} {
  utl::error FLW 81 "the block has no M7 stripes for the chip mesh"
}

# Open the stripes in the M7 obstruction
# The chip mesh runs in the stripes over the block, so M7 is closed only between them.
set obstruction_pattern {(\n    LAYER M7 ;\n)\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n}
if {![regexp $obstruction_pattern $text match layer_line x_min y_min x_max y_max]} {
  utl::error FLW 82 "the abstract has no M7 obstruction to open"
}
set microns [$block getDbUnitsPerMicron]
set lanes {}
set lane_start [expr {round($x_min * $microns)}]
foreach stripe $stripes {
  lassign $stripe stripe_start stripe_end
  if {$stripe_start > $lane_start} { lappend lanes [list $lane_start $stripe_start] }
  set lane_start [expr {max($lane_start, $stripe_end)}]
}
set block_end [expr {round($x_max * $microns)}]
if {$block_end > $lane_start} { lappend lanes [list $lane_start $block_end] }
set lane_rects $layer_line
foreach lane $lanes {
  append lane_rects [format "     RECT  %.11g %s %.11g %s ;\n" [expr {[lindex $lane 0] / double($microns)}] $y_min [expr {[lindex $lane 1] / double($microns)}] $y_max]
}
set text [string map [list $match $lane_rects] $text]
puts "flow: M7 is closed in [llength $lanes] lanes and open in [llength $stripes] stripes"

# Hold the abstract to the block's pins
set pins [regexp -all -line {^  PIN } $text]
if {$pins != [llength [$block getBTerms]]} {
  utl::error FLW 83 "the abstract has $pins pins for [llength [$block getBTerms]] block terminals"
}
set lef [open $views/atu.lef w]
puts -nonewline $lef $text
close $lef
check_view $views/atu.lef
