# Clock tree report

# Read the arguments
# CLOCK_REPORT_DB names the database. CLOCK_SLEW_LIMIT is the highest slew in ps on any pin of a tree at any corner, and CLOCK_SINK_SLEW_LIMIT the highest on a register or SRAM clock pin at the typical corner.
foreach name {CLOCK_REPORT_DB CLOCK_SLEW_LIMIT CLOCK_SINK_SLEW_LIMIT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_report: set $name"
    exit 2
  }
}
set database $::env(CLOCK_REPORT_DB)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set sink_slew_limit $::env(CLOCK_SINK_SLEW_LIMIT)
set vts [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "LVT SLVT"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
if {![file exists $database]} {
  puts "clock_report: no database $database"
  exit 2
}

# Run one session for each mode and corner
# A session holds a single corner, as sign-off does, so no arrival or slew mixes two corners.
if {![info exists ::env(CLOCK_REPORT_SESSION)]} {
  set failed 0
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      puts "clock_report: $database, mode $mode, corner $corner"
      set status [catch {
        exec env CLOCK_REPORT_SESSION=$mode,$corner openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
      } message]
      if {$status} {
        incr failed
        puts "clock_report: FAIL $mode $corner"
      }
    }
  }
  if {$failed} {
    puts "clock_report: $failed of 6 sessions failed"
    exit 1
  }
  puts "clock_report: every session passed"
  exit 0
}

lassign [split $::env(CLOCK_REPORT_SESSION) ,] mode corner
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# Read the corner
source $platform/liberty_suppressions.tcl
foreach vt $vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints with the tree built
set ::atu_mode $mode
set ::test_pins_free 0
set ::clock_tree_built 1
read_sdc constraints/atu_$mode.sdc

# Find the parasitics
# A routed database is extracted, a globally routed one estimated on its guides, and a placed one on its placement.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
  if {[llength [$net getGuides]]} { set guided 1 }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "clock_report: $mode $corner, parasitics from $parasitics"

# A pin that no clock edge reaches has an infinite arrival, and gives an empty string here.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e6 || abs($early) > 1e6} { return "" }
  expr {($late + $early) / 2}
}
proc slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc is_clock_lib_pin {pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]] 0]
  expr {$lib_pin ne "" && [get_property $lib_pin is_clock]}
}

proc is_macro {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

set failures 0

# Measure each clock
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set period [get_property $clock period]

  # Walk the tree
  # From the source every pin of each net is a pin of the tree. The walk passes through buffers, inverters and clock gates, and stops at a clock pin of a register or macro.
  set tree_pins {}
  set sinks {}
  set seen {}
  set frontier [lmap source [get_property $clock sources] {get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]}]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
      if {[get_property $pin is_register_clock] || ([is_clock_lib_pin $pin] && [is_macro $pin])} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        if {[get_nets -quiet -of_objects $output] ne ""} {
          lappend tree_pins $output
          lappend frontier [get_nets -of_objects $output]
        }
      }
    }
  }

  # Insertion delay
  # The mean is taken over the registers alone, as for the port budgets, and the macros are reported apart.
  set arrivals {}
  set macro_arrivals {}
  foreach pin $sinks {
    set value [arrival $pin]
    if {$value eq ""} continue
    if {[is_macro $pin]} {
      dict set macro_arrivals [get_full_name $pin] $value
    } else {
      dict set arrivals [get_full_name $pin] $value
    }
  }
  if {![dict size $arrivals]} {
    puts "clock_report: $mode $corner $name reaches no register through OpenSTA"
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_report: %s %s %s insertion delay mean %.1f ps, min %.1f, max %.1f, skew %.1f, over %d of %d register clock pins" \
    $mode $corner $name $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [dict size $arrivals] [llength [lmap pin $sinks {expr {[is_macro $pin] ? [continue] : $pin}}]]]
  dict for {pin value} $macro_arrivals {
    puts [format "clock_report: %s %s %s macro %s at %.1f ps, %.1f ps from the mean" $mode $corner $name $pin $value [expr {$value - $mean}]]
  }

  # Skew at the port registers
  # Registers that capture from an input or launch to an output must lie within 5% of the period or 30 ps of the mean, whichever is more.
  # The ports are those that time paths to this clock's registers, which leaves out the pins held by case analysis and the bounded resets.
  set port_registers {}
  set inputs [all_inputs -no_clocks]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_path_delay] || ![$end is_check]} continue
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} { dict set port_registers [get_full_name $start] 1 }
  }
  set bar [expr {max(0.05 * $period, 30.0)}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set counted 0
  foreach pin [dict keys $port_registers] {
    if {![dict exists $arrivals $pin]} continue
    incr counted
    set off [expr {abs([dict get $arrivals $pin] - $mean)}]
    if {$off > $bar} { incr over }
    if {$off > $worst} { set worst $off; set worst_pin $pin }
  }
  puts [format "clock_report: %s %s %s port registers %d, worst %.1f ps from the mean at %s, bar %.1f ps, %d over" \
    $mode $corner $name $counted $worst $worst_pin $bar $over]
  if {$over} { incr failures }

  # Slew on every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set value [slew $pin]
    if {$value > $slew_limit} { incr over }
    if {$value > $worst} { set worst $value; set worst_pin [get_full_name $pin] }
  }
  puts [format "clock_report: %s %s %s tree pins %d, worst slew %.1f ps at %s, limit %.1f ps, %d over" \
    $mode $corner $name [llength $tree_pins] $worst $worst_pin $slew_limit $over]
  if {$over} { incr failures }
  set sink_slews [lsort -real -decreasing -index 0 [lmap pin $sinks {list [slew $pin] [get_full_name $pin]}]]
  set sinks_over [llength [lmap entry $sink_slews {expr {[lindex $entry 0] > $sink_slew_limit ? 1 : [continue]}}]]
  puts [format "clock_report: %s %s %s register and SRAM clock pins %d, worst slew %.1f ps at %s" \
    $mode $corner $name [llength $sinks] {*}[lindex $sink_slews 0]]
  if {$corner eq "TT"} {
    puts [format "clock_report: %s %s %s clock pins over %.1f ps: %d" $mode $corner $name $sink_slew_limit $sinks_over]
    if {$sinks_over} { incr failures }
  }
}

if {$failures} {
  puts "clock_report: FAIL $mode $corner, $failures checks over their limits"
  exit 1
}
exit 0
