# Hand-off views with one pin moved and one arc changed

set committed $::env(VIEWS_COMMITTED)
set bad $::env(ACCEPT_BAD)
file mkdir $bad/liberty

# Read and write a whole file
proc read_text {file} {
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}
proc write_text {file text} {
  set output [open $file w]
  puts -nonewline $output $text
  close $output
}

# Move dev_link_up from the west edge to the east edge
set text [read_text $committed/atu.lef]
regexp {SIZE (\S+) BY} $text -> width
set pin_pattern {(  PIN dev_link_up\n.*?RECT  )0 (\S+) 0\.192 (\S+) ;}
if {![regexp $pin_pattern $text match head y_min y_max]} {
  puts "break: dev_link_up has no west edge shape in $committed/atu.lef"
  exit 1
}
set moved [format "%s%.3f %s %s %s ;" $head [expr {$width - 0.192}] $y_min $width $y_max]
write_text $bad/atu.lef [string map [list $match $moved] $text]
write_text $bad/moved_pin dev_link_up
puts "break: dev_link_up moved to the east edge of the abstract"

# Raise the setup requirement of dev_req_valid by 100 ps
foreach file [glob $committed/atu_*.lib] {
  set text [read_text $file]
  set arc_pattern {(pin\("dev_req_valid"\) \{.*?timing_type : setup_rising;\s+rise_constraint\(scalar\) \{\s+values\(")([-0-9.]+)"}
  if {![regexp $arc_pattern $text match head value]} {
    puts "break: dev_req_valid has no setup arc in $file"
    exit 1
  }
  set changed [format {%s%.5f"} $head [expr {$value + 100.0}]]
  write_text $bad/liberty/[file tail $file] [string map [list $match $changed] $text]
  puts [format "break: dev_req_valid setup raised from %.1f to %.1f ps in %s" $value [expr {$value + 100.0}] [file tail $file]]
}
write_text $bad/changed_pin dev_req_valid
