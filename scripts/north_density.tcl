# North band density map

if {![info exists ::env(DENSITY_DB)] || ![file exists $::env(DENSITY_DB)]} {
  puts "north_density: no database, set DENSITY_DB"
  exit 2
}
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set column 5.0
set bands [list capture [expr {$core_y1 - 17 * $row_height}] $core_y1 below [expr {$core_y1 - 17 * $row_height - 13.5}] [expr {$core_y1 - 17 * $row_height}]]
puts "north_density: $::env(DENSITY_DB), $column um columns, fillers left out"

# Sum the cell area in each column of each band
set area {}
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  foreach {band bottom top} $bands {
    set dy [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$dy <= 0} continue
    for {set index [expr {int(($x0 - $core_x0) / $column)}]} {$core_x0 + $index * $column < $x1} {incr index} {
      set dx [expr {min($x1, $core_x0 + ($index + 1) * $column) - max($x0, $core_x0 + $index * $column)}]
      if {$dx <= 0} continue
      dict set area $band $index [expr {([dict exists $area $band $index] ? [dict get $area $band $index] : 0.0) + $dx * $dy}]
      if {[$master isBlock]} { dict set blocked $band $index [expr {([dict exists $blocked $band $index] ? [dict get $blocked $band $index] : 0.0) + $dx * $dy}] }
    }
  }
}

# Report each band
set columns [expr {int(ceil(($core_x1 - $core_x0) / $column))}]
foreach {band bottom top} $bands {
  set line [format "north_density: %-8s y %6.2f-%6.2f" $band $bottom $top]
  set full 0
  set worst 0.0
  set worst_x 0.0
  for {set index 0} {$index < $columns} {incr index} {
    set width [expr {min($column, $core_x1 - $core_x0 - $index * $column)}]
    set free [expr {$width * ($top - $bottom) - ([dict exists $blocked $band $index] ? [dict get $blocked $band $index] : 0.0)}]
    set used [expr {([dict exists $area $band $index] ? [dict get $area $band $index] : 0.0) - ([dict exists $blocked $band $index] ? [dict get $blocked $band $index] : 0.0)}]
    set percent [expr {$free > 0.5 ? 100.0 * $used / $free : 0.0}]
    append line [format " %3.0f" $percent]
    if {$percent > $worst} { set worst $percent; set worst_x [expr {$core_x0 + $index * $column}] }
    if {$percent >= 90.0} { incr full }
  }
  puts $line
  puts [format "north_density: %-8s worst %.0f%% at x %.1f um, %d columns at 90%% or more" $band $worst $worst_x $full]
}
set header "north_density: x from   "
for {set index 0} {$index < $columns} {incr index} { append header [format " %3.0f" [expr {$core_x0 + $index * $column}]] }
puts $header
