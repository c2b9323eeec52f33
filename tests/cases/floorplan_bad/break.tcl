# Floorplan with one pin, one way and one capture register out of plan

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a device pin to the north edge
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 0.012}]
set y [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name dev_req_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
puts "break: dev_req_valid moved to the north edge"

# Turn one TC way
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "break: [$inst getName] turned from MY to R0"
    break
  }
}

# Move one response capture register below its band
set register [$block findInst {u_rsp_in/line_data\[100\]$_DFF_P_}]
if {$register eq "NULL"} {
  puts "break: no register u_rsp_in/line_data\[100\]"
  exit 1
}
set location [$register getLocation]
$register setPlacementStatus PLACED
$register setLocation [lindex $location 0] [expr {[lindex $location 1] - 20 * 270}]
puts "break: [$register getName] moved 5.4 um south"

write_db $::env(FLOORPLAN_BAD_DB)
