# Abstract and netlists

set revision $::env(VIEWS_REVISION)
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
puts "flow: read $database for the $revision revision"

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

# Collect the supply straps on M8 and M9
set supply_layers {M8 M9}
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      dict lappend straps $layer [list $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# Make every strap a pin of its net
# The grid gives its supply terminals pins on M9 alone, and the top may join the block on M8 as well.
# The pins are added in this session only, and the database on disk keeps its own.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
}
foreach layer $supply_layers {
  if {![dict exists $straps $layer]} {
    utl::error FLW 88 "the grid has no supply straps on $layer"
  }
  foreach strap [dict get $straps $layer] {
    lassign $strap name x_min y_min x_max y_max
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
  }
  puts "flow: [llength [dict get $straps $layer]] supply pins on $layer"
}

# Find the reserved M7 stripes
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $stripes]} {
  utl::error FLW 81 "the block has no M7 stripes for the chip mesh"
}

# Find the closed parts of a layer
# The die is cut into columns at every edge of the open boxes, and each column is closed wherever no open box covers it.
proc closed_boxes {die open} {
  lassign $die die_x_min die_y_min die_x_max die_y_max
  set edges [list $die_x_min $die_x_max]
  foreach box $open { lappend edges [lindex $box 0] [lindex $box 2] }
  set edges [lsort -integer -unique $edges]
  set closed {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$left < $die_x_min || $right > $die_x_max} continue
    set spans {}
    foreach box $open {
      lassign $box x_min y_min x_max y_max
      if {$x_min <= $left && $x_max >= $right} { lappend spans [list $y_min $y_max] }
    }
    set bottom $die_y_min
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y_min y_max
      if {$y_min > $bottom} { lappend closed [list $left $bottom $right $y_min] }
      set bottom [expr {max($bottom, $y_max)}]
    }
    if {$bottom < $die_y_max} { lappend closed [list $left $bottom $right $die_y_max] }
  }
  return $closed
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/atu_full.lef
set lef [open $views/atu_full.lef]
set text [read $lef]
close $lef
file delete $views/atu_full.lef

# Rewrite the obstructions
# Every layer that the block uses is closed over the whole die, which keeps the top's wires off the block's own.
# M7 stays open in the reserved stripes for the chip mesh, and M8 and M9 are closed only between the supply pins.
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text match obstructions]} {
  utl::error FLW 82 "the abstract has no obstructions"
}
set die [$block getDieArea]
set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set layers [regexp -all -inline -line {^\s+LAYER (\S+) ;} $obstructions]
set layers [lmap {line layer} $layers {set layer}]
foreach layer [concat M7 $supply_layers] {
  if {$layer ni $layers} { lappend layers $layer }
}
proc lef_rect {box} {
  global microns
  return [format "     RECT  %s ;" [join [lmap value $box {format %.11g [expr {$value / double($microns)}]}]]]
}
set lines {}
foreach layer $layers {
  switch $layer {
    M7 { set boxes [closed_boxes $die $stripes] }
    M8 - M9 { set boxes [closed_boxes $die [lmap strap [dict get $straps $layer] {lrange $strap 1 4}]] }
    default { set boxes [list $die] }
  }
  lappend lines "    LAYER $layer ;"
  foreach box $boxes { lappend lines [lef_rect $box] }
}
set text [string map [list $match "\n  OBS\n[join $lines \n]\n  END\n"] $text]
puts "flow: M7 is open in [llength $stripes] stripes and closed in [llength [closed_boxes $die $stripes]] lanes"

# Hold the abstract to the block's pins
set pins [regexp -all -line {^  PIN } $text]
if {$pins != [llength [$block getBTerms]]} {
  utl::error FLW 83 "the abstract has $pins pins for [llength [$block getBTerms]] block terminals"
}
set lef [open $views/atu.lef w]
puts $lef "# Generated by make views with flow/views.tcl for the $revision revision; do not edit."
puts -nonewline $lef $text
close $lef
check_view $views/atu.lef
