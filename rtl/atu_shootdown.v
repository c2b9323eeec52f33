// Shootdown tracker

module atu_shootdown (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         full_reset,
  input  wire         scan_en,
  input  wire         init_done,
  input  wire         generation,

  input  wire         host_inv_valid,
  output wire         host_inv_ready,
  input  wire [127:0] host_inv_data,

  output wire         host_done_valid,
  input  wire         host_done_ready,
  output wire [15:0]  host_done_data,

  output wire         dev_inv_valid,
  input  wire         dev_inv_ready,
  output wire [95:0]  dev_inv_data,

  input  wire         dev_ack_valid,
  output wire         dev_ack_ready,
  input  wire [31:0]  dev_ack_data,

  output wire         lk_inv_valid,
  output wire         lk_inv_global,
  output wire [19:0]  lk_inv_pasid,
  output wire [35:0]  lk_inv_vpn,
  output wire [35:0]  lk_inv_mask,

  output wire         walk_inv_valid,
  output wire         walk_inv_any,
  output wire         walk_inv_global,
  output wire [19:0]  walk_inv_pasid,
  output wire [17:0]  walk_inv_gb_base,
  output wire [17:0]  walk_inv_gb_mask,

  output wire         purge_valid,
  output wire         purge_global,
  output wire [19:0]  purge_pasid,
  output wire [35:0]  purge_vpn,
  output wire [5:0]   purge_size,
  input  wire         purge_done,
  input  wire [2:0]   epoch_current,
  input  wire [7:0]   epoch_busy,

  output wire         tracker_empty,
  output wire         evt_inv_done,
  output wire         evt_ack_drop
);

  localparam INV_TAG = 0;
  localparam INV_PASID = 16;
  localparam INV_VPN = 36;
  localparam INV_SIZE = 72;
  localparam INV_GLOBAL = 78;
  localparam INV_LEAF = 79;
  localparam INV_BITS = 80;

  localparam LOW_TAG = 0;
  localparam LOW_PASID = 16;
  localparam LOW_SIZE = 36;
  localparam LOW_GLOBAL = 42;
  localparam LOW_LEAF = 43;
  localparam LOW_CONTENT = 44;
  localparam HIGH_VPN = 0;
  localparam HIGH_CHECK = 36;
  localparam HIGH_CONTENT = 41;
  localparam PARITY = 45;

  localparam [15:0] TAG_CHECK0 = 16'had5b;
  localparam [15:0] TAG_CHECK1 = 16'h366d;
  localparam [15:0] TAG_CHECK2 = 16'hc78e;
  localparam [15:0] TAG_CHECK3 = 16'h07f0;
  localparam [15:0] TAG_CHECK4 = 16'hf800;

  // At most seven purged invalidations wait for the device, so each has its
  // own epoch number and none shares the current one.
  localparam UNSENT_LIMIT = 6'd6;

  localparam SIZE_ALL = 6'd36;

  reg  [5:0] alloc_ptr_q;
  reg  [5:0] write_ptr_q;
  reg  [5:0] purge_ptr_q;
  reg  [5:0] purge_seen_ptr_q;
  reg  [5:0] send_ptr_q;
  reg  [5:0] done_ptr_q;
  reg        inv_ready_q;
  reg        empty_q;

  reg                 stage_valid_q;
  reg  [INV_BITS-1:0] stage_data_q;

  reg        fetch_purge_q;
  reg        fetch_send_q;
  reg        fetch_done_q;

  reg        purge_loaded_q;
  reg        purge_valid_q;
  reg        purge_global_q;
  reg [19:0] purge_pasid_q;
  reg [35:0] purge_vpn_q;
  reg  [5:0] purge_size_q;

  reg        send_loaded_q;
  reg        send_valid_q;
  reg  [4:0] send_index_q;
  reg        send_generation_q;
  reg [19:0] send_pasid_q;
  reg [35:0] send_vpn_q;
  reg  [5:0] send_size_q;
  reg        send_global_q;
  reg        send_leaf_q;

  reg        done_loaded_q;
  reg        done_valid_q;
  reg [15:0] done_tag_q;
  reg        evt_done_q;

  reg        ack_valid_q;
  reg  [4:0] ack_index_q;
  reg        ack_generation_q;
  reg        evt_drop_q;
  reg        ack_before_reset_q;
  reg  [1:0] drops_owed_q;
  reg [31:0] outstanding_q;
  reg [31:0] orphan_q;
  reg [31:0] acked_q;

  // Detect transfers on the ports
  wire accept = host_inv_valid & inv_ready_q;
  wire inv_transfer = send_valid_q & dev_inv_ready;
  wire done_transfer = done_valid_q & host_done_ready;

  // Decode the range mask at capture
  // A size above 36 clears every bit, as 36 does.
  wire [5:0]  host_size = host_inv_data[INV_SIZE +: 6];
  wire [35:0] host_mask;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : g_mask
      assign host_mask[bit_index] = host_size <= bit_index;
    end
  endgenerate

  // Capture the lookup copy
  // The keep attributes stop synthesis from merging the lookup copy, the
  // walker copy and the queue stage, so that each can be placed beside its
  // own loads.
  reg        lk_valid_q;
  reg        lk_global_q;
  reg [19:0] lk_pasid_q;
  reg [35:0] lk_vpn_q;
  reg [35:0] lk_mask_q;

  (* keep *)
  always @(posedge core_clk) begin
    if (core_reset)
      lk_valid_q <= 1'b0;
    else
      lk_valid_q <= accept;
  end

  (* keep *)
  always @(posedge core_clk) begin
    lk_global_q <= host_inv_data[INV_GLOBAL];
    lk_pasid_q <= host_inv_data[INV_PASID +: 20];
    lk_vpn_q <= host_inv_data[INV_VPN +: 36];
    lk_mask_q <= host_mask;
  end

  // Capture the walker copy
  reg        walk_valid_q;
  reg        walk_any_q;
  reg        walk_global_q;
  reg [19:0] walk_pasid_q;
  reg [17:0] walk_gb_base_q;
  reg [17:0] walk_gb_mask_q;

  (* keep *)
  always @(posedge core_clk) begin
    if (core_reset)
      walk_valid_q <= 1'b0;
    else
      walk_valid_q <= accept;
  end

  (* keep *)
  always @(posedge core_clk) begin
    walk_any_q <= ~host_inv_data[INV_LEAF];
    walk_global_q <= host_inv_data[INV_GLOBAL];
    walk_pasid_q <= host_inv_data[INV_PASID +: 20];
    walk_gb_base_q <= host_inv_data[INV_VPN + 18 +: 18];
    walk_gb_mask_q <= host_mask[35:18];
  end

  // Stage the queue write
  // The parity trees run from this register rather than from the pins.
  (* keep *)
  always @(posedge core_clk) begin
    if (core_reset)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= accept;
  end

  (* keep *)
  always @(posedge core_clk) begin
    stage_data_q <= host_inv_data[INV_BITS-1:0];
  end

  // Write the queue entry
  wire [45:0] low_wdata;
  wire [45:0] high_wdata;

  assign low_wdata[LOW_TAG +: 16] = stage_data_q[INV_TAG +: 16];
  assign low_wdata[LOW_PASID +: 20] = stage_data_q[INV_PASID +: 20];
  assign low_wdata[LOW_SIZE +: 6] = stage_data_q[INV_SIZE +: 6];
  assign low_wdata[LOW_GLOBAL] = stage_data_q[INV_GLOBAL];
  assign low_wdata[LOW_LEAF] = stage_data_q[INV_LEAF];
  assign low_wdata[LOW_CONTENT] = 1'b0;
  assign low_wdata[PARITY] = ^low_wdata[LOW_CONTENT-1:0];

  // Add a Hamming code over the tag
  // Parity alone can widen a damaged scope but cannot restore a tag, so the
  // tag gets five check bits in the spare bits of the upper bank.
  wire [15:0] stage_tag = stage_data_q[INV_TAG +: 16];

  assign high_wdata[HIGH_VPN +: 36] = stage_data_q[INV_VPN +: 36];
  assign high_wdata[HIGH_CHECK] = ^(stage_tag & TAG_CHECK0);
  assign high_wdata[HIGH_CHECK + 1] = ^(stage_tag & TAG_CHECK1);
  assign high_wdata[HIGH_CHECK + 2] = ^(stage_tag & TAG_CHECK2);
  assign high_wdata[HIGH_CHECK + 3] = ^(stage_tag & TAG_CHECK3);
  assign high_wdata[HIGH_CHECK + 4] = ^(stage_tag & TAG_CHECK4);
  assign high_wdata[PARITY-1:HIGH_CONTENT] = 4'd0;
  assign high_wdata[PARITY] = ^high_wdata[HIGH_CONTENT-1:0];

  // Share the read port between purge, send and done
  wire purge_want = ~purge_loaded_q & ~fetch_purge_q & (purge_ptr_q != write_ptr_q);
  wire send_want = ~send_loaded_q & ~fetch_send_q & (send_ptr_q != write_ptr_q);
  wire done_want = ~done_loaded_q & ~fetch_done_q & (done_ptr_q != write_ptr_q);
  wire read_purge = purge_want;
  wire read_send = send_want & ~purge_want;
  wire read_done = done_want & ~purge_want & ~send_want;
  wire read_enable = purge_want | send_want | done_want;
  wire [4:0] read_address = read_purge ? purge_ptr_q[4:0] : (read_send ? send_ptr_q[4:0] : done_ptr_q[4:0]);

  wire [45:0] low_rdata;
  wire [45:0] high_rdata;

  atu_regfile_32x46 u_inv_bank0 (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .we          (stage_valid_q),
    .waddr       (write_ptr_q[4:0]),
    .wdata       (low_wdata),
    .re          (read_enable),
    .raddr       (read_address),
    .rdata       (low_rdata)
  );

  atu_regfile_32x46 u_inv_bank1 (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .we          (stage_valid_q),
    .waddr       (write_ptr_q[4:0]),
    .wdata       (high_wdata),
    .re          (read_enable),
    .raddr       (read_address),
    .rdata       (high_rdata)
  );

  always @(posedge core_clk) begin
    if (core_reset) begin
      fetch_purge_q <= 1'b0;
      fetch_send_q <= 1'b0;
      fetch_done_q <= 1'b0;
    end else begin
      fetch_purge_q <= read_purge;
      fetch_send_q <= read_send;
      fetch_done_q <= read_done;
    end
  end

  // Check parity on the read entry
  // An entry that fails parity becomes a global invalidation of every page,
  // walk cache included, which covers whatever the entry held.
  wire entry_bad = (^{low_rdata[PARITY], low_rdata[LOW_CONTENT-1:0]}) | (^{high_rdata[PARITY], high_rdata[HIGH_CONTENT-1:0]});
  wire entry_global = low_rdata[LOW_GLOBAL] | entry_bad;
  wire entry_leaf = low_rdata[LOW_LEAF] & ~entry_bad;
  wire [5:0] entry_size = entry_bad ? SIZE_ALL : low_rdata[LOW_SIZE +: 6];

  // Advance the queue pointers
  wire purge_finish = purge_done & purge_valid_q;

  always @(posedge core_clk) begin
    if (core_reset) begin
      alloc_ptr_q <= 6'd0;
      write_ptr_q <= 6'd0;
      purge_ptr_q <= 6'd0;
      send_ptr_q <= 6'd0;
      done_ptr_q <= 6'd0;
    end else begin
      alloc_ptr_q <= alloc_ptr_q + {5'd0, accept};
      write_ptr_q <= write_ptr_q + {5'd0, stage_valid_q};
      purge_ptr_q <= purge_ptr_q + {5'd0, purge_finish};
      send_ptr_q <= send_ptr_q + {5'd0, inv_transfer};
      done_ptr_q <= done_ptr_q + {5'd0, done_transfer};
    end
  end

  // Accept the next host invalidation
  // The next index must also be clear at the device, which after a core
  // reset can still hold an invalidation from before it.
  wire [4:0] alloc_index_next = alloc_ptr_q[4:0] + 5'd1;
  wire [5:0] queue_used = alloc_ptr_q - done_ptr_q;
  wire room_after_take = (queue_used != 6'd31) | done_transfer;
  wire room_after_hold = (queue_used != 6'd32) | done_transfer;
  wire ready_after_take = init_done & room_after_take & ~outstanding_q[alloc_index_next];
  wire ready_after_hold = init_done & room_after_hold & ~outstanding_q[alloc_ptr_q[4:0]];
  wire queue_empty_next = ~accept & ((queue_used == 6'd0) | ((queue_used == 6'd1) & done_transfer));

  always @(posedge core_clk) begin
    if (core_reset) begin
      inv_ready_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      inv_ready_q <= accept ? ready_after_take : ready_after_hold;
      empty_q <= queue_empty_next;
    end
  end

  // Present the oldest unpurged invalidation
  // A purge starts only when the epoch it opens has drained, so the epoch
  // count never wraps onto requests still in flight.
  wire [2:0] epoch_opened = epoch_current + 3'd1;
  wire [5:0] purged_unsent = purge_ptr_q - send_ptr_q;
  wire purge_start = purge_loaded_q & ~purge_valid_q & ~epoch_busy[epoch_opened] & (purged_unsent <= UNSENT_LIMIT);

  always @(posedge core_clk) begin
    if (core_reset) begin
      purge_loaded_q <= 1'b0;
      purge_valid_q <= 1'b0;
    end else begin
      purge_loaded_q <= (purge_loaded_q | fetch_purge_q) & ~purge_finish;
      purge_valid_q <= (purge_valid_q | purge_start) & ~purge_finish;
    end
  end

  always @(posedge core_clk) begin
    if (fetch_purge_q) begin
      purge_global_q <= entry_global;
      purge_pasid_q <= low_rdata[LOW_PASID +: 20];
      purge_vpn_q <= high_rdata[HIGH_VPN +: 36];
      purge_size_q <= entry_size;
    end
  end

  // Send to the device in arrival order
  // Each purge closes one epoch, so the oldest unsent invalidation closed the
  // epoch that lies as many steps behind the current one as there are purged
  // invalidations not yet sent.
  wire [2:0] epoch_closed = epoch_current - purged_unsent[2:0];

  // Hold a new purge end back from the send for one cycle
  // A request sampled in the cycle in which a purge ends is counted in its
  // epoch one cycle later, and shows in epoch_busy one cycle after that.
  always @(posedge core_clk) begin
    if (core_reset)
      purge_seen_ptr_q <= 6'd0;
    else
      purge_seen_ptr_q <= purge_ptr_q;
  end

  wire send_purged = purge_seen_ptr_q != send_ptr_q;
  wire send_start = send_loaded_q & ~send_valid_q & send_purged & ~epoch_busy[epoch_closed];

  always @(posedge core_clk) begin
    if (core_reset) begin
      send_loaded_q <= 1'b0;
      send_valid_q <= 1'b0;
    end else begin
      send_loaded_q <= (send_loaded_q | fetch_send_q) & ~inv_transfer;
      send_valid_q <= (send_valid_q | send_start) & ~inv_transfer;
    end
  end

  always @(posedge core_clk) begin
    if (fetch_send_q) begin
      send_index_q <= send_ptr_q[4:0];
      send_generation_q <= generation;
      send_pasid_q <= low_rdata[LOW_PASID +: 20];
      send_vpn_q <= high_rdata[HIGH_VPN +: 36];
      send_size_q <= entry_size;
      send_global_q <= entry_global;
      send_leaf_q <= entry_leaf;
    end
  end

  // Capture acknowledgments
  // Acknowledgment matching belongs to the persistent state: it runs through
  // a core reset, so one taken in the cycle a reset begins is not lost.
  always @(posedge core_clk) begin
    if (full_reset)
      ack_valid_q <= 1'b0;
    else
      ack_valid_q <= dev_ack_valid & init_done;
  end

  always @(posedge core_clk) begin
    ack_index_q <= dev_ack_data[4:0];
    ack_generation_q <= dev_ack_data[5];
  end

  // Match the acknowledgment
  wire ack_outstanding = outstanding_q[ack_index_q];
  wire ack_orphan = orphan_q[ack_index_q];
  wire ack_match = ack_valid_q & ~core_reset & ack_outstanding & ~ack_orphan & (ack_generation_q == generation);
  wire ack_drop = ack_valid_q & ~ack_match;

  // Count drops taken during a core reset once it ends
  // Up to three acknowledgments are taken after core_rst_n falls, before
  // dev_ack_ready falls. Each clears its index, and is counted after the reset
  // because the counters are held in reset until then.
  wire drop_in_reset = ack_drop & core_reset;
  wire drop_now = ack_drop & ~core_reset;
  wire drop_late = ~core_reset & ~drop_now & (drops_owed_q != 2'd0);

  // Owe the acknowledgment of the first reset edge
  // It reaches the match in the cycle before core_reset rises, so count it as a
  // drop when core_reset rises, whether it matched or not (test=core_reset, case S1).
  wire drop_first_edge = ack_before_reset_q & core_reset;

  always @(posedge core_clk) begin
    ack_before_reset_q <= ack_valid_q & ~core_reset;
  end

  always @(posedge core_clk) begin
    if (full_reset)
      drops_owed_q <= 2'd0;
    else
      drops_owed_q <= drops_owed_q + {1'b0, drop_in_reset} + {1'b0, drop_first_edge} - {1'b0, drop_late};
  end

  // Decode the indexes that change
  wire [31:0] ack_select;
  wire [31:0] sent_select;
  wire [31:0] matched_select;
  wire [31:0] done_select;

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : g_index
      assign ack_select[index] = ack_valid_q & (ack_index_q == index);
      assign sent_select[index] = inv_transfer & (send_index_q == index);
      assign matched_select[index] = ack_match & (ack_index_q == index);
      assign done_select[index] = done_transfer & (done_ptr_q[4:0] == index);
    end
  endgenerate

  wire [31:0] reset_orphans = outstanding_q & {32{core_reset}};

  // Track indexes at the device
  // A send wins over a stray acknowledgment of the same index in one cycle.
  always @(posedge core_clk) begin
    if (full_reset) begin
      outstanding_q <= 32'd0;
      orphan_q <= 32'd0;
    end else begin
      outstanding_q <= (outstanding_q & ~ack_select) | sent_select;
      orphan_q <= (orphan_q | reset_orphans) & ~(ack_select | sent_select);
    end
  end

  // Record acknowledged entries
  always @(posedge core_clk) begin
    if (core_reset) begin
      acked_q <= 32'd0;
      evt_drop_q <= 1'b0;
    end else begin
      acked_q <= (acked_q | matched_select) & ~done_select;
      evt_drop_q <= drop_now | drop_late;
    end
  end

  // Report done in arrival order
  // An entry is acknowledged only after it was sent, and sent only after its purge.
  wire done_start = done_loaded_q & ~done_valid_q & acked_q[done_ptr_q[4:0]];

  always @(posedge core_clk) begin
    if (core_reset) begin
      done_loaded_q <= 1'b0;
      done_valid_q <= 1'b0;
      evt_done_q <= 1'b0;
    end else begin
      done_loaded_q <= (done_loaded_q | fetch_done_q) & ~done_transfer;
      done_valid_q <= (done_valid_q | done_start) & ~done_transfer;
      evt_done_q <= done_transfer;
    end
  end

  // Correct one flipped tag bit
  wire [15:0] read_tag = low_rdata[LOW_TAG +: 16];
  wire [4:0]  tag_syndrome;
  wire [15:0] tag_fix;

  assign tag_syndrome[0] = high_rdata[HIGH_CHECK] ^ (^(read_tag & TAG_CHECK0));
  assign tag_syndrome[1] = high_rdata[HIGH_CHECK + 1] ^ (^(read_tag & TAG_CHECK1));
  assign tag_syndrome[2] = high_rdata[HIGH_CHECK + 2] ^ (^(read_tag & TAG_CHECK2));
  assign tag_syndrome[3] = high_rdata[HIGH_CHECK + 3] ^ (^(read_tag & TAG_CHECK3));
  assign tag_syndrome[4] = high_rdata[HIGH_CHECK + 4] ^ (^(read_tag & TAG_CHECK4));

  genvar tag_bit;
  generate
    for (tag_bit = 0; tag_bit < 16; tag_bit = tag_bit + 1) begin : g_tag_fix
      assign tag_fix[tag_bit] = tag_syndrome == {TAG_CHECK4[tag_bit], TAG_CHECK3[tag_bit], TAG_CHECK2[tag_bit], TAG_CHECK1[tag_bit], TAG_CHECK0[tag_bit]};
    end
  endgenerate

  always @(posedge core_clk) begin
    if (fetch_done_q)
      done_tag_q <= read_tag ^ tag_fix;
  end

  assign host_inv_ready = inv_ready_q;
  assign host_done_valid = done_valid_q;
  assign host_done_data = done_tag_q;
  assign dev_inv_valid = send_valid_q;
  assign dev_inv_data = {26'd0, send_leaf_q, send_global_q, send_size_q, send_vpn_q, send_pasid_q, send_generation_q, send_index_q};
  assign dev_ack_ready = init_done;

  assign lk_inv_valid = lk_valid_q;
  assign lk_inv_global = lk_global_q;
  assign lk_inv_pasid = lk_pasid_q;
  assign lk_inv_vpn = lk_vpn_q;
  assign lk_inv_mask = lk_mask_q;

  assign walk_inv_valid = walk_valid_q;
  assign walk_inv_any = walk_any_q;
  assign walk_inv_global = walk_global_q;
  assign walk_inv_pasid = walk_pasid_q;
  assign walk_inv_gb_base = walk_gb_base_q;
  assign walk_inv_gb_mask = walk_gb_mask_q;

  assign purge_valid = purge_valid_q;
  assign purge_global = purge_global_q;
  assign purge_pasid = purge_pasid_q;
  assign purge_vpn = purge_vpn_q;
  assign purge_size = purge_size_q;

  assign tracker_empty = empty_q;
  assign evt_inv_done = evt_done_q;
  assign evt_ack_drop = evt_drop_q;

endmodule
