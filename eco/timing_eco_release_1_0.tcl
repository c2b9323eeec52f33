# Timing ECO of release 1.0, with clock tree mending

source flow/setup.tcl

# Add the fast corner
# Setup, slew and capacitance are judged at the slow corner and hold at the fast one, as after the tree.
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

read_stage detail_route
set block [ord::get_db_block]

# Match sign-off's names
# The tree builder escapes the slashes in the names that it derives from hierarchical nets, and sign-off drops those escapes before it extracts.
# The names are plain while the SPEF is in use and are given back before the database is written.
set escaped_names {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regsub -all {\\/} $name / plain]} continue
  if {![$object rename $plain]} {
    utl::error FLW 70 "$name cannot be renamed $plain, which is taken"
  }
  lappend escaped_names [list $object $name]
}
puts "flow: [llength $escaped_names] names lose their escaped slashes"

set ::clock_tree_built 1
read_constraints func 0

# Read sign-off's parasitics
# Nets that the repair changes fall back to placement estimates, so those are made first and the SPEF then replaces them on every routed net.
# The constraints are read again on the extracted wires, since the SDC picks the reference register of the port budgets by the arrivals
# that it sees, and the SPEF once more after them, since a load set later would not reach the reduced nets.
set parasitics [expr {[info exists ::env(FLOW_ECO_PARASITICS)] ? $::env(FLOW_ECO_PARASITICS) : "build/signoff/route/parasitics"}]
proc read_parasitics {parasitics} {
  foreach scene {slow fast} corner {SS FF} {
    set spef $parasitics/$corner.spef
    if {![file exists $spef]} {
      utl::error FLW 71 "$spef is missing"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $scene $spef
    sta::set_path_divider /
    puts "flow: read $spef for the $scene corner"
  }
}
estimate_parasitics -placement
read_parasitics $parasitics
read_constraints func 0
read_parasitics $parasitics

# Hold the SPEF to the database
# A loaded net without parasitics means a SPEF of another layout.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set unannotated 0
foreach line [split $annotation \n] {
  set iterm [$block findITerm [string trim $line]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set loads [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
  if {$loads} { incr unannotated }
}
if {$unannotated} {
  utl::error FLW 72 "$unannotated loaded nets have no parasitics in $parasitics"
}
puts "flow: every loaded net is annotated"

proc report_scene_slacks {when} {
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts [format "flow: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $scene \
      [expr {1e12 * min(0, [sta::worst_slack_scene $corner max])}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * min(0, [sta::worst_slack_scene $corner min])}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  puts "flow: $when, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
}

# Mend the clock tree
# The routed tree of run r13, before any ECO, already broke two clock limits that sign-off holds: clock pin slew at TT
# (88 ps against 60 on the far registers of two walker leaf nets, whose wires, not their drivers, make the slew), and the
# port register bar (registers under three branch buffers that each drive 42 to 47 fF, with output slews of 57 to 62 ps,
# arrive 53 ps after the mean at SS, against 45.5). Both are mended at their cause, at the slow corner, which is the worst:
# a clock buffer whose output slew exceeds 45 ps is overloaded and takes the strongest buffer of its flavor, and a leaf
# net whose worst register clock pin slew exceeds 55 ps (about 53 ps at TT) gives those of its registers whose slew
# exceeds 45 ps a buffer of their own, placed among them. Only the registers' clock pins count; the clock gates'
# pins, which sign-off does not hold to the limit, are left alone. The figures before and after go to the log.
proc clock_pin_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^S?DFF|^SDF} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne ""} { dict set slews $pin $slew }
  }
  return $slews
}
proc report_clock_figures {when} {
  set worst 0
  set worst_pin ""
  dict for {pin slew} [clock_pin_slews] {
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  puts [format "flow: %s, worst clock pin slew %.1f ps at the slow corner, on %s" $when $worst $worst_pin]
}
proc pin_centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}
proc stronger_buffer {master} {
  if {![regexp {^BUFx(12f?|16f)_ASAP7_75t_(\w+)$} $master -> size flavor]} { return "" }
  return BUFx24_ASAP7_75t_$flavor
}
proc mend_clock_tree {} {
  set block [ord::get_db_block]
  report_clock_figures "before mending the clock tree"
  # Overloaded drivers
  set upsized 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ BUFx1*"] {
    set master [get_property $cell ref_name]
    set stronger [stronger_buffer $master]
    if {$stronger eq ""} continue
    set output [[sta::sta_to_db_inst $cell] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set slew [get_property [get_pins -of_objects $cell -filter "direction == output"] slew_max]
    if {$slew eq "" || $slew <= 45} continue
    replace_cell $cell $stronger
    puts [format "flow: clock driver %s, output slew %.1f ps, %s to %s" [get_full_name $cell] $slew $master $stronger]
    incr upsized
  }
  # The swaps change cells outside the resizer, which would refuse to start on the nets that they leave without
  # parasitics (EST-0104). Their wires are unchanged until they are routed again, so every net takes sign-off's
  # parasitics once more, over fresh estimates.
  if {$upsized} {
    estimate_parasitics -placement
    read_parasitics $::parasitics
  }
  # Far registers of slow leaf nets
  set far {}
  dict for {pin slew} [clock_pin_slews] {
    if {$slew <= 45} continue
    dict lappend far [get_nets -of_objects $pin] [list $pin $slew]
  }
  set split 0
  dict for {net entries} $far {
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    if {$worst <= 55} continue
    set pins [lmap entry $entries {lindex $entry 0}]
    set name eco_clock_split_$split
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
      -location [pin_centroid $pins] -buffer_name $name -net_name ${name}_net]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "flow: clock net %s, worst clock pin slew %.1f ps, %d registers moved to %s" [get_full_name $net] $worst [llength $pins] [$buffer getName]]
    incr split
  }
  puts "flow: $upsized clock drivers take a stronger buffer and $split leaf nets are split"
  report_clock_figures "after mending the clock tree"
}

# Skew the clocks of failing setup endpoints
# The setup family of runs r12 and r13 (walk_pasid_q to the fill registers of u_walk_ctl, -23.4 ps at SS) is a PASID
# compare across all walkers with a launch clock 37 ps later than its capture clock after pessimism removal, and
# sizing alone gained 4 ps there. The fill registers launch paths with 260 ps or more of setup slack and capture with
# 40 ps or more of hold slack at FF, so their clock can come later. A register whose setup slack is under 10 ps, whose
# own paths keep at least 100 ps, and whose hold slack at FF is at least 30 ps, gets a buffer in its clock; the registers
# of one leaf net share it. The buffer adds about 20 ps at SS, and the hold repair below mends what it takes.
proc skew_setup_endpoints {} {
  set groups {}
  set skipped 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 10} continue
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set output [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
    if {$clock_pin eq "" || $output eq ""} { incr skipped; continue }
    set out_slack [get_property $output slack_max]
    set hold_slack [get_property $pin slack_min]
    if {$out_slack eq "" || $hold_slack eq "" || $out_slack < 100 || $hold_slack < 30} { incr skipped; continue }
    dict lappend groups [get_nets -of_objects $clock_pin] $clock_pin
  }
  set count 0
  set registers 0
  dict for {net pins} $groups {
    set name eco_skew_$count
    set buffer [sta::sta_to_db_inst [insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [pin_centroid $pins] -buffer_name $name -net_name ${name}_net]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts "flow: [llength $pins] registers of [get_full_name $net] take the clock buffer [$buffer getName]"
    incr count
    incr registers [llength $pins]
  }
  puts "flow: $registers registers on $count leaf nets take a clock buffer for setup, $skipped failing endpoints keep their clock"
  report_scene_slacks "after the clock changes"
}

# Report the routed timing
set report $build/eco.rpt
set stream [open $report w]
puts $stream "Before the ECO"
close $stream
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scene_slacks "before the ECO"

# Record the placement and the connections
set placement {}
foreach inst [$block getInsts] {
  dict set placement $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections $net [net_pins $net] }
}

# Repair
# Slew and capacitance first, then setup at the slow corner, then hold at the fast one with the HB delay cells freed as at global route.
# Setup keeps 10 ps in hand for the changed nets, which carry placement estimates until they are routed.
# Setup is repaired by sizing and swaps alone. Buffering and cloning would build trees from global routes that a routed database
# does not hold (RSZ-0074), and buffer removal would merge two detailed routes.
global_route -start_incremental
mend_clock_tree
skew_setup_endpoints
repair_design
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_buffering -skip_gate_cloning -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*]
report_scene_slacks "after repair"
report_clock_figures "after repair"

# Report the repaired timing
# Changed nets carry placement estimates here.
set stream [open $report a]
puts $stream "After repair"
close $stream
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count the changes
set added {}
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $placement $inst]} {
    dict set added $inst 1
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $placement $inst] 0]} {
    dict set resized $inst 1
  }
}
puts "flow: repair added [dict size $added] cells and resized [dict size $resized]"

# Legalize the new and resized cells
# Every other cell is locked for the placer, so that the routes around it stay valid, and then gets back its own status.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $added $inst] || [dict exists $resized $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets to route again
# A net is routed again when one of its cells is new, resized or moved, or when its pins changed. The resizer has already
# destroyed the wires of the nets that it changed, so most of these have none left.
set moved 0
set touched_nets {}
set changed_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $placement $inst]} {
    lassign [dict get $placement $inst] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
    if {![dict exists $resized $inst]} { incr moved }
  }
  lappend changed_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets $net 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $connections $net] || [dict get $connections $net] ne [net_pins $net]} { dict set touched_nets $net 1 }
}
set rewired 0
foreach net [dict keys $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "flow: [llength [dict keys $touched_nets]] nets to route again, $rewired of them had wires, $moved unchanged cells moved"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt -verbose

# Keep the clock wires
# Read back from the database, the routes of the clock nets with a non-default rule break that rule's spacing to the
# rails at their pins, which the router cannot repair (819 violations on 185 of r13's 202 such nets, unchanged for 60
# passes). Those routes met the default rules when they were made, so the nets that keep their wires are routed here
# under the default rules and get their rule back before the database is written; nets that lost their wires keep
# their rule and are routed under it. Run r13's second ECO routed the rule nets again, which left the clock figures
# as they were (the sign-off of its routed database before the ECO read the same port skew and clock pin slew).
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  lappend rule_nets [list $net $rule]
  $net setNonDefaultRule NULL
}
puts "flow: [llength $rule_nets] clock nets with a non-default rule keep their wires and are routed under the default rules"

# Free the nets of the cells that abut a changed cell
# Their pins are the ones that DRT-1231 names. Clock nets keep their wires: should one of their pins lose its access
# point, the loop below frees that net alone. The freed nets keep their guides.
set rows {}
foreach inst [$block getInsts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {4 * $site_width}]
set freed_nets {}
foreach inst $changed_cells {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set freed_nets $net 1 }
    }
  }
}
set freed 0
foreach net [dict keys $freed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
puts "flow: $freed more nets lose their wires, of [dict size $freed_nets] on neighbours of changed cells"

# Route in detail
# The router starts from the routed nets but still works over the whole block in its first two passes, so it needs about the
# memory of the route stage. Should it stop with DRT-1231 on a pin whose net kept its wires, that net loses its wires too,
# and the router runs again from pin access. The first run stops after 24 passes (r13's ECO routes ended in six): should
# violations remain, the nets that they name lose their wires and the router runs again, to its end.
set_thread_count $::env(FLOW_THREADS)
set passes {}
if {[info exists ::env(FLOW_ROUTE_END_ITER)] && $::env(FLOW_ROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(FLOW_ROUTE_END_ITER)]
  puts "flow: detailed routing stops after pass $::env(FLOW_ROUTE_END_ITER)"
}
proc count_violations {report} {
  if {![file exists $report]} { return 0 }
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $violations
}
set drc_report $build/eco_drc.rpt
file delete $drc_report
set capped [expr {$passes eq ""}]
for {set attempt 1} {1} {incr attempt} {
  set these_passes [expr {$capped ? [list -droute_end_iter 24] : $passes}]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$these_passes} message]
  set route_log [utl::teeStringEnd]
  if {!$failed && $capped && [count_violations $drc_report]} {
    if {$attempt == 3} {
      utl::error FLW 78 "detailed routing left [count_violations $drc_report] violations after 24 passes, three times"
    }
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline -line {net:(\S+)} [read $stream]]]
    close $stream
    set lost 0
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr lost
    }
    puts "flow: [count_violations $drc_report] violations remain after 24 passes, $lost nets that they name lose their wires"
    set capped 0
    continue
  }
  if {!$failed} break
  set pins [regexp -all -inline -line {DRT-1231\]\s+Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || $pins eq ""} {
    utl::error FLW 73 "detailed routing failed: $message"
  }
  foreach {match pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 74 "DRT-1231 names $pin_name, which is on no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "flow: $pin_name has no access point, its net [[$iterm getNet] getName] loses its wires"
  }
}

# Give the clock nets their rules back
foreach entry $rule_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# Count the violations
set violations [count_violations $drc_report]
puts "flow: $violations routing violations after the ECO"
if {$violations} {
  if {$passes eq ""} {
    utl::error FLW 75 "detailed routing left $violations violations after the ECO"
  }
  utl::warn FLW 76 "detailed routing stopped early and left $violations violations"
}

# Check antennas
check_antennas -report_file $build/eco_antennas.rpt

check_constraints

# Give back the escaped names
foreach entry $escaped_names {
  lassign $entry object name
  if {![$object rename $name]} {
    utl::error FLW 77 "$name cannot be given back, which is taken"
  }
}
write_db $build/eco.odb
puts "flow: wrote $build/eco.odb"
