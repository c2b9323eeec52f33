# Global placement

source flow/setup.tcl
read_stage scan_swap
read_constraints func

set block [ord::get_db_block]

# Place the response capture
# The registers go under their pins before the other cells, FIRM, and the band's soft blockage keeps the placer's cells out.
source flow/capture.tcl
place_capture 0
lassign [capture_band_box] x0 y0 x1 y1
set band [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$band setSoft
puts [format "flow: response capture band %.3f %.3f %.3f %.3f um" {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / 1000.0}}]]

# Place the cells
# The target density leaves room for the repair buffers and for the hold buffers that the SRAM inputs will need.
set density 0.60
global_placement -density $density -timing_driven -routability_driven -pad_left 1 -pad_right 1

check_macros
check_supplies -floorplanning
write_db $build/global_place.odb
