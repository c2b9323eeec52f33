# Weakened clock buffer

read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]

# Find the busiest buffer of the core_clk tree
set busiest ""
set most 0
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
      if {$loads > $most} {
        set most $loads
        set busiest $inst
      }
      lappend frontier [$output getNet]
    }
  }
}

# Swap it for the weakest buffer of its flavor
# BUFx2 on a leaf of 30 registers stays under the clock pin limit, so the copy takes the hold buffer HB1xp67.
set weak [regsub {^BUFx[0-9a-z]+_} [[$busiest getMaster] getName] HB1xp67_]
puts "clock_report_bad: [$busiest getName] drives $most pins, [[$busiest getMaster] getName] becomes $weak"
$busiest swapMaster [[ord::get_db] findMaster $weak]
write_db $::env(CLOCK_REPORT_BAD_DB)
