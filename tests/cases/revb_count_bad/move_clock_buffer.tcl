# Revision B layout with one clock buffer moved

read_db $::env(REVB_DB)
set block [ord::get_db_block]

# Find the first clock buffer by name
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  lappend leaves [$inst getName]
}
if {![llength $leaves]} {
  puts "move_clock_buffer: no clock buffer found"
  exit 1
}
set inst [$block findInst [lindex [lsort -dictionary $leaves] 0]]

# Move it one site east
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
puts "move_clock_buffer: moved [$inst getName] from $x $y to [expr {$x + $site_width}] $y"

write_db $::env(REVB_BAD_DB)
