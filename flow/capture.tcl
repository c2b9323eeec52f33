# Response capture placement

# Deal the response pins into columns of capture_rows rows, one pin a row from the top, so that each register and its port buffer
# sit under their own pin. The rest of each column pitch is left for the hold and repair cells of those bits.
set capture_rows 17
set capture_buffer_sites 6

proc capture_is_register {inst} {
  regexp {^S?DFF|^SDF} [[$inst getMaster] getName]
}

proc capture_is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

# The other pins of an instance's signal nets
proc capture_net_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {$direction eq "output" && ![$iterm isOutputSignal]} continue
    if {$direction eq "input" && ![$iterm isInputSignal]} continue
    if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The register and port buffer of one response port
# An input reaches its register through the port buffer, where there is one, and at most one gate (the valid's enable).
# The output is driven by its register through the port buffer, where there is one, and the inverter of the register's QN.
proc capture_cells {bterm} {
  set net [$bterm getNet]
  set buffer ""
  if {[$bterm getIoType] eq "OUTPUT"} {
    for {set depth 0} {$depth < 3} {incr depth} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $drivers] != 1} break
      set driver [lindex $drivers 0]
      if {[capture_is_register $driver]} { return [list $driver $buffer] }
      if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} break
      if {$depth == 0 && [capture_is_buffer $driver] && [string match output* [$driver getName]]} { set buffer $driver }
      set net [capture_net_of $driver input]
    }
  } else {
    for {set depth 0} {$depth < 3} {incr depth} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      if {[capture_is_register $load]} { return [list $load $buffer] }
      if {$depth == 0 && [capture_is_buffer $load] && [string match input* [$load getName]]} {
        set buffer $load
      }
      set net [capture_net_of $load output]
      if {$net eq "NULL"} break
    }
  }
  utl::error FLW 70 "no capture register found for [$bterm getName]"
}

# The band's rows, from the top
proc capture_band_rows {} {
  set rows [lsort -integer -decreasing -index 0 [lmap row [[ord::get_db_block] getRows] {list [[$row getBBox] yMin] $row}]]
  lmap entry [lrange $rows 0 [expr {$::capture_rows - 1}]] {lindex $entry 1}
}

# The band's box in DBU: from the pins' west end to the core's east edge, the top capture_rows rows
proc capture_band_box {} {
  set block [ord::get_db_block]
  set rows [capture_band_rows]
  set xs [lmap bterm [capture_ports] {lindex [capture_pin_center $bterm] 0}]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $site_width}] [[[lindex $rows end] getBBox] yMin] \
    [[$block getCoreArea] xMax] [[[lindex $rows 0] getBBox] yMax]
}

proc capture_pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The response ports, west to east
proc capture_ports {} {
  set ports [lmap bterm [[ord::get_db_block] getBTerms] {expr {[string match host_rsp_* [$bterm getName]] ? $bterm : [continue]}}]
  if {![llength $ports]} { utl::error FLW 71 "no host_rsp_* port" }
  lsort -command {apply {{a b} {expr {[lindex [capture_pin_center $a] 0] - [lindex [capture_pin_center $b] 0]}}}} $ports
}

# Place the registers, and the port buffers when they exist
proc place_capture {with_buffers} {
  set block [ord::get_db_block]
  set rows [capture_band_rows]
  set site_width [[[lindex $rows 0] getSite] getWidth]

  # Fixed cells in each row, such as taps, as site ranges to keep clear
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict lappend fixed $row [list [$box xMin] [$box xMax] $inst]
      }
    }
  }

  set index 0
  set placed 0
  set row_end {}
  foreach bterm [capture_ports] {
    lassign [capture_cells $bterm] register buffer
    if {$with_buffers && $buffer eq ""} { utl::error FLW 72 "[$bterm getName] has no port buffer" }
    set row [lindex $rows [expr {$index % $::capture_rows}]]
    incr index
    set row_box [$row getBBox]
    set origin [$row_box xMin]
    set register_width [[$register getMaster] getWidth]
    set buffer_width [expr {$::capture_buffer_sites * $site_width}]
    if {$buffer ne "" && [[$buffer getMaster] getWidth] > $buffer_width} {
      utl::error FLW 73 "the port buffer of [$bterm getName] is wider than $::capture_buffer_sites sites"
    }

    # The slot starts at the pin, on the site grid, or at the nearest site clear of fixed cells and of the slot before it
    set x [expr {[lindex [capture_pin_center $bterm] 0] - $buffer_width / 2}]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set slot_width [expr {$buffer_width + $register_width}]
    set last_end [expr {[dict exists $row_end $row] ? [dict get $row_end $row] : [$row_box xMin]}]
    set row_fixed [expr {[dict exists $fixed $row] ? [dict get $fixed $row] : {}}]
    set found ""
    for {set step 0} {$step <= 80 && $found eq ""} {incr step} {
      set candidate [expr {$x + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      if {$candidate < $last_end || $candidate + $slot_width > [$row_box xMax]} continue
      set clear 1
      foreach entry $row_fixed {
        lassign $entry x0 x1 inst
        if {$inst eq $register || $inst eq $buffer} continue
        if {$candidate < $x1 && $candidate + $slot_width > $x0} { set clear 0 }
      }
      if {$clear} { set found $candidate }
    }
    if {$found eq ""} {
      utl::error FLW 74 "no free slot for [$bterm getName] within 40 sites of its pin in [$row getName]"
    }
    set x $found
    dict set row_end $row [expr {$x + $slot_width}]

    foreach {inst inst_x} [list $register [expr {$x + $buffer_width}] $buffer [expr {$x + $buffer_width - ($buffer eq "" ? 0 : [[$buffer getMaster] getWidth])}]] {
      if {$inst eq "" || ($inst eq $buffer && !$with_buffers)} continue
      $inst setPlacementStatus PLACED
      $inst setOrient [$row getOrient]
      $inst setLocation $inst_x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  puts "flow: placed $placed response capture cells in $::capture_rows rows under their pins"
}
