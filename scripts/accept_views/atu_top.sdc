# Nanton-ATU acceptance top constraints

# Budgets
# Revision B raises the response bus and completion budgets before it reads this file.
if {![info exists ::dev_cpl_output_pct]} { set ::dev_cpl_output_pct 40 }
if {![info exists ::host_rsp_bus_input_pct]} { set ::host_rsp_bus_input_pct 42 }
set dev_pct 40
set host_pct 42
set scan_pct 40
set ring_budget 4000
set crossing_bound 909

# Clocks
set core_period 909
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Test pins
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
# The Liberty model carries none, so the judged figures are taken without it, and ocv.sdc adds the block's
# derates for a second set of figures that shows what the model leaves out.

# Budget a group of ports
# Budgets count from the clock edge at the block's clock port, which the Liberty model knows, and not from the
# mean register arrival of the block's own SDC, which only the flat netlist has.
proc budget_ports {ports clock max_delay} {
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $max_delay $ports
    set_input_delay -clock $clock -min 0 $ports
  } else {
    set_output_delay -clock $clock -max $max_delay $ports
    set_output_delay -clock $clock -min 0 $ports
  }
}

# Device interface
budget_ports [get_ports {dev_req_valid dev_req_data[*] dev_cpl_credit dev_inv_ready dev_ack_valid dev_ack_data[*]}] core_clk [expr {$core_period * $dev_pct / 100.0}]
budget_ports [get_ports {dev_req_credit dev_inv_valid dev_inv_data[*] dev_ack_ready dev_link_up}] core_clk [expr {$core_period * $dev_pct / 100.0}]
budget_ports [get_ports {dev_cpl_valid dev_cpl_data[*]}] core_clk [expr {$core_period * $::dev_cpl_output_pct / 100.0}]

# Host interface
budget_ports [get_ports {host_inv_valid host_inv_data[*] host_done_ready host_rd_ready host_rsp_valid host_rsp_err}] core_clk [expr {$core_period * $host_pct / 100.0}]
budget_ports [get_ports {host_rsp_data[*] host_rsp_tag[*]}] core_clk [expr {$core_period * $::host_rsp_bus_input_pct / 100.0}]
budget_ports [get_ports {host_inv_ready host_done_valid host_done_data[*] host_rd_valid host_rd_data[*] host_rsp_ready}] core_clk [expr {$core_period * $host_pct / 100.0}]

# Ring interface
budget_ports [get_ports {ring_rx_valid ring_rx_data[*]}] ring_clk $ring_budget
budget_ports [get_ports {ring_tx_valid ring_tx_data[*]}] ring_clk $ring_budget

# Scan ports
# Chains 0 to 14 shift on core_clk and chain 15 on ring_clk.
budget_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}] core_clk [expr {$core_period * $scan_pct / 100.0}]
budget_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}] core_clk [expr {$core_period * $scan_pct / 100.0}]
budget_ports [get_ports {scan_in[15]}] ring_clk [expr {$ring_period * $scan_pct / 100.0}]
budget_ports [get_ports {scan_out[15]}] ring_clk [expr {$ring_period * $scan_pct / 100.0}]

# Crossings and resets as in the block
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
