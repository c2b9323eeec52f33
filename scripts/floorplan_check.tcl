# Floorplan and scan targets

if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  puts "floorplan_check: no database, set FLOORPLAN_DB to the stitched placement"
  exit 2
}
set revision [expr {[info exists ::env(FLOORPLAN_REVISION)] ? $::env(FLOORPLAN_REVISION) : "base"}]
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placement"}]
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "floorplan_check: $::env(FLOORPLAN_DB), revision $revision"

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

proc microns {value} { expr {double($value) / $::dbu} }
proc box_um {box} { list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] }

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization at the floorplan
# Scan flops count at the area of the plain flops that synthesis gave, so the figure is the one that sized the outline.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDFHx([0-9])_(.*)$} [$master getName] -> drive suffix]} {
    set master [[ord::get_db] findMaster DFFHQNx${drive}_$suffix]
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
if {$stage eq "final"} {
  puts [format "SKIP utilization: %.1f%% of the core with the tree and repair cells; the 50%% target is the starting figure and is judged on the placed database" $utilization]
} else {
  verdict utilization [expr {abs($utilization - 50) <= 1}] [format "%.1f%% of the core at the floorplan, target 50%%" $utilization]
}

# Outline
set core_aspect [expr {$core_height / $core_width}]
set die_aspect [expr {([lindex $die 3] - [lindex $die 1]) / ([lindex $die 2] - [lindex $die 0])}]
verdict outline [expr {abs($core_aspect - 1.25) <= 0.005 && abs($die_aspect - 1.25) <= 0.005}] \
  [format "core %.3f x %.3f um, height over width %.4f for the core and %.4f for the die, target 1.25" $core_width $core_height $core_aspect $die_aspect]

# Macros by role
set tc_ways {}
set wc_ways {}
set pending_banks {}
set tracker_banks {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp {wc_way|walk_cache} [$inst getName]]} { lappend wc_ways $inst } else { lappend tc_ways $inst }
    }
    fakeregfile_128x64 { lappend pending_banks $inst }
    fakeregfile_32x46 { lappend tracker_banks $inst }
  }
}
set macros [concat $tc_ways $wc_ways $pending_banks $tracker_banks]
verdict macro_count [expr {[llength $tc_ways] == 4 && [llength $wc_ways] == 2 && [llength $pending_banks] == 2 && [llength $tracker_banks] == 2}] \
  "[llength $tc_ways] TC ways, [llength $wc_ways] WC ways, [llength $pending_banks] pending banks, [llength $tracker_banks] tracker banks"

proc centre_x {inst} { lassign [box_um [$inst getBBox]] x0 y0 x1 y1; expr {($x0 + $x1) / 2} }
proc centre_y {inst} { lassign [box_um [$inst getBBox]] x0 y0 x1 y1; expr {($y0 + $y1) / 2} }
proc by_x {insts} { lsort -real -index 1 [lmap inst $insts {list $inst [centre_x $inst]}] }
proc orientations {insts} { lmap entry $insts {[lindex $entry 0] getOrient} }

# Macro orientations
# TC ways: left column MY above R180, right column R0 above MX. WC pair R180 and MX, and both regfile pairs MY and R0, west to east.
if {[llength $tc_ways] == 4} {
  set columns [by_x $tc_ways]
  set left [lsort -real -decreasing -index 1 [lmap entry [lrange $columns 0 1] {list [lindex $entry 0] [centre_y [lindex $entry 0]]}]]
  set right [lsort -real -decreasing -index 1 [lmap entry [lrange $columns 2 3] {list [lindex $entry 0] [centre_y [lindex $entry 0]]}]]
  set found [concat [orientations $left] [orientations $right]]
  verdict tc_orientation [expr {$found eq {MY R180 R0 MX}}] "left column top to bottom, then right column: $found, planned MY R180 R0 MX"
}
foreach {name insts planned} [list wc_orientation $wc_ways {R180 MX} pending_orientation $pending_banks {MY R0} tracker_orientation $tracker_banks {MY R0}] {
  if {[llength $insts] != 2} continue
  set found [orientations [by_x $insts]]
  verdict $name [expr {$found eq $planned}] "west to east: $found, planned $planned"
}

# Read pins meet at mid-height
if {[llength $tc_ways] == 4} {
  set read_y {}
  foreach inst $tc_ways {
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
      if {![string match {rd_out*} [[$iterm getMTerm] getName]]} continue
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set low [expr {min($low, $y0)}]
      set high [expr {max($high, $y1)}]
    }
    lappend read_y $low $high
  }
  set cluster_y0 [tcl::mathfunc::min {*}[lmap inst $tc_ways {lindex [box_um [$inst getBBox]] 1}]]
  set cluster_y1 [tcl::mathfunc::max {*}[lmap inst $tc_ways {lindex [box_um [$inst getBBox]] 3}]]
  set middle [expr {($cluster_y0 + $cluster_y1) / 2}]
  set read_low [tcl::mathfunc::min {*}$read_y]
  set read_high [tcl::mathfunc::max {*}$read_y]
  verdict tc_read_pins [expr {$read_low < $middle && $read_high > $middle && $read_high - $read_low < 0.5 * ($cluster_y1 - $cluster_y0)}] \
    [format "read pins span %.1f to %.1f um around the cluster's mid-height %.1f um" $read_low $read_high $middle]
}

# Macro regions
if {[llength $macros] == 10} {
  set tc_west [tcl::mathfunc::min {*}[lmap inst $tc_ways {lindex [box_um [$inst getBBox]] 0}]]
  set tc_east [tcl::mathfunc::max {*}[lmap inst $tc_ways {lindex [box_um [$inst getBBox]] 2}]]
  set tc_top [tcl::mathfunc::max {*}[lmap inst $tc_ways {lindex [box_um [$inst getBBox]] 3}]]
  set device_band [expr {$tc_west - $core_x0}]
  verdict tc_region [expr {$device_band >= 20 && $device_band <= 30}] [format "the TC cluster starts %.1f um from the west edge, beside the device band" $device_band]
  set ok 1
  foreach inst $tracker_banks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 < $tc_top - 0.1 || $x0 < $tc_west || $x1 > $tc_east} { set ok 0 }
  }
  verdict tracker_region $ok "the tracker banks stand above the TC cluster in the north-west"
  set ok 1
  foreach inst $pending_banks {
    if {[centre_y $inst] < ($core_y0 + $core_y1) / 2 || [lindex [box_um [$inst getBBox]] 0] < $tc_east} { set ok 0 }
  }
  verdict pending_region $ok "the pending banks stand in the north, east of the TC cluster"
  set ok 1
  foreach inst $wc_ways {
    if {[centre_y $inst] > ($core_y0 + $core_y1) / 2 || [centre_x $inst] < ($core_x0 + $core_x1) / 2} { set ok 0 }
  }
  set wc_east [tcl::mathfunc::max {*}[lmap inst $wc_ways {lindex [box_um [$inst getBBox]] 2}]]
  verdict wc_region [expr {$ok && $core_x1 - $wc_east < 0.1}] [format "the WC pair stands in the south-east, %.3f um from the east edge" [expr {$core_x1 - $wc_east}]]
}

# Halos and channels
# No row may enter a macro's 2 um halo, and a row beside a macro is either absent or at least 14 um long.
set halo 2.0
set rows_in_halo 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$rx0 < $x1 + $halo - 1e-3 && $rx1 > $x0 - $halo + 1e-3 && $ry0 < $y1 + $halo - 1e-3 && $ry1 > $y0 - $halo + 1e-3} {
      incr rows_in_halo
    }
  }
}
verdict halo [expr {$rows_in_halo == 0}] "$rows_in_halo rows enter a macro halo of $halo um"
set short_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  if {$rx1 - $rx0 < 14.0} { incr short_rows }
}
verdict rows [expr {$short_rows == 0}] "$short_rows row segments are shorter than 14 um"

# Response capture and blockages
# Each response port's register sits in the band of rows under the north pins; in the base it also lies within 3 um of its pin in x.
# Revision B moves the data and tag pins to the east edge and leaves the registers where they are.
set band_rows 17
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_bottom [expr {$core_y1 - $band_rows * $row_height - 1e-3}]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_rsp_in/line_(data|tag)\\\[([0-9]+)\\\]} $name -> field bit]} {
    dict set registers "host_rsp_$field\[$bit\]" $inst
  } elseif {[regexp {^u_rsp_in/line_(err|valid)\$} $name -> field]} {
    dict set registers host_rsp_$field $inst
  } elseif {[regexp {^u_rsp_in/ready\$} $name]} {
    dict set registers host_rsp_ready $inst
  }
}
set capture_faults {}
set capture_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match host_rsp_* $name]} continue
  incr capture_ports
  if {![dict exists $registers $name]} { lappend capture_faults "$name has no register"; continue }
  lassign [box_um [[dict get $registers $name] getBBox]] x0 y0 x1 y1
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
  set pin_x [expr {($px0 + $px1) / 2}]
  if {$y0 < $band_bottom} { lappend capture_faults [format "%s register at y %.2f under the band" $name $y0] }
  if {$revision ne "b" && ($pin_x < $x0 - 3.0 || $pin_x > $x1 + 3.0)} {
    lappend capture_faults [format "%s register at x %.2f to %.2f, pin at %.2f" $name $x0 $x1 $pin_x]
  }
}
set capture_band 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {[$blockage isSoft] && abs($y1 - $core_y1) < 0.1 && abs($x1 - $core_x1) < 0.1 && abs($y0 - $band_bottom) < 0.1} { incr capture_band }
}
verdict response_capture [expr {$capture_ports == 524 && ![llength $capture_faults] && $capture_band == 1}] \
  "[expr {$capture_ports - [llength $capture_faults]}] of $capture_ports response registers in the band of $band_rows rows under the north pins, $capture_band band blockage[expr {[llength $capture_faults] ? "; [join [lrange $capture_faults 0 4] {; }]" : ""}]"
set soft 0
set east_band 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {![$blockage isSoft] || abs($y1 - $core_y1) < 0.1} continue
  if {abs($x1 - $core_x1) < 0.1 && $y0 >= ($core_y0 + $core_y1) / 2 - 0.1} {
    incr east_band
  } else {
    incr soft
  }
}
verdict channel_mouths [expr {$soft >= 3}] "$soft soft blockages over channel mouths"
verdict east_band [expr {$east_band == 1}] "$east_band low-density band along the upper east edge"

# Pin sides
# Device channels west, host channels north, ring, scan, clocks and resets south. In revision B the response bus and its tag use the upper east edge.
lassign $die die_x0 die_y0 die_x1 die_y1
set misplaced {}
set counts [dict create west 0 north 0 south 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$revision eq "b" && [regexp {^host_rsp_(data|tag)\[} $name]} {
    set planned east
  } elseif {[string match dev_* $name]} {
    set planned west
  } elseif {[string match host_* $name]} {
    set planned north
  } else {
    set planned south
  }
  set side none
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {$x0 <= $die_x0 + 1e-3} { set side west }
      if {$x1 >= $die_x1 - 1e-3} { set side east }
      if {$y0 <= $die_y0 + 1e-3} { set side south }
      if {$y1 >= $die_y1 - 1e-3} { set side north }
      if {$side eq "east" && $y0 < ($die_y0 + $die_y1) / 2} { set side lower_east }
    }
  }
  if {$side ne $planned} { lappend misplaced "$name on $side, planned $planned" }
  if {[dict exists $counts $side]} { dict incr counts $side }
}
verdict pin_sides [expr {![llength $misplaced]}] "[dict get $counts west] west, [dict get $counts north] north, [dict get $counts south] south, [dict get $counts east] east[expr {[llength $misplaced] ? "; [join [lrange $misplaced 0 4] {; }]" : ""}]"

# Routing layers
# Signal pins and wires stay on M1 to M7, and the flow limits its routing to M7.
set m7_level [[$tech findLayer M7] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $m7_level} { incr high_shapes }
    }
  }
}
# Routed wires are read with the wire decoder: each path names its layer, and each via its top layer.
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set via_opcodes [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $wire_opcodes} {
      if {[[$decoder getLayer] getRoutingLevel] > $m7_level} { incr high_shapes }
    } elseif {$opcode in $via_opcodes} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[[$via getTopLayer] getRoutingLevel] > $m7_level} { incr high_shapes }
    }
  }
}
set setting ""
set setup [open flow/setup.tcl]
regexp -line {set_routing_layers -signal (\S+)} [read $setup] -> setting
close $setup
verdict routing_layers [expr {$high_shapes == 0 && [regexp {^M[12]-M7$} $setting]}] "$high_shapes signal shapes above M7 in $routed_nets routed nets, flow signal layers $setting"

# M7 reservation
# Tracks 32 to 63 of every 96 are covered by obstructions and carry none of the block's own shapes.
set m7 [$tech findLayer M7]
set tracks [lmap x [[$block findTrackGrid $m7] getGridX] {microns $x}]
set half_width [expr {[microns [$m7 getWidth]] / 2}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend reserved [box_um $box]
}
set wrong 0
set blocked 0
set index 0
foreach x $tracks {
  set covered 0
  foreach box $reserved {
    lassign $box x0 y0 x1 y1
    if {$x - $half_width >= $x0 - 1e-3 && $x + $half_width <= $x1 + 1e-3 && $y0 <= $die_y0 + 1e-3 && $y1 >= $die_y1 - 1e-3} { set covered 1 }
  }
  set planned [expr {$index % 96 >= 32 && $index % 96 < 64}]
  if {$covered != $planned} { incr wrong }
  incr blocked $covered
  incr index
}
set own_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $m7} continue
      lassign [box_um $shape] sx0 sy0 sx1 sy1
      foreach box $reserved {
        lassign $box x0 y0 x1 y1
        if {$sx0 < $x1 && $sx1 > $x0} { incr own_shapes }
      }
    }
  }
}
verdict m7_reservation [expr {$wrong == 0 && $own_shapes == 0}] \
  [format "%d of %d tracks reserved (%.1f%%), %d tracks off the 32-in-96 pattern, %d supply shapes in the stripes" $blocked [llength $tracks] [expr {100.0 * $blocked / max([llength $tracks], 1)}] $wrong $own_shapes]

# Scan chains
# Each chain runs from scan_in through SI and QN to scan_out on one clock, chains 0 to 14 on core_clk and chain 15 on ring_clk.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc flop_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]] != 1} { return "" }
    set net [$input getNet]
  }
  return ""
}
# Follow a scan path through the hold and repair buffers on it
# Returns the next SI pin's instance, or the scan_out port, or nothing.
proc scan_successor {net} {
  set visited {}
  set nets [list $net]
  set found {}
  while {[llength $nets] && [llength $visited] < 256} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $visited} continue
    lappend visited $net
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] $net] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $net]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set chained [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set planned [expr {$chain < 15 ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set reached_out 0
  while {1} {
    set next ""
    set stages 0
    foreach successor [scan_successor $net] {
      lassign $successor kind object
      if {$kind eq "flop"} { set next $object; incr stages }
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} { set reached_out 1; incr stages }
    }
    if {$stages > 1} { lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]" }
    if {$next eq ""} break
    if {[dict exists $chained $next]} { lappend chain_faults "chain $chain loops"; break }
    dict set chained $next $chain
    if {[clock_port [$next findITerm CLK]] ne $planned} { lappend chain_faults "chain $chain holds [$next getName] off $planned" }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$last eq "" || !$reached_out} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
  if {$last ne ""} {
    set driver [flop_driver [$last findITerm D]]
    if {$driver ne "" && [clock_port [$driver findITerm CLK]] ne $planned} {
      lappend chain_faults "chain $chain ends on the synchronizer first stage [$last getName]"
    }
  }
  lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan_chains [expr {![llength $chain_faults] && $unchained == 0 && $spread <= 1}] \
  "lengths $lengths, $unchained scan flops outside the chains[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
