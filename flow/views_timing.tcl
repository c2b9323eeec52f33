# Timing view of one corner

set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

# Read the corner alone
# With several corners in one session, the fast view would take the slow corner's clock-to-output.
source $platform/liberty_suppressions.tcl
foreach vt $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/atu_final.odb
set block [ord::get_db_block]
puts "flow: read $build/atu_final.odb at the $corner corner"

# Count the routed nets
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed_nets }
}

# Extract the parasitics
# A database without routed wires, such as the clock tree's, gets placement estimates, which serve only a trial at the top.
set spef $views/atu_$corner.spef
if {$routed_nets} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "flow: extracted $routed_nets routed nets"
} else {
  utl::warn FLW 84 "$build/atu_final.odb has no routed nets, so its parasitics are placement estimates"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef] || [file size $spef] == 0} {
  utl::error FLW 85 "$spef is missing or empty"
}
puts "flow: wrote $spef, [file size $spef] bytes"
report_parasitic_annotation

# Read the functional constraints without the driving cell
# write_timing_model adds the driving cell's delay to every arc, which the top would count again. The command is set aside while the SDC is read, so the constraints stay as sign-off reads them.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  puts "flow: set_driving_cell left out of the timing view"
}
utl::teeStringBegin
read_sdc constraints/atu_func.sdc
set log [utl::teeStringEnd]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set warnings [regexp -all -line {^\[WARNING} $log]
if {$warnings} {
  utl::error FLW 86 "constraints/atu_func.sdc gave $warnings warnings"
}

# Write the timing model
set library $views/atu_$corner.lib
write_timing_model -library_name atu_$corner -cell_name atu $library
if {![file exists $library] || [file size $library] == 0} {
  utl::error FLW 87 "$library is missing or empty"
}
puts "flow: wrote $library, [file size $library] bytes"
