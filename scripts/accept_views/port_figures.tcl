# Boundary figures of each port

# Ports left out
# The clocks are the reference of every figure, and the resets are asynchronous, bounded only by a maximum delay
# inside the block.
set ::accept_skipped {core_clk ring_clk core_rst_n ring_rst_n}

# Find the worst slack of the paths that start or end at a port
proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Write the setup and hold slack of every port
# With the same budgets at the top and flat, an input's slacks measure its setup and hold requirement and an
# output's setup slack its clock-to-output delay.
proc write_port_figures {file} {
  set output [open $file w]
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::accept_skipped} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    puts $output [format "%s %s %s %s" $name $direction [port_slack $port $direction max] [port_slack $port $direction min]]
    incr count
  }
  close $output
  puts "accept: wrote the figures of $count ports to $file"
}
