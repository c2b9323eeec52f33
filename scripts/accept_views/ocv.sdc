# Nanton-ATU block on-chip variation

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views
# Only the flat netlist holds SRAMs, so the top matches no cell here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_32x46}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}
