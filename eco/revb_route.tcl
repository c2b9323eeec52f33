# Revision B detailed route, fill and views

source flow/setup.tcl
read_stage revb/atu_revb_global_route
set block [ord::get_db_block]
set revb $build/revb

# Route
# Only the nets that the ECO stripped of their wires are routed from the start; the router keeps the rest and mends their violations.
set passes {}
if {[info exists ::env(FLOW_ROUTE_END_ITER)] && $::env(FLOW_ROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(FLOW_ROUTE_END_ITER)]
  puts "revb: detailed routing stops after pass $::env(FLOW_ROUTE_END_ITER)"
}
detailed_route -output_drc $revb/detail_route_drc.rpt -verbose 1 {*}$passes

# Count the violations
set violations 0
if {[file exists $revb/detail_route_drc.rpt]} {
  set report [open $revb/detail_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "revb: $violations routing violations"
check_antennas -report_file $revb/detail_route_antennas.rpt
if {$violations} {
  utl::warn FLW 95 "detailed routing left $violations violations"
}

# Fill the rows
# Plain fillers only, as in the base finish stage.
set fillers {}
foreach vt $::env(FLOW_VT) {
  set suffix [dict get {LVT L SLVT SL RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
check_supplies

# Write the database, the DEF and the netlist
# Fillers and taps have no function and stay out of the netlist.
write_db $revb/atu_revb_final.odb
write_def $revb/atu_revb_final.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND} ? 1 : [continue]}}]]} {
    lappend physical_cells [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $revb/atu_revb.v
puts "revb: wrote $revb/atu_revb_final.odb, $revb/atu_revb_final.def and $revb/atu_revb.v"

# Stream the GDS
# As in the base finish stage: a run-time copy of the platform's technology file whose LEF paths count from the DEF's folder.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(FLOW_VT) {
  lappend lef_files [glob $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL RVT R} $vt]_1x_*.lef]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
  lappend lef_files $platform/lef/$macro.lef
}
set gds_files [lmap vt $::env(FLOW_VT) {glob $platform/gds/asap7sc7p5t_28_[dict get {LVT L SLVT SL RVT R} $vt]_*.gds}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $revb/atu_revb_final.lyt \
  --lef-files {*}$lef_files --reference-dir $revb
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=atu -rd in_def=$revb/atu_revb_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$revb/atu_revb_final.gds -rd tech_file=$revb/atu_revb_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "revb: wrote $revb/atu_revb_final.gds"
