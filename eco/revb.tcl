# Revision B pin move and response bus repair

source flow/setup.tcl

# Add the fast corner
# Setup is judged at the slow corner and hold at the fast one, as in the base flow after the tree.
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

# Read the base layout with the revision B budgets
read_stage atu_final
set ::clock_tree_built 1
read_constraints revb_func 0
check_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set revb $build/revb
file mkdir $revb

# The guides stored with the base layout miss some pins, scan enables among them, and the estimator warns once for each.
suppress_message EST 26

proc microns {value} { expr {double($value) / $::dbu} }

proc worst_path {side scene args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $side -scenes $scene -group_path_count 1] 0]
  if {$path eq ""} { return "unconstrained" }
  format "%.1f ps at %s" [get_property $path slack] [get_full_name [$path pin]]
}

proc report_revb_ports {when} {
  set bus [get_ports {host_rsp_data[*] host_rsp_tag[*]}]
  set completion [get_ports {dev_cpl_valid dev_cpl_data[*]}]
  foreach {scene side check} {slow max setup fast min hold} {
    puts [format "revb: %s, %s %s, response bus %s, completion %s, whole block %.1f ps" $when $scene $check \
      [worst_path $side $scene -from $bus] [worst_path $side $scene -to $completion] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]]
  }
}

estimate_parasitics -global_routing
report_revb_ports "base layout"


# Remove the fill
remove_fillers

# Record the base cells
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "revb: [dict size $base_cells] instances in the base layout without fill"

# Start the incremental route
# The layer adjustments are those of the base global route.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# Move the response bus pins
# From the north-east corner southward: host_rsp_tag[0] to [8], one empty slot, then host_rsp_data[0] to [511].
# The first pin feeds the westmost capture register, so every pin is about as far from its register as any other.
# The pins lie on M4 tracks at the west pins' size, spread evenly from just above mid-height to 2 um under the core's top.
set core [$block getCoreArea]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set east_from [expr {[microns [expr {[$die yMin] + [$die yMax]}]] / 2 + 0.5}]
set east_to [expr {[microns [$core yMax]] - 2.0}]
set pin_order {}
for {set bit 0} {$bit < 9} {incr bit} { lappend pin_order "host_rsp_tag\[$bit\]" }
lappend pin_order ""
for {set bit 0} {$bit < 512} {incr bit} { lappend pin_order "host_rsp_data\[$bit\]" }
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set tracks [lsort -real -decreasing [lmap y [$m4_grid getGridY] {expr {[microns $y] >= $east_from && [microns $y] <= $east_to ? [microns $y] : [continue]}}]]
set step [expr {double([llength $tracks] - 1) / ([llength $pin_order] - 1)}]
if {$step < 2} { utl::error FLW 90 "[llength $pin_order] pins do not fit between $east_from and $east_to um" }
set index 0
foreach name $pin_order {
  set y [lindex $tracks [expr {round($index * $step)}]]
  incr index
  if {$name eq ""} continue
  if {[$block findBTerm $name] eq "NULL"} { utl::error FLW 91 "no port $name" }
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -pin_size {0.192 0.024} -force_to_die_boundary
}
puts [format "revb: %d pins on the east edge from %.3f to %.3f um" [expr {[llength $pin_order] - 1}] [lindex $tracks end] [lindex $tracks 0]]

# Find the capture path of each moved pin
# The pin reaches its register through single-load cells: hold cells, then the port buffer.
proc capture_path {bterm} {
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    lappend cells $load
    if {[[$load getMaster] isSequential]} { return $cells }
    set outputs [lmap iterm [$load getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} break
    set net [[lindex $outputs 0] getNet]
  }
  utl::error FLW 92 "no capture register behind [$bterm getName]"
}

# Keep one hold cell on each bus path
# The route from the east edge delays the bus by about 50 ps at the fast corner, about what one HB4 gives there, and each
# HB4 costs 230 to 290 ps at the slow corner. So only the hold cell next to the register stays, and every other one on the
# path becomes the plain buffer of its own width, which keeps its place. Hold repair below covers what that leaves short.
set swapped 0
foreach name $pin_order {
  if {$name eq ""} continue
  set hold_cells [lmap inst [capture_path [$block findBTerm $name]] {expr {[string match HB* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  foreach inst [lrange $hold_cells 0 end-1] {
    set master [$inst getMaster]
    if {![regexp {^HB([0-9])xp67_(ASAP7_75t_.*)$} [$master getName] -> drive flavour]} continue
    set buffer [[ord::get_db] findMaster BUFx${drive}_$flavour]
    if {$buffer eq "NULL" || [$buffer getWidth] != [$master getWidth]} continue
    $inst swapMaster $buffer
    incr swapped
  }
}
puts "revb: $swapped hold cells of the response bus turned into buffers in place"

# Find the east band
# The floorplan keeps a soft blockage along the upper east edge for these buffers. The capture band's blockage also
# reaches the east edge in the upper half, so the band must also start east of the core's middle.
set bands {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box xMax] != [$core xMax]} continue
  if {[$box yMin] >= ([$core yMin] + [$core yMax]) / 2 - 1 && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} { lappend bands $box }
}
if {[llength $bands] != 1} { utl::error FLW 93 "[llength $bands] soft bands along the upper east edge, one expected" }
set band [lindex $bands 0]
set band_x [expr {[microns [$band xMax]] - 0.5}]
puts [format "revb: east band %.2f to %.2f um in x, %.2f to %.2f um in y" [microns [$band xMin]] [microns [$band xMax]] [microns [$band yMin]] [microns [$band yMax]]]

# Buffer the pins
# One buffer drives at most 120 um of route. A BUFx4 then sees about 30 fF and gives an edge of about 70 ps at the slow corner.
# The first buffer stands in the band beside the pin. Repeaters follow at equal steps along the route, north through
# the band and then west to the first cell of the capture path. Each buffer takes over every load of the net before it.
# A buffer's output net must not share the buffer's name, since a netlist gives cells and nets one namespace and the
# parasitics of such a net do not reach its driver.
set reach 120.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_suffix]
set added 0
set buffer_counts [dict create]
foreach name $pin_order {
  if {$name eq ""} continue
  set bterm [$block findBTerm $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set net [$bterm getNet]
  set target [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [$target getAvgXY] found target_x target_y
  set target_x [microns $target_x]
  set target_y [microns $target_y]
  set rise [expr {$target_y - $pin_y}]
  set distance [expr {abs($rise) + abs($die_x1 - $target_x)}]
  set count [expr {max(1, int(ceil($distance / $reach)))}]
  dict incr buffer_counts $count
  regexp {^host_rsp_(data|tag)\[([0-9]+)\]$} $name -> field bit
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$k * $distance / $count}]
    if {$along <= abs($rise)} {
      lassign [list $band_x [expr {$pin_y + ($rise < 0 ? -$along : $along)}]] x y
    } else {
      lassign [list [expr {$band_x - ($along - abs($rise))}] $target_y] x y
    }
    set buffer [odb::dbInst_create $block $buffer_master revb_${field}_${bit}_$k]
    set output [odb::dbNet_create $block revb_${field}_${bit}_${k}_out]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr added
  }
}
global_connect
dict for {count ports} $buffer_counts { puts "revb: $ports pins with $count buffers" }
puts "revb: $added buffers added on the response bus"

# Route the moved pins and the buffers
# The pin moves leave wire estimates that stop repair (EST-0104), so the new nets are routed before repair starts.
global_route -end_incremental -verbose

# Free only the response bus for repair
# Every other cell and net is held by dont_touch, so repair reaches only the moved bus. The completion outputs need no
# repair at their new budget. The capture registers stay free so that hold cells can be put in front of them, and the
# scan flops are all dont_use, so none of them can be resized.
set free_cells [dict create]
set free_nets [dict create]
foreach name $pin_order {
  if {$name eq ""} continue
  set bterm [$block findBTerm $name]
  dict set free_nets [[$bterm getNet] getName] 1
  foreach inst [capture_path $bterm] {
    dict set free_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} { dict set free_nets [[$iterm getNet] getName] 1 }
    }
  }
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
foreach net [$block getNets] {
  if {[dict exists $free_nets [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "revb: repair may change [dict size $free_cells] cells and [dict size $free_nets] nets"

# Repair the free paths
# Setup first at the slow corner, then hold at the fast one with the HB delay cells freed, as in the base global route.
# Setup repair removes no buffer, so every base cell stays in the layout, and keeps 20 ps for the detours of the final
# global route. Repair works on global route estimates,
# because placement estimates put the base bus 61 ps short of hold at the fast corner where the routed wires meet it.
# The edits above leave nets marked stale, which only an estimate from placement clears (EST-0104), so one comes first.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_revb_ports "buffered"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*]
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# Name the repair cells
# Cells that repair added get the revision's prefix, so that the frozen checks can tell every added cell by its name.
set repair_index 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || [string match revb_* [$inst getName]]} continue
  $inst rename revb_repair_$repair_index
  incr repair_index
}
puts "revb: repair added $repair_index cells"

# Legalize only the new and widened cells
# Every base cell that kept its width is locked, swaps of flavour or of a hold cell for a buffer included, so the
# detailed placer moves none of them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $base_cells $name] master location status
  if {[[$inst getMaster] getName] ne $master} { lappend changed $inst }
  if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth] || [$inst getLocation] ne $location} {
    $inst setPlacementStatus PLACED
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} { $inst setPlacementStatus [lindex [dict get $base_cells $name] 2] }
}
check_placement -verbose

# Count the change
set added_count 0
set moved_count 0
set resized_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added_count
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {[$inst getLocation] ne $location} { incr moved_count }
  if {[[$inst getMaster] getName] ne $master} { incr resized_count }
}
puts "revb: $added_count cells added, $moved_count moved and $resized_count resized"

# Reroute the touched nets
# Every net on a new, moved or resized cell, and every moved pin's net, loses its wires and is routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach name $pin_order {
  if {$name ne ""} { dict set touched $name [[$block findBTerm $name] getNet] }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "revb: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $revb/global_route_congestion.rpt -verbose

# Time the routes
estimate_parasitics -global_routing
report_revb_ports "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $revb/global_route_electrical.rpt
report_checks -from [get_ports {host_rsp_data[*] host_rsp_tag[*]}] -path_delay max -scenes slow -fields {slew cap} -digits 1 > $revb/global_route.rpt
report_checks -from [get_ports {host_rsp_data[*] host_rsp_tag[*]}] -path_delay min -scenes fast -fields {slew cap} -digits 1 >> $revb/global_route.rpt
report_checks -to [get_ports {dev_cpl_valid dev_cpl_data[*]}] -path_delay max -scenes slow -fields {slew cap} -digits 1 >> $revb/global_route.rpt

check_constraints
write_db $revb/atu_revb_global_route.odb
puts "revb: wrote $revb/atu_revb_global_route.odb"
