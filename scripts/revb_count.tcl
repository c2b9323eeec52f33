# Revision B change count

proc fail_run {message} {
  puts "revb_count: FAIL, $message"
  exit 1
}

# Read both layouts
# The limit on added and moved instances is the specification's 5% unless REVB_LIMIT_PCT sets another.
foreach variable {REVB_BASE_DB REVB_DB} {
  if {![info exists ::env($variable)]} { fail_run "$variable names no database" }
  if {![file isfile $::env($variable)]} { fail_run "$::env($variable) is missing" }
}
set limit [expr {[info exists ::env(REVB_LIMIT_PCT)] ? $::env(REVB_LIMIT_PCT) : 5}]
if {![string is double -strict $limit]} { fail_run "the limit \"$limit\" is not a number" }
puts "revb_count: base $::env(REVB_BASE_DB)"
puts "revb_count: revision B $::env(REVB_DB)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(REVB_BASE_DB)
set revb_db [odb::dbDatabase_create]
odb::read_db $revb_db $::env(REVB_DB)
set base [[$base_db getChip] getBlock]
set revb [[$revb_db getChip] getBlock]

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc box_text {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Collect the instances
# Fill is removed and placed again by the ECO, so filler cells are left out of every count.
proc instances {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    dict set found [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master isBlock]]
  }
  return $found
}
set base_cells [instances $base]
set revb_cells [instances $revb]

# Count added, removed, moved and resized instances
set added {}
set removed {}
set moved {}
set resized {}
set macros_moved {}
dict for {name facts} $revb_cells {
  if {![dict exists $base_cells $name]} { lappend added $name; continue }
  lassign [dict get $base_cells $name] master location orient macro
  lassign $facts revb_master revb_location revb_orient
  if {$revb_location ne $location || $revb_orient ne $orient} {
    lappend moved $name
    if {$macro} { lappend macros_moved $name }
  }
  if {$revb_master ne $master} { lappend resized $name }
}
dict for {name facts} $base_cells {
  if {![dict exists $revb_cells $name]} { lappend removed $name }
}
set total [dict size $base_cells]
set changed_pct [expr {100.0 * ([llength $added] + [llength $moved]) / $total}]
puts [format "revb_count: %d base instances without fill, %d added (%.2f%%), %d moved (%.2f%%), %d resized, %d removed" \
  $total [llength $added] [expr {100.0 * [llength $added] / $total}] [llength $moved] [expr {100.0 * [llength $moved] / $total}] \
  [llength $resized] [llength $removed]]
verdict instances [expr {$changed_pct <= $limit}] [format "%.2f%% of the %d base instances added or moved, limit %s%%" $changed_pct $total $limit]
verdict macros [expr {![llength $macros_moved]}] "[llength $macros_moved] macros moved[expr {[llength $macros_moved] ? ": [join [lrange $macros_moved 0 4] {, }]" : ""}]"

# Collect the clock trees
# From each clock port, every buffer, inverter and clock gate that the clock passes through, down to the registers and SRAMs.
proc clock_cells {block} {
  set found [dict create]
  set frontier {}
  foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { fail_run "no port $port in [$block getName]" }
    lappend frontier [$bterm getNet]
  }
  set visited [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A") && !([string match ICG* $master] && $pin eq "CLK")} continue
      dict set found [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
  }
  return $found
}
set base_clock [clock_cells $base]
set revb_clock [clock_cells $revb]
set clock_faults {}
dict for {name facts} $base_clock {
  if {![dict exists $revb_clock $name]} { lappend clock_faults "$name removed"; continue }
  lassign $facts master location orient
  lassign [dict get $revb_clock $name] revb_master revb_location revb_orient
  if {$revb_master ne $master} { lappend clock_faults "$name resized from $master to $revb_master" }
  if {$revb_location ne $location || $revb_orient ne $orient} { lappend clock_faults "$name moved from $location $orient to $revb_location $revb_orient" }
}
dict for {name facts} $revb_clock {
  if {![dict exists $base_clock $name]} { lappend clock_faults "$name added" }
}
verdict clock_tree [expr {![llength $clock_faults]}] \
  "[dict size $base_clock] clock buffers, inverters and gates in the base, [dict size $revb_clock] in revision B, [llength $clock_faults] changed[expr {[llength $clock_faults] ? ": [join [lrange $clock_faults 0 4] {; }]" : ""}]"

# Collect the power grid
# Every special wire and via of the supply nets, by layer or via and box.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend shapes "[$net getName] $via [box_text $box]"
        } else {
          lappend shapes "[$net getName] [[$box getTechLayer] getName] [box_text $box]"
        }
      }
    }
  }
  lsort $shapes
}
set base_grid [grid_shapes $base]
set revb_grid [grid_shapes $revb]
set grid_faults 0
if {$base_grid ne $revb_grid} {
  set base_set [dict create]
  foreach shape $base_grid { dict incr base_set $shape }
  foreach shape $revb_grid {
    if {[dict exists $base_set $shape] && [dict get $base_set $shape] > 0} { dict incr base_set $shape -1 } else { incr grid_faults }
  }
  dict for {shape count} $base_set { incr grid_faults $count }
}
verdict power_grid [expr {[llength $base_grid] > 0 && $grid_faults == 0}] \
  "[llength $base_grid] special shapes in the base, [llength $revb_grid] in revision B, $grid_faults differ"

# Compare the pins
# Only host_rsp_data and host_rsp_tag may move. Every other port keeps its shapes, layers and status.
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend shapes "[[$box getTechLayer] getName] [box_text $box] [$bpin getPlacementStatus]" }
  }
  lsort $shapes
}
set pin_faults {}
set moved_pins 0
set kept_pins 0
foreach bterm [$base getBTerms] {
  set name [$bterm getName]
  set revb_bterm [$revb findBTerm $name]
  if {$revb_bterm eq "NULL"} { lappend pin_faults "$name removed"; continue }
  if {[regexp {^host_rsp_(data|tag)\[} $name]} {
    incr moved_pins
    continue
  }
  incr kept_pins
  if {[pin_shapes $bterm] ne [pin_shapes $revb_bterm]} { lappend pin_faults "$name changed" }
}
foreach bterm [$revb getBTerms] {
  if {[$base findBTerm [$bterm getName]] eq "NULL"} { lappend pin_faults "[$bterm getName] added" }
}
verdict pins [expr {![llength $pin_faults] && $moved_pins == 521}] \
  "$kept_pins pins unchanged, $moved_pins response bus pins free to move, [llength $pin_faults] faults[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 4] {; }]" : ""}]"

# Compare the outline
set outline_same [expr {[box_text [$base getDieArea]] eq [box_text [$revb getDieArea]] && [box_text [$base getCoreArea]] eq [box_text [$revb getCoreArea]]}]
verdict outline $outline_same "die [box_text [$revb getDieArea]], core [box_text [$revb getCoreArea]]"

puts "revb_count: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
