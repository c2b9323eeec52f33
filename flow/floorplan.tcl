# Nanton-ATU floorplan

source flow/setup.tcl
read_stage synth
read_constraints func
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized area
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

# Derive the outline
# The core holds cells, taps and macros at 50%, with the wide side north-south. Taps depend on the outline, so the estimate is taken twice.
set utilization 0.50
set aspect 1.25
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$vt_suffix]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_pitch 25.0
set tap_area_total 0.0
foreach pass {1 2} {
  set core_area [expr {($cell_area + $macro_area + $tap_area_total) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {int($core_width * $aspect / $row_height)}]
  set tap_area_total [expr {$rows * ($core_width / $tap_pitch + 2) * $tap_area}]
}

# Snap the outline to sites and rows
# Of the widths within ten sites of the estimate, the one whose snapped height comes closest to 1.25 is taken.
set best_error 1.0
set sites [expr {round($core_width / $site_width)}]
for {set count [expr {$sites - 10}]} {$count <= $sites + 10} {incr count} {
  set width [expr {$count * $site_width}]
  set height [expr {round($width * $aspect / $row_height) * $row_height}]
  set error [expr {abs($height / $width - $aspect)}]
  if {$error < $best_error} {
    set best_error $error
    set core_width $width
    set core_height $height
  }
}
puts [format "flow: cell area %.1f um2, macro area %.1f um2, tap estimate %.1f um2" $cell_area $macro_area $tap_area_total]
puts [format "flow: core %.3f x %.3f um (aspect %.4f) for %.0f%% utilization" $core_width $core_height [expr {$core_height / $core_width}] [expr {100 * $utilization}]]

# Lay out die and rows
# The die margin is 2.16 um north and south, one row height and one M4 pitch in common, and 1.728 um east and west, so the die keeps the core's 1.25:1.
set margin_y 2.16
set margin_x [expr {$margin_y / $aspect}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the macros
set tc_ways {}
set wc_ways {}
set pending_banks {}
set tracker_banks {}
foreach entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram_256x128 {
      if {[regexp {wc_way|walk_cache} [$inst getName]]} {
        lappend wc_ways $inst
      } else {
        lappend tc_ways $inst
      }
    }
    fakeregfile_128x64 { lappend pending_banks $inst }
    fakeregfile_32x46 { lappend tracker_banks $inst }
    default {
      if {[[$inst getMaster] isBlock]} { utl::error FLW 10 "unplanned macro [$inst getName] of $master" }
    }
  }
}
foreach {group count} [list tc_ways 4 wc_ways 2 pending_banks 2 tracker_banks 2] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 11 "expected $count macros in $group, found [llength [set $group]]"
  }
}
puts "flow: TC ways [lmap inst $tc_ways {$inst getName}]"
puts "flow: WC ways [lmap inst $wc_ways {$inst getName}]"
puts "flow: pending banks [lmap inst $pending_banks {$inst getName}]"
puts "flow: tracker banks [lmap inst $tracker_banks {$inst getName}]"

# Place a macro on the site grid with its pins on M4 tracks
# Mirrored copies need a half-pitch shift in y, which place_macro alone does not give.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_pitch [expr {double([lindex [$m4_grid getGridPatternY 0] 2]) / $dbu}]
set m4_origin [expr {double([lindex [$m4_grid getGridPatternY 0] 0]) / $dbu}]
proc place_macro_on_grid {inst x y orient} {
  global dbu core_x0 site_width m4_pitch m4_origin
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL"} break
  }
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
  set shift [expr {ceil(($pin_y - $m4_origin) / $m4_pitch - 1e-6) * $m4_pitch + $m4_origin - $pin_y}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y + $shift) * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Plan the regions
# A row between a macro and its east or west neighbour is either absent or at least 14 um long after the 2 um halos and the snap to sites, so every row keeps its taps.
set halo 2.0
set min_gap [expr {14.0 + 2 * $halo + 2 * $site_width}]
set ram_width [expr {double([[[lindex $tc_ways 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $tc_ways 0] getMaster] getHeight]) / $dbu}]
set pending_height [expr {double([[[lindex $pending_banks 0] getMaster] getHeight]) / $dbu}]
set tracker_width [expr {double([[[lindex $tracker_banks 0] getMaster] getWidth]) / $dbu}]
set device_band 25.0
set tc_channel 26.0
set wc_channel $min_gap
set ring_strip 24.0
set host_strip 20.0

# Place the TC cluster
# Two columns of two ways face one channel, and the read pins of all four meet at mid-height, where Q2 to Q4 sit.
lassign $tc_ways tc0 tc1 tc2 tc3
set tc_left [expr {$core_x0 + $device_band}]
set tc_right_column [expr {$tc_left + $ram_width + $tc_channel}]
place_macro_on_grid $tc1 $tc_left $core_y0 R180
place_macro_on_grid $tc3 $tc_right_column $core_y0 MX
place_macro_on_grid $tc0 $tc_left [lindex [macro_box $tc1] 3] MY
place_macro_on_grid $tc2 $tc_right_column [lindex [macro_box $tc3] 3] R0
set tc_top [lindex [macro_box $tc0] 3]
set tc_east [lindex [macro_box $tc2] 2]
set tc_channel_x0 [lindex [macro_box $tc0] 2]
set tc_channel_x1 [lindex [macro_box $tc2] 0]
set tc_mid [expr {([lindex [macro_box $tc1] 3] + [lindex [macro_box $tc0] 1]) / 2}]

# Place the tracker banks
# They sit on the TC cluster above its channel, facing a channel of their own.
lassign $tracker_banks tracker0 tracker1
set tracker_x [expr {($tc_channel_x0 + $tc_channel_x1) / 2 - $tracker_width - $min_gap / 2}]
place_macro_on_grid $tracker0 $tracker_x $tc_top MY
place_macro_on_grid $tracker1 [expr {[lindex [macro_box $tracker0] 2] + $min_gap}] $tc_top R0

# Place the pending banks
# They sit east of the TC cluster below the host strip, facing a channel, between the lookup and the walkers.
lassign $pending_banks pending0 pending1
set pending_x [expr {$tc_east + $min_gap}]
set pending_y [expr {$core_y1 - $host_strip - $pending_height}]
place_macro_on_grid $pending0 $pending_x $pending_y MY
place_macro_on_grid $pending1 [expr {[lindex [macro_box $pending0] 2] + $min_gap}] $pending_y R0

# Place the WC pair
# The pair stands flush with the east edge above the ring strip, facing a channel, with its read pins at the top toward the walkers.
lassign $wc_ways wc0 wc1
set wc1_x [expr {$core_x1 - $ram_width - $site_width}]
set wc_y [expr {$core_y0 + $ring_strip}]
place_macro_on_grid $wc1 $wc1_x $wc_y MX
place_macro_on_grid $wc0 [expr {$wc1_x - $wc_channel - $ram_width}] $wc_y R180
set wc_channel_x0 [lindex [macro_box $wc0] 2]
set wc_channel_x1 [lindex [macro_box $wc1] 0]
set wc_bottom [lindex [macro_box $wc0] 1]
set wc_top [lindex [macro_box $wc0] 3]
set ring_gap [expr {[lindex [macro_box $wc0] 0] - $tc_east}]
if {$ring_gap < $min_gap} {
  utl::error FLW 13 [format "the TC cluster and the WC pair stand %.2f um apart, under %.1f um" $ring_gap $min_gap]
}

foreach inst [concat $tc_ways $tracker_banks $pending_banks $wc_ways] {
  puts [format "flow: %-40s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] {*}[lrange [macro_box $inst] 0 1]]
}

# Cut rows and insert taps
tapcell -distance $tap_pitch -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $halo -halo_width_y $halo

# Keep the channel mouths open
# Soft blockages stop the placer from filling the ends of the long channels, where their routes leave over the macros.
set mouth 6.0
create_blockage -soft -region [list [expr {$tc_channel_x0 + $halo}] [expr {$tc_top - $mouth}] [expr {$tc_channel_x1 - $halo}] $tc_top]
create_blockage -soft -region [list [expr {$wc_channel_x0 + $halo}] [expr {$wc_top - $mouth}] [expr {$wc_channel_x1 - $halo}] $wc_top]
create_blockage -soft -region [list [expr {$wc_channel_x0 + $halo}] $wc_bottom [expr {$wc_channel_x1 - $halo}] [expr {$wc_bottom + $mouth}]]

# Keep the upper east edge sparse
# Revision B brings the response bus in on this edge, to the capture registers in the band under the north pins, and its buffers need room
# between those pins and the band. The band along the edge runs from mid-height to the capture band (flow/capture.tcl).
# It is a soft blockage, since the detailed placer treats a partial one as hard and fails on the taps under it (DPL-0004).
source flow/capture.tcl
set east_band 10.0
set capture_bottom [expr {$core_y1 - $capture_rows * $row_height}]
create_blockage -soft -region [list [expr {$core_x1 - $east_band}] [expr {($core_y0 + $core_y1) / 2}] $core_x1 $capture_bottom]

# Reserve M7 for the chip mesh
# Vertical stripes of 32 tracks in every 96 across the die stay free of the block's own wires.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_width [$m7 getWidth]
set stripes 0
for {set first 32} {$first < [llength $m7_tracks]} {incr first 96} {
  set last [expr {min($first + 31, [llength $m7_tracks] - 1)}]
  odb::dbObstruction_create $block $m7 \
    [expr {[lindex $m7_tracks $first] - $m7_width / 2}] 0 \
    [expr {[lindex $m7_tracks $last] + $m7_width / 2}] [[$block getDieArea] yMax]
  incr stripes
}
puts "flow: $stripes M7 stripes reserved over [llength $m7_tracks] tracks"

# Place the pins
# Each group is spread evenly over its span of the edge on the edge's track grid, with one empty slot between groups.
# West pins lie on M4 and count from the south, north and south pins lie on M5 and count from the west.
set pin_depth 0.192
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name || [string first "$name\[" $bit] == 0} { lappend bits $bit }
  }
  if {![llength $bits]} { utl::error FLW 15 "no port matches $name" }
  lsort -dictionary $bits
}
proc place_edge_pins {edge from to groups} {
  global dbu die_width die_height pin_depth m4_grid m5_grid
  set names {}
  foreach group $groups {
    if {[llength $names]} { lappend names "" }
    foreach port $group { lappend names {*}[port_bits $port] }
  }
  if {$edge in {west east}} {
    set tracks [lmap y [$m4_grid getGridY] {expr {double($y) / $dbu}}]
    set layer M4
    set size [list $pin_depth 0.024]
  } else {
    set tracks [lmap x [$m5_grid getGridX] {expr {double($x) / $dbu}}]
    set layer M5
    set size [list 0.024 $pin_depth]
  }
  set span [lmap t $tracks {expr {$t >= $from && $t <= $to ? $t : [continue]}}]
  set step [expr {double([llength $span] - 1) / max([llength $names] - 1, 1)}]
  if {$step < 2} {
    utl::error FLW 16 "[llength $names] pins do not fit on the $edge edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set track [lindex $span [expr {round($index * $step)}]]
    incr index
    if {$name eq ""} continue
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list $die_width $track] }
      south { set location [list $track 0] }
      north { set location [list $track $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "flow: %d pins on the %s edge from %.2f to %.2f um" [expr {[llength $names] - [llength $groups] + 1}] $edge $from $to]
}

# West edge
# Requests enter beside the lower TC ways, completions leave at the height where the read pins meet, and the invalidation channels sit above.
place_edge_pins west [expr {$core_y0 + 4}] [expr {$tc_mid - 32}] {
  {dev_req_credit dev_req_valid dev_req_data}
}
place_edge_pins west [expr {$tc_mid - 28}] [expr {$tc_mid + 28}] {
  {dev_cpl_credit dev_cpl_valid dev_cpl_data}
}
place_edge_pins west [expr {$tc_mid + 32}] [expr {$core_y1 - 4}] {
  {dev_link_up}
  {dev_inv_ready dev_inv_valid dev_inv_data}
  {dev_ack_ready dev_ack_valid dev_ack_data}
}

# North edge
# Invalidations, dones and reads share the west part over the tracker strip, and the response bus spreads over the east part,
# four M5 pitches a pin, above the capture band. At two pitches a pin over a 57 um fence, the pins' descent and the PTE select
# overflowed global routing by up to 14 tracks a tile.
set m5_pitch [expr {double([lindex [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] 2]) / $dbu}]
set response_pins [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] host_rsp_*]]
set response_span [expr {ceil($response_pins * 4 * $m5_pitch)}]
place_edge_pins north [expr {$core_x0 + 4}] [expr {$core_x1 - $response_span - 2}] {
  {host_inv_ready host_inv_valid host_inv_data}
  {host_done_ready host_done_valid host_done_data}
  {host_rd_ready host_rd_valid host_rd_data}
}
place_edge_pins north [expr {$core_x1 - $response_span}] [expr {$core_x1 - 2}] {
  {host_rsp_ready host_rsp_valid host_rsp_err host_rsp_tag host_rsp_data}
}

# South edge
# The TC cluster stands on the south edge, so scan chains 0 to 6 leave under the device band and the rest of the pins share the ring strip.
set south_ports {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south [expr {$core_x0 + 2}] [expr {$tc_left - $halo}] [list $south_ports]
set south_ports {}
for {set chain 7} {$chain < 15} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south [expr {$tc_east + $halo}] [expr {$core_x1 - 2}] [list \
  [concat $south_ports scan_en test_mode] \
  {ring_rx_valid ring_rx_data} \
  {ring_clk ring_rst_n core_rst_n core_clk} \
  {ring_tx_valid ring_tx_data} \
  {scan_in[15] scan_out[15]}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 17 "port [$bterm getName] has no pin"
  }
}

check_macros

# Report the figures
set tap_area_total 0.0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$tap_master getName]} {
    incr taps
    set tap_area_total [expr {$tap_area_total + $tap_area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "flow: %d taps, %.1f um2" $taps $tap_area_total]
puts [format "flow: utilization %.1f%% of %.1f um2 (cells %.1f, taps %.1f, macros %.1f)" \
  [expr {100 * ($cell_area + $tap_area_total + $macro_area) / $core_area}] $core_area $cell_area $tap_area_total $macro_area]

write_db $build/floorplan.odb
