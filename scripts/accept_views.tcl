# Hand-off view acceptance

set revision $::env(ACCEPT_REVISION)
set build $::env(ACCEPT_BUILD)
set corners $::env(ACCEPT_CORNERS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build
set failures 0

# Report one result
proc result {passed check message} {
  if {$passed} {
    puts "PASS $check: $message"
  } else {
    puts "FAIL $check: $message"
    incr ::failures
  }
}

# Read the kit and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $::env(ACCEPT_LEF)
puts "accept: read $::env(ACCEPT_LEF) for the $revision revision"

# Link the top
# The top has no timing library for physical work, so it links the abstract alone.
read_verilog scripts/accept_views/atu_top.v
link_design atu_top
set block [ord::get_db_block]
set inst [$block findInst u_atu]
set master [$inst getMaster]
set microns [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Place the block
# The margin is a multiple of the 6.144 um mesh period, so the reserved stripes stay on the chip mesh's pitch.
set margin 12.288
initialize_floorplan -die_area [list 0 0 [expr {$width / double($microns) + 2 * $margin}] [expr {$height / double($microns) + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width / double($microns) + 2 * $margin}] [expr {$height / double($microns) + 2 * $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_atu -location [list $margin $margin] -orientation R0
set box [$inst getBBox]
result [expr {[$inst isPlaced] && [$box xMin] == round($margin * $microns) && [$box yMin] == round($margin * $microns)}] placement \
  "u_atu at ([expr {[$box xMin] / double($microns)}], [expr {[$box yMin] / double($microns)}]), [expr {$width / double($microns)}] x [expr {$height / double($microns)}] um"

# Expect the side of each pin
# Revision B moves only the response data and tag, to the upper half of the east edge.
proc expected_side {name} {
  if {$::revision eq "revb" && ([string match host_rsp_data* $name] || [string match host_rsp_tag* $name])} {
    return east_upper
  }
  switch -glob $name {
    dev_* { return west }
    host_* { return north }
    ring_* - scan_* - test_mode - core_clk - core_rst_n { return south }
  }
  return unknown
}

# Find the side of each pin
set misplaced {}
set counts {}
set signal_pins 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$mterm getName]
  set pin [$iterm getBBox]
  set side inside
  if {[$pin xMin] == [$box xMin]} {
    set side west
  } elseif {[$pin xMax] == [$box xMax]} {
    set side east
    if {([$pin yMin] + [$pin yMax]) / 2 >= ([$box yMin] + [$box yMax]) / 2} { set side east_upper }
  } elseif {[$pin yMax] == [$box yMax]} {
    set side north
  } elseif {[$pin yMin] == [$box yMin]} {
    set side south
  }
  dict incr counts $side
  if {$side ne [expected_side $name]} {
    lappend misplaced "$name on $side, expected [expected_side $name]"
  }
}
puts "accept: pins by side: $counts"
result [expr {![llength $misplaced]}] pin_sides \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $signal_pins pins misplaced: [join [lrange $misplaced 0 9] {; }]" : "all $signal_pins pins on their edges"}]

# Find the supply pins
foreach name {VDD VSS} {
  set layers {}
  set mterm [$master findMTerm $name]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] { dict incr layers [[$geometry getTechLayer] getName] }
    }
  }
  result [expr {[dict exists $layers M8] && [dict exists $layers M9]}] supply_pins "$name has [expr {[dict size $layers] ? $layers : {no shapes}}]"
}

# Find the open M7 stripes
# The chip mesh needs 27 stripes of at least 32 M7 tracks, one every 96 tracks of 64 nm.
set closed {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M7"} {
    lappend closed [list [$obstruction xMin] [$obstruction xMax]]
  }
}
set stripes {}
set start 0
foreach lane [lsort -integer -index 0 $closed] {
  lassign $lane lane_start lane_end
  if {$lane_start > $start} { lappend stripes [list $start $lane_start] }
  set start [expr {max($start, $lane_end)}]
}
if {$start < $width} { lappend stripes [list $start $width] }
set narrow 0
set pitches {}
foreach stripe $stripes {
  if {[lindex $stripe 1] - [lindex $stripe 0] < 31 * 64 + 32} { incr narrow }
}
foreach first [lrange $stripes 0 end-1] second [lrange $stripes 1 end] {
  lappend pitches [expr {[lindex $second 0] - [lindex $first 0]}]
}
set pitches [lsort -unique $pitches]
result [expr {[llength $stripes] == 27 && !$narrow && $pitches eq {6144}}] m7_stripes \
  "[llength $stripes] open stripes, $narrow narrower than 32 tracks, pitches [join $pitches {, }] nm"

# Time the top and the block flat at each corner
# Each session reads one corner, since a model or a fast corner read with the slow one takes its slow latency.
# The corners run side by side, one core each.
foreach corner $corners {
  file delete $build/timing_$corner.status
  set commands {}
  foreach side {top flat} {
    lappend commands "ACCEPT_CORNER=$corner ACCEPT_SIDE=$side sta -no_splash -exit scripts/accept_views/timing.tcl > $build/${side}_$corner.log 2>&1"
  }
  exec sh -c "[join $commands { && }]; echo \$? > $build/timing_$corner.part && mv $build/timing_$corner.part $build/timing_$corner.status" &
  puts "accept: timing the top and the flat block at the $corner corner"
}
set deadline [expr {[clock seconds] + 3600}]
foreach corner $corners {
  while {![file exists $build/timing_$corner.status] && [clock seconds] < $deadline} { after 5000 }
  set status timeout
  if {[file exists $build/timing_$corner.status]} { set status [string trim [exec cat $build/timing_$corner.status]] }
  result [expr {$status eq "0"}] "timing $corner" "sessions ended with status $status, logs in $build"
}

# Read a table of figures
proc read_figures {file} {
  set figures {}
  if {![file exists $file]} { return $figures }
  set input [open $file]
  while {[gets $input line] >= 0} {
    lassign $line name direction setup hold
    dict set figures $name [list $direction $setup $hold]
  }
  close $input
  return $figures
}

# Compare the top with flat timing
# The clock-to-output arcs are tables over the load, so only the clock port's edge differs from flat timing,
# by 2 ps at most. The setup and hold arcs are single values, taken at an ideal edge on the pin, while the flat
# block sees the BUFx2 driver's edge, 150 ps slow on the most loaded response pins at SS, and its first gate
# is slower by up to 18 ps. A figure that is off by more than its tolerance has a wrong arc.
set tolerances {{input setup} 20.0 {input hold} 20.0 {output setup} 5.0}
foreach corner $corners {
  set top [read_figures $build/top_$corner.txt]
  set flat [read_figures $build/flat_$corner.txt]
  if {![dict size $top] || ![dict size $flat]} {
    result 0 "boundary $corner" "no figures to compare"
    continue
  }
  set worst {}
  set offs {}
  set mismatches {}
  dict for {name figures} $flat {
    lassign $figures direction flat_setup flat_hold
    if {![dict exists $top $name]} {
      lappend mismatches "$name missing at the top"
      continue
    }
    lassign [dict get $top $name] - top_setup top_hold
    foreach kind {setup hold} flat_value [list $flat_setup $flat_hold] top_value [list $top_setup $top_hold] {
      if {$flat_value eq "none" || $top_value eq "none"} {
        if {$flat_value ne $top_value} { lappend mismatches "$name $kind slack top $top_value flat $flat_value" }
        continue
      }
      set key "$direction $kind"
      set off [expr {$top_value - $flat_value}]
      if {![dict exists $worst $key] || $flat_value < [lindex [dict get $worst $key] 1]} {
        dict set worst $key [list $name $flat_value $top_value]
      }
      if {![dict exists $offs $key] || abs($off) > abs([lindex [dict get $offs $key] 1])} {
        dict set offs $key [list $name $off]
      }
      if {[dict exists $tolerances $key] && abs($off) > [dict get $tolerances $key]} {
        lappend mismatches [format "%s %s slack top %.1f flat %.1f ps, off by %.1f, tolerance %.0f" \
          $name $kind $top_value $flat_value $off [dict get $tolerances $key]]
      }
    }
  }
  dict for {key figures} $worst {
    lassign $figures name flat_value top_value
    lassign [dict get $offs $key] off_name off
    set judged [expr {[dict exists $tolerances $key] ? "tolerance [dict get $tolerances $key] ps" : "not judged"}]
    puts [format "accept: %s %-13s worst slack flat %8.1f top %8.1f ps (%s), largest offset %6.1f ps (%s), %s" \
      $corner $key $flat_value $top_value $name $off $off_name $judged]
  }
  result [expr {![llength $mismatches]}] "boundary $corner" \
    [expr {[llength $mismatches] ? "[llength $mismatches] figures out of tolerance: [join [lrange $mismatches 0 9] {; }]" : "[dict size $flat] ports within tolerance of flat timing"}]

  # Show what the model leaves out
  # With the block's derates, the model's setup and hold arcs lack the variation of the clock tree and the input
  # paths, and its one clock-to-output delay serves hold too. These offsets are reported for the top's margins.
  set top [read_figures $build/top_${corner}_ocv.txt]
  set flat [read_figures $build/flat_${corner}_ocv.txt]
  set offs {}
  dict for {name figures} $flat {
    lassign $figures direction flat_setup flat_hold
    if {![dict exists $top $name]} continue
    lassign [dict get $top $name] - top_setup top_hold
    foreach kind {setup hold} flat_value [list $flat_setup $flat_hold] top_value [list $top_setup $top_hold] {
      if {$flat_value eq "none" || $top_value eq "none"} continue
      set key "$direction $kind"
      set off [expr {$top_value - $flat_value}]
      if {![dict exists $offs $key] || $off > [lindex [dict get $offs $key] 1]} {
        dict set offs $key [list $name $off]
      }
    }
  }
  dict for {key figures} $offs {
    puts [format "accept: %s %-13s with the block's derates, the top is up to %6.1f ps more optimistic (%s)" $corner $key [lindex $figures 1] [lindex $figures 0]]
  }
}

# Verdict
if {$failures} {
  puts "accept: $failures checks failed"
  exit 1
}
puts "accept: the $revision views pass"
