// Nanton-ATU acceptance top

module atu_top (
  core_clk,
  core_rst_n,
  ring_clk,
  ring_rst_n,
  scan_en,
  test_mode,
  scan_in,
  scan_out,
  dev_req_valid,
  dev_req_data,
  dev_req_credit,
  dev_cpl_valid,
  dev_cpl_data,
  dev_cpl_credit,
  dev_inv_valid,
  dev_inv_ready,
  dev_inv_data,
  dev_ack_valid,
  dev_ack_ready,
  dev_ack_data,
  dev_link_up,
  host_inv_valid,
  host_inv_ready,
  host_inv_data,
  host_done_valid,
  host_done_ready,
  host_done_data,
  host_rd_valid,
  host_rd_ready,
  host_rd_data,
  host_rsp_valid,
  host_rsp_ready,
  host_rsp_data,
  host_rsp_tag,
  host_rsp_err,
  ring_rx_valid,
  ring_rx_data,
  ring_tx_valid,
  ring_tx_data
);

  input  core_clk;
  input  core_rst_n;
  input  ring_clk;
  input  ring_rst_n;
  input  scan_en;
  input  test_mode;
  input  [15:0] scan_in;
  output [15:0] scan_out;
  input  dev_req_valid;
  input  [127:0] dev_req_data;
  output dev_req_credit;
  output dev_cpl_valid;
  output [127:0] dev_cpl_data;
  input  dev_cpl_credit;
  output dev_inv_valid;
  input  dev_inv_ready;
  output [95:0] dev_inv_data;
  input  dev_ack_valid;
  output dev_ack_ready;
  input  [31:0] dev_ack_data;
  output dev_link_up;
  input  host_inv_valid;
  output host_inv_ready;
  input  [127:0] host_inv_data;
  output host_done_valid;
  input  host_done_ready;
  output [15:0] host_done_data;
  output host_rd_valid;
  input  host_rd_ready;
  output [63:0] host_rd_data;
  input  host_rsp_valid;
  output host_rsp_ready;
  input  [511:0] host_rsp_data;
  input  [8:0] host_rsp_tag;
  input  host_rsp_err;
  input  ring_rx_valid;
  input  [63:0] ring_rx_data;
  output ring_tx_valid;
  output [63:0] ring_tx_data;

  atu u_atu (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dev_req_valid(dev_req_valid),
    .dev_req_data(dev_req_data),
    .dev_req_credit(dev_req_credit),
    .dev_cpl_valid(dev_cpl_valid),
    .dev_cpl_data(dev_cpl_data),
    .dev_cpl_credit(dev_cpl_credit),
    .dev_inv_valid(dev_inv_valid),
    .dev_inv_ready(dev_inv_ready),
    .dev_inv_data(dev_inv_data),
    .dev_ack_valid(dev_ack_valid),
    .dev_ack_ready(dev_ack_ready),
    .dev_ack_data(dev_ack_data),
    .dev_link_up(dev_link_up),
    .host_inv_valid(host_inv_valid),
    .host_inv_ready(host_inv_ready),
    .host_inv_data(host_inv_data),
    .host_done_valid(host_done_valid),
    .host_done_ready(host_done_ready),
    .host_done_data(host_done_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_err(host_rsp_err),
    .ring_rx_valid(ring_rx_valid),
    .ring_rx_data(ring_rx_data),
    .ring_tx_valid(ring_tx_valid),
    .ring_tx_data(ring_tx_data)
  );

endmodule
