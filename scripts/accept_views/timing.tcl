# Acceptance timing of one corner

set corner $::env(ACCEPT_CORNER)
set side $::env(ACCEPT_SIDE)
set build $::env(ACCEPT_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source scripts/accept_views/port_figures.tcl

# Read the kit's cells at the corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}

# Read the top with the timing model, or the block flat with its parasitics
if {$side eq "top"} {
  read_liberty $::env(ACCEPT_LIBERTY_DIR)/atu_$corner.lib
  read_verilog scripts/accept_views/atu_top.v
  link_design atu_top
} else {
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(ACCEPT_NETLIST)
  link_design atu
  read_spef $::env(ACCEPT_SPEF_DIR)/atu_$corner.spef
  report_parasitic_annotation
}
puts "accept: read the $side design at the $corner corner"

# Read the top's constraints
if {$::env(ACCEPT_REVISION) eq "revb"} {
  set ::host_rsp_bus_input_pct 52
  set ::dev_cpl_output_pct 48
}
read_sdc scripts/accept_views/atu_top.sdc

# Write the figures without and with on-chip variation
write_port_figures $build/${side}_$corner.txt
read_sdc scripts/accept_views/ocv.sdc
write_port_figures $build/${side}_${corner}_ocv.txt
