# Fill and final views

source flow/setup.tcl
read_stage eco
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, since a decap beside a routed wire can break its spacing.
set fillers {}
foreach vt $::env(FLOW_VT) {
  set suffix [dict get {LVT L SLVT SL RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose

# Tie every new cell to the supplies
global_connect
check_supplies

# Write the database and the DEF
# Both are written before any parasitic extraction, which would drop the router's patches.
write_db $build/atu_final.odb
write_def $build/atu_final.def
puts "flow: wrote $build/atu_final.odb and $build/atu_final.def"

# Stream the GDS
# KLayout reads the DEF with a run-time copy of the platform's technology file and layer map. Its LEF paths must count from the DEF's folder, since a LEF that it cannot find costs only a warning and the vias.
# Cells stay instances of the kit's GDS, and pins go on the map's pin datatype. The SRAM macros have no layout and stay empty.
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
  --template $platform/KLayout/asap7.lyt --output $build/atu_final.lyt \
  --lef-files {*}$lef_files --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=atu -rd in_def=$build/atu_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/atu_final.gds -rd tech_file=$build/atu_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "flow: wrote $build/atu_final.gds"
