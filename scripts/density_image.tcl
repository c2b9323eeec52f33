# Placement density picture

read_db $::env(ATU_DB)
set image [file normalize $::env(ATU_IMAGE)]
file delete -force $image
set ::atu_area [expr {[info exists ::env(ATU_AREA)] ? $::env(ATU_AREA) : "55 150 165.024 206.28"}]

# Draw in the offscreen viewer
set drawing [file normalize [file join [file dirname [info script]] density_image_draw.tcl]]
set ::atu_image $image
gui::show "source $drawing" false

# Fail on a missing picture
if {![file exists $image]} {
  puts "density image: FAIL, no image written"
  exit 1
}
puts "density image: wrote $image"
exit
