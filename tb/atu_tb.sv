// Nanton-ATU testbench

module atu_tb;

  import atu_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_WALKERS    = 24;
  localparam int REQUEST_CREDITS = 16;
  localparam int CPL_CREDIT_MAX = 255;
  localparam int QUEUE_ENTRIES  = 32;
  localparam int SWEEP_CYCLES   = 256;
  localparam int SWEEP_SLACK    = 24;
  localparam int LINK_DOWN_CYCLES = 8;
  localparam int HIT_LATENCY    = 5;
  localparam real RING_PERIOD   = 10.0;
  localparam real RESET_MIN_NS  = 100.0;

  // Ring cycles after a response before the node must take a new request
  // The specification does not say when an access ends, so the return half of the handshake is allowed this long.
  localparam int RING_SETTLE    = 8;

  // Walk completion bound during hits
  // PTE to walker 3, completion arbitration NUM_WALKERS, older queue entries 16, output register 1
  localparam int WALK_EXIT_BOUND = 3 + NUM_WALKERS + 16 + 1;

  localparam bit [7:0]  REG_ID      = 8'h00;
  localparam bit [7:0]  REG_CTRL    = 8'h01;
  localparam bit [7:0]  REG_STATUS  = 8'h02;
  localparam bit [7:0]  REG_BASE_LO = 8'h03;
  localparam bit [7:0]  REG_BASE_HI = 8'h04;
  localparam bit [7:0]  REG_COUNTER = 8'h10;
  localparam bit [31:0] ID_VALUE    = 32'h4154_0118;

  localparam int CNT_REQUESTS      = 0;
  localparam int CNT_HITS          = 1;
  localparam int CNT_MISSES        = 2;
  localparam int CNT_WALKS         = 3;
  localparam int CNT_FAULTS        = 4;
  localparam int CNT_INVALIDATIONS = 5;
  localparam int CNT_TC_PARITY     = 6;
  localparam int CNT_WC_PARITY     = 7;
  localparam int CNT_RSP_DROPPED   = 8;
  localparam int CNT_ACK_DROPPED   = 9;
  localparam int NUM_COUNTERS      = 10;

  localparam bit [39:0] PASID_TABLE = 40'h0_0000_0100;
  localparam bit [39:0] FIRST_TABLE = 40'h0_0001_0000;
  localparam bit [39:0] FIRST_FRAME = 40'h0_0010_0000;
  localparam bit [63:0] POISON_PTE  = 64'h0000_000D_EAD0_001D;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         dev_req_valid;
  logic [127:0] dev_req_data;
  wire          dev_req_credit;
  wire          dev_cpl_valid;
  wire  [127:0] dev_cpl_data;
  logic         dev_cpl_credit;
  wire          dev_inv_valid;
  logic         dev_inv_ready;
  wire  [95:0]  dev_inv_data;
  logic         dev_ack_valid;
  wire          dev_ack_ready;
  logic [31:0]  dev_ack_data;
  wire          dev_link_up;
  logic         host_inv_valid;
  wire          host_inv_ready;
  logic [127:0] host_inv_data;
  wire          host_done_valid;
  logic         host_done_ready;
  wire  [15:0]  host_done_data;
  wire          host_rd_valid;
  logic         host_rd_ready;
  wire  [63:0]  host_rd_data;
  logic         host_rsp_valid;
  wire          host_rsp_ready;
  logic [511:0] host_rsp_data;
  logic [8:0]   host_rsp_tag;
  logic         host_rsp_err;
  logic         ring_rx_valid;
  logic [63:0]  ring_rx_data;
  wire          ring_tx_valid;
  wire  [63:0]  ring_tx_data;

  atu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .dev_req_valid   (dev_req_valid),
    .dev_req_data    (dev_req_data),
    .dev_req_credit  (dev_req_credit),
    .dev_cpl_valid   (dev_cpl_valid),
    .dev_cpl_data    (dev_cpl_data),
    .dev_cpl_credit  (dev_cpl_credit),
    .dev_inv_valid   (dev_inv_valid),
    .dev_inv_ready   (dev_inv_ready),
    .dev_inv_data    (dev_inv_data),
    .dev_ack_valid   (dev_ack_valid),
    .dev_ack_ready   (dev_ack_ready),
    .dev_ack_data    (dev_ack_data),
    .dev_link_up     (dev_link_up),
    .host_inv_valid  (host_inv_valid),
    .host_inv_ready  (host_inv_ready),
    .host_inv_data   (host_inv_data),
    .host_done_valid (host_done_valid),
    .host_done_ready (host_done_ready),
    .host_done_data  (host_done_data),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_data    (host_rd_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_tag    (host_rsp_tag),
    .host_rsp_err    (host_rsp_err),
    .ring_rx_valid   (ring_rx_valid),
    .ring_rx_data    (ring_rx_data),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_data    (ring_tx_data)
  );

  // Run control

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         core_high_ns;
  real         core_low_ns;
  int          errors;
  int          max_errors;
  string       first_error;
  int unsigned random_state;
  int unsigned cycle;
  int unsigned ring_cycle;
  int          flip_set;
  int          queue_flip_first;
  int          queue_flip_count;
  bit          trace;
  atu_ref      reference;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clocks

  initial begin
    core_clk = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  // Reset state as the bench drives it

  bit          core_in_reset;
  bit          ring_in_reset;
  int unsigned core_fall_cycle;
  int unsigned core_rise_cycle;
  realtime     core_fall_time;
  realtime     core_rise_time;
  int unsigned ring_fall_rc;
  int unsigned ring_rise_rc;
  bit          generation;
  bit          enable_taken;
  bit          enable_sampled;
  bit          answers_quiet;
  bit          lost_marked;
  int          core_resets;
  bit          powered_up;
  int unsigned reply_window_end;
  realtime     last_core_edge;
  int          reset_rsp_drops;
  int          reset_ack_drops;

  // Replies stay offered up to reply_window_end in a core reset, so that a case can place them on its first edges
  function automatic bit replies_quiet();
    return answers_quiet && cycle >= reply_window_end;
  endfunction

  // Outputs must be idle from eight cycles into a core reset to the end of its sweep
  function automatic bit core_down_window();
    if (core_in_reset)
      return cycle >= core_fall_cycle + LINK_DOWN_CYCLES;
    return cycle <= core_rise_cycle + SWEEP_CYCLES;
  endfunction

  function automatic bit core_settled();
    return !core_in_reset && cycle > core_rise_cycle + SWEEP_CYCLES + SWEEP_SLACK;
  endfunction

  // Device model

  typedef struct {
    int        id;
    bit [19:0] pasid;
    bit [47:0] va;
    bit [2:0]  access;
    bit        expect_hit;
    bit        expect_miss;
    bit        watch;
    int        stream;
  } request_t;

  typedef struct {
    request_t    request;
    int unsigned sent_cycle;
  } open_request_t;

  request_t      send_queue [$];
  open_request_t open_requests [bit [15:0]];
  int            open_pasid [bit [19:0]];
  bit [15:0]     next_tag;
  int            next_request_id;
  bit            link_up_q;
  int            req_credits;
  int            cpl_credits;
  int            cpl_credit_limit;
  bit            cpl_credit_hold;
  int            cpl_grant_budget;
  int            cpl_credit_pct;
  bit            req_hold;
  int            req_pct;
  bit            inject_down;
  int            injected;
  int unsigned   link_rise_cycle;
  int            credits_since_up;
  int            requests_lost;
  int unsigned   last_request_cycle;
  bit            log_credits;
  int unsigned   credit_cycles [$];

  bit            drv_req_valid;
  bit [127:0]    drv_req_data;
  bit            drv_cpl_credit;
  bit            grant_pending;

  // Completion bookkeeping
  int            watch_cycle [int];
  result_t       watch_result [int];
  bit            watch_hit [int];
  int            completions;
  int            old_translations;
  int            max_hit_latency;
  int            isolated_latency;
  int            stream_count [int];
  int            stream_hits [int];
  int unsigned   stream_first [int];
  int unsigned   stream_last [int];
  longint        count [NUM_COUNTERS];
  int            drops_in_reset [NUM_COUNTERS];
  int            hit_streams [$];
  int unsigned   hit_cycles [$];

  function automatic bit [127:0] request_word(bit [15:0] tag, request_t request);
    bit [127:0] word;
    word = {random32(), random32(), random32(), random32()};
    word[15:0] = tag;
    word[35:16] = request.pasid;
    word[83:36] = request.va;
    word[86:84] = request.access;
    return word;
  endfunction

  function automatic void open_pasid_add(bit [19:0] pasid, int delta);
    if (open_pasid.exists(pasid))
      open_pasid[pasid] = open_pasid[pasid] + delta;
    else
      open_pasid[pasid] = delta;
    if (open_pasid[pasid] == 0)
      open_pasid.delete(pasid);
  endfunction

  function automatic void check_completion();
    bit [15:0]     tag;
    open_request_t entry;
    result_t       seen;
    result_t       expected;
    bit            hit;
    int            latency;
    int            verdict;

    tag = dev_cpl_data[15:0];
    if (!open_requests.exists(tag)) begin
      fail($sformatf("completion with tag %h, which has no request outstanding", tag));
      return;
    end
    entry = open_requests[tag];
    open_requests.delete(tag);
    open_pasid_add(entry.request.pasid, -1);
    if (cpl_credits <= 0)
      fail($sformatf("completion of tag %h sent without a completion credit", tag));
    cpl_credits--;
    seen = result_t'(dev_cpl_data[64:16]);
    hit = dev_cpl_data[65];
    if (dev_cpl_data[127:66] != 0)
      fail($sformatf("completion of tag %h has reserved bits %h set", tag, dev_cpl_data[127:66]));
    verdict = reference.accepts(entry.request.pasid, entry.request.va, entry.request.access, seen, expected);
    old_translations += (verdict == 2);
    if (verdict == 0)
      fail($sformatf("tag %h pasid %h va %h access %b: completion status %0d ppn %h size %0d rwx %b%b%b hit %0d, expected status %0d ppn %h size %0d rwx %b%b%b",
                     tag, entry.request.pasid, entry.request.va, entry.request.access,
                     seen.status, seen.ppn, seen.size, seen.read, seen.write, seen.exec, hit,
                     expected.status, expected.ppn, expected.size, expected.read, expected.write, expected.exec));
    if (hit && seen.status != STATUS_OK && seen.status != STATUS_PERMISSION)
      fail($sformatf("tag %h: hit with status %0d", tag, seen.status));
    if (entry.request.expect_hit && !hit)
      fail($sformatf("tag %h pasid %h va %h: false miss on a cached page", tag, entry.request.pasid, entry.request.va));
    if (entry.request.expect_miss && hit)
      fail($sformatf("tag %h pasid %h va %h: hit on a page that an invalidation has purged and no walk has filled since",
                     tag, entry.request.pasid, entry.request.va));

    if (trace)
      $display("[%0d] completion tag %h pasid %h va %h set %0d: status %0d ppn %h size %0d hit %0d latency %0d",
               cycle, tag, entry.request.pasid, entry.request.va, entry.request.va[19:12] ^ entry.request.pasid[7:0],
               seen.status, seen.ppn, seen.size, hit, cycle - entry.sent_cycle);

    // Count and measure
    latency = cycle - entry.sent_cycle;
    completions++;
    count[CNT_HITS] += hit;
    count[CNT_MISSES] += !hit;
    count[CNT_FAULTS] += (seen.status != STATUS_OK);
    if (hit && latency > max_hit_latency)
      max_hit_latency = latency;
    isolated_latency = latency;
    if (entry.request.watch) begin
      watch_cycle[entry.request.id] = cycle;
      watch_result[entry.request.id] = seen;
      watch_hit[entry.request.id] = hit;
    end
    if (entry.request.stream != 0) begin
      if (!stream_count.exists(entry.request.stream)) begin
        stream_count[entry.request.stream] = 0;
        stream_hits[entry.request.stream] = 0;
        stream_first[entry.request.stream] = cycle;
      end
      stream_count[entry.request.stream]++;
      stream_hits[entry.request.stream] += hit;
      stream_last[entry.request.stream] = cycle;
      if (hit) begin
        hit_streams.push_back(entry.request.stream);
        hit_cycles.push_back(cycle);
      end
    end
  endfunction

  function automatic void device_step();
    request_t request;

    // Follow the link
    if (dev_link_up && !link_up_q) begin
      if (!enable_taken && !enable_sampled)
        fail("dev_link_up rose before CTRL.enable was written");
      req_credits = 0;
      cpl_credits = 0;
      credits_since_up = 0;
      link_rise_cycle = cycle;
      progress("dev_link_up rose");
    end
    if (!dev_link_up && link_up_q && !core_in_reset)
      fail("dev_link_up fell without a core reset");
    link_up_q = dev_link_up;

    // Take a completion, then a completion credit that the agent sampled now
    if (dev_cpl_valid && !core_down_window())
      check_completion();
    if (grant_pending && link_up_q)
      cpl_credits++;
    grant_pending = 1'b0;

    // Take request credits
    if (dev_req_credit && !core_down_window() && link_up_q) begin
      req_credits++;
      credits_since_up++;
      if (log_credits)
        credit_cycles.push_back(cycle);
      if (req_credits > REQUEST_CREDITS)
        fail($sformatf("agent returned %0d request credits for a %0d-entry buffer", req_credits, REQUEST_CREDITS));
    end

    // Send the next request
    drv_req_valid = 1'b0;
    drv_req_data = {random32(), random32(), random32(), random32()};
    if (link_up_q && !core_in_reset && req_credits > 0 && send_queue.size() > 0 && !req_hold && chance(req_pct)) begin
      request = send_queue.pop_front();
      while (open_requests.exists(next_tag) || next_tag[15:12] == 4'hF)
        next_tag++;
      drv_req_valid = 1'b1;
      drv_req_data = request_word(next_tag, request);
      open_requests[next_tag] = '{request: request, sent_cycle: cycle + 1};
      last_request_cycle = cycle + 1;
      open_pasid_add(request.pasid, 1);
      next_tag++;
      req_credits--;
      count[CNT_REQUESTS]++;
    end else if (inject_down && core_down_window() && chance(50)) begin
      drv_req_valid = 1'b1;
      drv_req_data[15:12] = 4'hF;
      injected++;
    end

    // Grant completion credits
    drv_cpl_credit = 1'b0;
    if (link_up_q && !core_in_reset && !cpl_credit_hold && cpl_credits + 1 <= cpl_credit_limit && cpl_grant_budget != 0
        && chance(cpl_credit_pct)) begin
      drv_cpl_credit = 1'b1;
      grant_pending = 1'b1;
      if (cpl_grant_budget > 0)
        cpl_grant_budget--;
    end
    else if (inject_down && core_down_window()) begin
      drv_cpl_credit = chance(50);
      injected += drv_cpl_credit;
    end
  endfunction

  // Forget requests in flight at a core reset
  function automatic void device_lose_requests();
    requests_lost += open_requests.size();
    open_requests.delete();
    open_pasid.delete();
  endfunction

  // Host read model

  typedef struct {
    bit [8:0]    tag;
    bit [48:0]   word;
    bit [511:0]  data;
    bit          error;
    bit          orphan;
    bit          spurious;
    int unsigned accept_cycle;
    int unsigned release_cycle;
  } host_read_t;

  host_read_t  host_reads [$];
  host_read_t  rsp_current;
  bit          rsp_presenting;
  bit          walker_open [32];
  bit          hold_word [bit [48:0]];
  int unsigned schedule_word [bit [48:0]];
  int unsigned rsp_cycle [bit [48:0]];
  int unsigned read_cycle [bit [48:0]];
  bit          rsp_hold_all;
  bit          rsp_hold_orphans;
  int          rsp_delay_min;
  int          rsp_delay_max;
  int          rd_ready_pct;
  bit          rd_stall;
  int          host_reads_total;
  int          spurious_pending;

  bit          drv_rd_ready;
  bit          drv_rsp_valid;
  bit [511:0]  drv_rsp_data;
  bit [8:0]    drv_rsp_tag;
  bit          drv_rsp_err;

  // A read is legal when an outstanding request walks through that word
  function automatic bit legal_word(bit [48:0] word);
    bit [48:0] base;
    bit [39:0] ppn;
    int        level;
    bit [19:0] owner;
    base = {reference.pasid_base, 9'd0};
    if (word >= base && word < base + 49'h10_0000)
      return open_pasid.exists(20'(word - base));
    ppn = word[48:9];
    if (!reference.table_level.exists(ppn))
      return 0;
    level = reference.table_level[ppn];
    owner = reference.table_owner[ppn];
    foreach (open_requests[tag])
      if (open_requests[tag].request.pasid == owner && va_index(open_requests[tag].request.va, level) == word[8:0])
        return 1;
    return 0;
  endfunction

  function automatic bit [511:0] line_data(bit [48:0] word);
    bit [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64 * i +: 64] = reference.read({word[48:3], 3'(i)});
    return data;
  endfunction

  function automatic bit read_eligible(host_read_t entry, int unsigned edge_cycle);
    if (hold_word.exists(entry.word))
      return 0;
    if (entry.orphan && rsp_hold_orphans)
      return 0;
    if (schedule_word.exists(entry.word))
      return edge_cycle >= schedule_word[entry.word];
    return edge_cycle >= entry.release_cycle;
  endfunction

  function automatic void host_step();
    host_read_t entry;
    int         picks [$];
    int         pick;
    bit [4:0]   walker;

    // Response taken
    // One taken in the first cycles of a core reset is matched to its read after the reset, and dropped then.
    if (rsp_presenting && host_rsp_ready) begin
      rsp_presenting = 1'b0;
      if (!rsp_current.spurious)
        walker_open[rsp_current.tag[4:0]] = 1'b0;
      if (core_in_reset)
        drops_in_reset[CNT_RSP_DROPPED]++;
      else if (rsp_current.orphan || rsp_current.spurious)
        count[CNT_RSP_DROPPED]++;
      rsp_cycle[rsp_current.word] = cycle;
      if (trace)
        $display("[%0d] host response tag %h word %h%s%s", cycle, rsp_current.tag, rsp_current.word,
                 rsp_current.orphan ? " (sent before a core reset)" : "", rsp_current.spurious ? " (spurious)" : "");
    end

    // Ready must follow reset and sweep
    if (core_settled() && !host_rsp_ready)
      fail("host_rsp_ready low while the agent is out of reset and its sweep");

    // Read accepted
    if (host_rd_valid && drv_rd_ready && !core_down_window()) begin
      entry.tag = host_rd_data[54:46];
      entry.word = {host_rd_data[45:0], entry.tag[7:5]};
      walker = entry.tag[4:0];
      host_reads_total++;
      if (host_rd_data[63:55] != 0)
        fail($sformatf("host read has reserved bits %h set", host_rd_data[63:55]));
      if (walker >= NUM_WALKERS)
        fail($sformatf("host read tag %h names walker %0d of %0d", entry.tag, walker, NUM_WALKERS));
      if (entry.tag[8] != generation)
        fail($sformatf("host read tag %h carries generation %0d, current is %0d", entry.tag, entry.tag[8], generation));
      if (walker_open[walker])
        fail($sformatf("walker %0d issued a read while its previous read is outstanding", walker));
      if (!legal_word(entry.word))
        fail($sformatf("host read of word %h (PA %h) that no outstanding request walks", entry.word, {entry.word, 3'd0}));
      walker_open[walker] = 1'b1;
      entry.data = line_data(entry.word);
      entry.error = reference.error_word.exists(entry.word);
      entry.orphan = 1'b0;
      entry.spurious = 1'b0;
      entry.accept_cycle = cycle;
      entry.release_cycle = cycle + random_range(rsp_delay_min, rsp_delay_max);
      host_reads.push_back(entry);
      read_cycle[entry.word] = cycle;
      if (trace)
        $display("[%0d] host read tag %h word %h", cycle, entry.tag, entry.word);
    end

    // Withdraw a response during a core reset
    if (rsp_presenting && replies_quiet()) begin
      host_reads.push_front(rsp_current);
      rsp_presenting = 1'b0;
    end

    // Present a response
    if (!rsp_presenting && !replies_quiet() && !rsp_hold_all) begin
      if (spurious_pending > 0) begin
        spurious_pending--;
        rsp_current = '{default: 0};
        rsp_current.tag = {generation, 3'(random32()), 5'd31};
        rsp_current.word = '1;
        rsp_current.spurious = 1'b1;
        rsp_current.data = {8{POISON_PTE}};
        rsp_presenting = 1'b1;
      end else begin
        foreach (host_reads[i])
          if (read_eligible(host_reads[i], cycle + 1))
            picks.push_back(i);
        if (picks.size() > 0) begin
          pick = picks[random32() % picks.size()];
          foreach (picks[i])
            if (schedule_word.exists(host_reads[picks[i]].word))
              pick = picks[i];
          rsp_current = host_reads[pick];
          host_reads.delete(pick);
          if (schedule_word.exists(rsp_current.word))
            schedule_word.delete(rsp_current.word);
          if (rsp_current.orphan)
            rsp_current.data = {8{POISON_PTE}};
          rsp_presenting = 1'b1;
        end
      end
    end
    drv_rsp_valid = rsp_presenting;
    drv_rsp_data = rsp_presenting ? rsp_current.data : {16{random32()}};
    drv_rsp_tag = rsp_presenting ? rsp_current.tag : 9'(random32());
    drv_rsp_err = rsp_presenting ? rsp_current.error : 1'b0;

    // Accept reads
    drv_rd_ready = !rd_stall && chance(rd_ready_pct);
  endfunction

  // Invalidation model

  typedef struct {
    int          id;
    bit [15:0]   tag;
    bit [19:0]   pasid;
    bit [35:0]   vpn;
    bit [5:0]    size;
    bit          global_flag;
    bit          leaf_only;
    int unsigned present_cycle;
    int unsigned accept_cycle;
    int unsigned sent_cycle;
    int unsigned ack_cycle;
    int unsigned done_cycle;
    bit          accepted;
    bit          sent;
    bit          acked;
    bit          done;
    bit          lost;
    bit [4:0]    index;
  } invalidation_t;

  typedef struct {
    int          id;
    bit [4:0]    index;
    bit          generation;
    bit          orphan;
    int unsigned release_cycle;
  } device_inv_t;

  invalidation_t invs [int];
  int            inv_send_queue [$];
  int            inv_arrival [$];
  int            inv_current;
  bit            inv_presenting;
  int            next_inv_id;
  device_inv_t   device_invs [$];
  device_inv_t   ack_current;
  bit            ack_presenting;
  bit            ack_hold_all;
  bit            ack_hold_orphans;
  bit            hold_ack [int];
  int            ack_delay_min;
  int            ack_delay_max;
  int            inv_ready_pct;
  int            done_ready_pct;
  bit            done_hold;
  int            invs_accepted_open;
  int            max_invs_open;
  bit            damaged_seen [QUEUE_ENTRIES];
  int unsigned   ack_taken_cycle [int];

  bit            drv_inv_valid;
  bit [127:0]    drv_inv_data;
  bit            drv_inv_ready;
  bit            drv_ack_valid;
  bit [31:0]     drv_ack_data;
  bit            drv_done_ready;

  function automatic bit inv_fields_match(int id);
    return dev_inv_data[25:6] == invs[id].pasid && dev_inv_data[61:26] == invs[id].vpn
        && dev_inv_data[67:62] == invs[id].size && dev_inv_data[68] == invs[id].global_flag
        && dev_inv_data[69] == invs[id].leaf_only;
  endfunction

  // Queue entries that the regfile model damages on every read
  function automatic bit queue_entry_damaged(bit [4:0] index);
    if (queue_flip_first < 0)
      return 0;
    return ((32 + int'(index) - queue_flip_first) % QUEUE_ENTRIES) < queue_flip_count;
  endfunction

  function automatic bit device_index_open(bit [4:0] index);
    foreach (device_invs[i])
      if (device_invs[i].index == index)
        return 1;
    return ack_presenting && ack_current.index == index;
  endfunction

  function automatic bit ack_eligible(device_inv_t entry, int unsigned edge_cycle);
    if (entry.orphan && ack_hold_orphans)
      return 0;
    if (hold_ack.exists(entry.id))
      return 0;
    return edge_cycle >= entry.release_cycle;
  endfunction

  function automatic void invalidation_step();
    int          id;
    int          match;
    device_inv_t entry;
    int          picks [$];
    int          pick;

    // Host invalidation accepted
    if (inv_presenting && host_inv_ready && !core_down_window()) begin
      inv_presenting = 1'b0;
      id = inv_current;
      invs[id].accepted = 1'b1;
      invs[id].accept_cycle = cycle;
      if (trace)
        $display("[%0d] invalidation tag %h accepted: pasid %h vpn %h size %0d global %0d leaf %0d", cycle,
                 invs[id].tag, invs[id].pasid, invs[id].vpn, invs[id].size, invs[id].global_flag, invs[id].leaf_only);
      inv_arrival.push_back(id);
      invs_accepted_open++;
      if (invs_accepted_open > max_invs_open)
        max_invs_open = invs_accepted_open;
      if (invs_accepted_open > QUEUE_ENTRIES)
        fail($sformatf("agent holds %0d invalidations in a %0d-entry queue", invs_accepted_open, QUEUE_ENTRIES));
    end

    // Invalidation sent to the device
    if (dev_inv_valid && drv_inv_ready && !core_down_window()) begin
      if (dev_inv_data[95:70] != 0)
        fail($sformatf("device invalidation has reserved bits %h set", dev_inv_data[95:70]));
      if (dev_inv_data[5] != generation)
        fail($sformatf("device invalidation index %0d carries generation %0d, current is %0d",
                       dev_inv_data[4:0], dev_inv_data[5], generation));
      if (device_index_open(dev_inv_data[4:0]))
        fail($sformatf("device invalidation reuses index %0d, which the device has not acknowledged", dev_inv_data[4:0]));
      match = -1;
      if (queue_entry_damaged(dev_inv_data[4:0])) begin

        // Take a damaged entry as the oldest unsent one, widened to every page
        damaged_seen[dev_inv_data[4:0]] = 1'b1;
        if (!dev_inv_data[68] || dev_inv_data[69] || dev_inv_data[67:62] < 6'd36)
          fail($sformatf("device invalidation from damaged queue entry %0d has global %0d leaf %0d size %0d, expected a global invalidation of every page with leaf_only 0",
                         dev_inv_data[4:0], dev_inv_data[68], dev_inv_data[69], dev_inv_data[67:62]));
        foreach (inv_arrival[i])
          if (match < 0 && !invs[inv_arrival[i]].sent)
            match = inv_arrival[i];
      end else begin
        foreach (inv_arrival[i]) begin
          if (match < 0 && !invs[inv_arrival[i]].sent && inv_fields_match(inv_arrival[i]))
            match = inv_arrival[i];
        end
      end
      if (match < 0)
        fail($sformatf("device invalidation pasid %h vpn %h size %0d global %0d leaf %0d matches no open host invalidation",
                       dev_inv_data[25:6], dev_inv_data[61:26], dev_inv_data[67:62], dev_inv_data[68], dev_inv_data[69]));
      else begin
        foreach (open_requests[tag])
          if (open_requests[tag].sent_cycle <= invs[match].accept_cycle)
            fail($sformatf("invalidation tag %h sent to the device while request tag %h, which arrived before it, has not completed",
                           invs[match].tag, tag));
        invs[match].sent = 1'b1;
        invs[match].sent_cycle = cycle;
        if (trace)
          $display("[%0d] invalidation tag %h sent to the device as index %0d", cycle, invs[match].tag, dev_inv_data[4:0]);
        invs[match].index = dev_inv_data[4:0];
        reference.retire(match);
        entry.id = match;
        entry.index = dev_inv_data[4:0];
        entry.generation = dev_inv_data[5];
        entry.orphan = 1'b0;
        entry.release_cycle = cycle + random_range(ack_delay_min, ack_delay_max);
        device_invs.push_back(entry);
      end
    end

    // Acknowledgment taken
    if (ack_presenting && dev_ack_ready) begin
      ack_presenting = 1'b0;
      if (ack_current.id >= 0)
        ack_taken_cycle[ack_current.id] = cycle;
      if (core_in_reset)
        drops_in_reset[CNT_ACK_DROPPED]++;
      if (ack_current.orphan && !core_in_reset)
        count[CNT_ACK_DROPPED]++;
      else if (ack_current.id >= 0) begin
        invs[ack_current.id].acked = 1'b1;
        invs[ack_current.id].ack_cycle = cycle;
      end
    end

    // Done
    if (host_done_valid && drv_done_ready && !core_down_window()) begin
      if (inv_arrival.size() == 0)
        fail($sformatf("done with tag %h while no invalidation is open", host_done_data));
      else begin
        id = inv_arrival[0];
        if (host_done_data != invs[id].tag)
          fail($sformatf("done with tag %h, but the oldest open invalidation has tag %h", host_done_data, invs[id].tag));
        else if (!invs[id].acked || invs[id].ack_cycle >= cycle)
          fail($sformatf("done for tag %h before the device acknowledged its invalidation", host_done_data));
        invs[id].done = 1'b1;
        invs[id].done_cycle = cycle;
        void'(inv_arrival.pop_front());
        invs_accepted_open--;
        count[CNT_INVALIDATIONS]++;
      end
    end

    // Withdraw during a core reset
    if (inv_presenting && answers_quiet) begin
      inv_send_queue.push_front(inv_current);
      inv_presenting = 1'b0;
    end
    if (ack_presenting && replies_quiet()) begin
      device_invs.push_front(ack_current);
      ack_presenting = 1'b0;
    end

    // Present the next host invalidation
    if (!inv_presenting && !answers_quiet && inv_send_queue.size() > 0)
      if (invs[inv_send_queue[0]].present_cycle <= cycle + 1) begin
        inv_current = inv_send_queue.pop_front();
        inv_presenting = 1'b1;
      end
    drv_inv_valid = inv_presenting;
    drv_inv_data = {random32(), random32(), random32(), random32()};
    if (inv_presenting) begin
      drv_inv_data[15:0] = invs[inv_current].tag;
      drv_inv_data[35:16] = invs[inv_current].pasid;
      drv_inv_data[71:36] = invs[inv_current].vpn;
      drv_inv_data[77:72] = invs[inv_current].size;
      drv_inv_data[78] = invs[inv_current].global_flag;
      drv_inv_data[79] = invs[inv_current].leaf_only;
    end

    // Present an acknowledgment
    if (!ack_presenting && !replies_quiet() && !ack_hold_all) begin
      foreach (device_invs[i])
        if (ack_eligible(device_invs[i], cycle + 1))
          picks.push_back(i);
      if (picks.size() > 0) begin
        pick = picks[random32() % picks.size()];
        ack_current = device_invs[pick];
        device_invs.delete(pick);
        ack_presenting = 1'b1;
      end
    end
    drv_ack_valid = ack_presenting;
    drv_ack_data = random32();
    if (ack_presenting)
      drv_ack_data[5:0] = {ack_current.generation, ack_current.index};

    drv_inv_ready = chance(inv_ready_pct);
    drv_done_ready = !done_hold && chance(done_ready_pct);
  endfunction

  // Forget queued invalidations at a core reset
  function automatic void lose_invalidations();
    foreach (inv_arrival[i])
      invs[inv_arrival[i]].lost = 1'b1;
    inv_arrival.delete();
    invs_accepted_open = 0;
  endfunction

  // Idle outputs in reset

  function automatic void reset_step();
    if (core_in_reset && !lost_marked && cycle >= core_fall_cycle + LINK_DOWN_CYCLES) begin
      lost_marked = 1'b1;
      device_lose_requests();
      lose_invalidations();
    end
    if (core_down_window()) begin
      if (dev_link_up)
        fail("dev_link_up high in reset or sweep");
      if (dev_req_credit)
        fail("request credit returned in reset or sweep");
      if (dev_cpl_valid)
        fail("completion sent in reset or sweep");
      if (dev_inv_valid)
        fail("dev_inv_valid high in reset or sweep");
      if (host_done_valid)
        fail("host_done_valid high in reset or sweep");
      if (host_rd_valid)
        fail("host_rd_valid high in reset or sweep");
      if (dev_ack_ready)
        fail("dev_ack_ready high in reset or sweep");
      if (host_rsp_ready)
        fail("host_rsp_ready high in reset or sweep");
      if (host_inv_ready)
        fail("host_inv_ready high in reset or sweep");
    end
    if (!dev_link_up && !core_in_reset && dev_req_credit && cycle > core_fall_cycle + LINK_DOWN_CYCLES)
      fail("request credit returned while dev_link_up is low");
  endfunction

  // Sample and answer at each core edge
  // The run starts in a full reset from any state, and the reset reaches the logic only through its synchronizers. Until
  // LINK_DOWN_CYCLES into that first reset, from which the outputs must be idle, the bench neither judges the outputs nor
  // answers them: its ready, credit and valid drives stay at their idle values.
  always @(posedge core_clk) begin
    cycle++;
    last_core_edge = $realtime;
    if (!powered_up && core_in_reset && cycle >= core_fall_cycle + LINK_DOWN_CYCLES)
      powered_up = 1'b1;
    if (powered_up) begin
      reset_step();
      invalidation_step();
      device_step();
      host_step();
    end
  end

  always @(negedge core_clk) begin
    dev_req_valid <= drv_req_valid;
    dev_req_data <= drv_req_data;
    dev_cpl_credit <= drv_cpl_credit;
    host_rd_ready <= drv_rd_ready;
    host_rsp_valid <= drv_rsp_valid;
    host_rsp_data <= drv_rsp_data;
    host_rsp_tag <= drv_rsp_tag;
    host_rsp_err <= drv_rsp_err;
    host_inv_valid <= drv_inv_valid;
    host_inv_data <= drv_inv_data;
    dev_inv_ready <= drv_inv_ready;
    dev_ack_valid <= drv_ack_valid;
    dev_ack_data <= drv_ack_data;
    host_done_ready <= drv_done_ready;
  end

  // Ring master and node checker

  typedef enum int {RING_PENDING, RING_RETRIED, RING_TAKEN, RING_DONE, RING_LOST} ring_state_t;

  bit [63:0]   ring_queue [$];
  bit [63:0]   ring_slot [int unsigned];
  ring_state_t ring_state [bit [7:0]];
  bit [63:0]   ring_answer [bit [7:0]];
  int unsigned ring_answer_cycle [bit [7:0]];
  bit [7:0]    ring_seq;
  bit          rx_prev_valid;
  bit [63:0]   rx_prev_data;
  realtime     rx_prev_time;
  bit          rx_prev_lost;
  bit          node_open;
  bit [63:0]   node_packet;
  bit          node_core_reset;
  int unsigned node_free_rc;
  int          ring_noise_pct;
  int          ring_retries;
  int          ring_forwarded;
  int          ring_lost_seen;
  bit          drv_ring_valid;
  bit [63:0]   drv_ring_data;

  function automatic bit [63:0] ring_packet(bit [5:0] hop, bit [1:0] op, bit [1:0] status, bit [7:0] address,
                                            bit [7:0] seq, bit [31:0] data);
    return {hop, op, status, 6'(random32()), address, seq, data};
  endfunction

  function automatic bit register_listed(bit [7:0] address);
    return address <= REG_BASE_HI || (address >= REG_COUNTER && address < REG_COUNTER + 2 * NUM_COUNTERS);
  endfunction

  // The node must retry from 50 ns into a core reset until the sweep ends
  function automatic bit ring_must_retry(realtime sample_time);
    if (core_in_reset)
      return sample_time >= core_fall_time + 50.0;
    return sample_time <= core_rise_time + SWEEP_CYCLES * period_ns;
  endfunction

  function automatic bit ring_must_take(realtime sample_time, int unsigned sample_rc);
    if (node_open || core_in_reset || ring_in_reset)
      return 0;
    if (sample_time < core_rise_time + (SWEEP_CYCLES + SWEEP_SLACK) * period_ns + 60.0)
      return 0;
    if (core_fall_time > core_rise_time)
      return 0;
    return sample_rc >= ring_rise_rc + 8 && sample_rc >= node_free_rc + RING_SETTLE;
  endfunction

  function automatic void ring_judge_slot(bit tx_valid, bit [63:0] tx);
    bit [63:0] expected;
    bit [63:0] retry;
    bit [7:0]  seq;
    bit [1:0]  status;
    bit        listed;

    if (rx_prev_valid) begin
      // Forward or turn round the packet that arrived one ring cycle ago
      seq = rx_prev_data[39:32];
      if (rx_prev_data[57]) begin
        if (!tx_valid || tx != rx_prev_data)
          fail($sformatf("ring response %h not forwarded unchanged (sent %0d %h)", rx_prev_data, tx_valid, tx));
        ring_forwarded++;
      end else if (rx_prev_data[63:58] != 0) begin
        expected = rx_prev_data;
        expected[63:58] = rx_prev_data[63:58] - 1;
        if (!tx_valid || tx != expected)
          fail($sformatf("ring request %h not forwarded with hop less one (sent %0d %h)", rx_prev_data, tx_valid, tx));
        ring_forwarded++;
      end else begin
        retry = rx_prev_data;
        retry[57] = 1'b1;
        retry[55:54] = 2'b01;
        if (tx_valid && tx == retry) begin
          if (ring_must_take(rx_prev_time, ring_cycle - 1))
            fail($sformatf("ring request %h returned for retry while the node was idle", rx_prev_data));
          ring_retries++;
          enable_sampled = 1'b0;
          if (ring_state.exists(seq) && ring_state[seq] == RING_PENDING)
            ring_state[seq] = RING_RETRIED;
        end else if (!tx_valid) begin
          if (node_open)
            fail($sformatf("ring request %h taken while access %h was under way", rx_prev_data, node_packet));
          if (ring_must_retry(rx_prev_time))
            fail($sformatf("ring request %h taken while the core was in reset or its sweep", rx_prev_data));
          node_open = 1'b1;
          node_packet = rx_prev_data;
          node_core_reset = core_in_reset;
          if (rx_prev_data[56] && rx_prev_data[47:40] == REG_CTRL && rx_prev_data[0])
            enable_taken = 1'b1;
          if (ring_state.exists(seq) && ring_state[seq] == RING_PENDING)
            ring_state[seq] = RING_TAKEN;
        end else
          fail($sformatf("ring request %h for this node was neither taken nor returned for retry (sent %h)", rx_prev_data, tx));
      end
    end else if (tx_valid) begin
      // Own response in a free slot
      if (!node_open) begin
        fail($sformatf("ring packet %h sent with no access under way", tx));
        return;
      end
      seq = node_packet[39:32];
      status = tx[55:54];
      listed = register_listed(node_packet[47:40]);
      if (tx[63:58] != 0 || tx[57:56] != {1'b1, node_packet[56]} || tx[53:48] != 0 || tx[47:32] != node_packet[47:32])
        fail($sformatf("ring response %h does not match request %h", tx, node_packet));
      if (status == 2'b01) begin
        if (!node_core_reset)
          fail($sformatf("ring response %h has retry status without a core reset", tx));
      end else if (status != (listed ? 2'b00 : 2'b10))
        fail($sformatf("ring response %h has status %0d for address %h", tx, status, node_packet[47:40]));
      if (node_packet[56] && status == 2'b00 && tx[31:0] != node_packet[31:0])
        fail($sformatf("write response %h changed the write data of %h", tx, node_packet));
      if (!node_packet[56] && status == 2'b10 && tx[31:0] != 0)
        fail($sformatf("read of unlisted address %h returned %h", node_packet[47:40], tx[31:0]));

      // Check the sweep-done bit of a STATUS read that the node answered
      // The node answers retry until the sweep has ended, so no answered read may find the sweep under way.
      if (!node_packet[56] && status == 2'b00 && node_packet[47:40] == REG_STATUS && !tx[0])
        fail($sformatf("STATUS read answered with %h, sweep done 0", tx[31:0]));
      node_open = 1'b0;
      node_free_rc = ring_cycle;
      if (ring_state.exists(seq) && ring_state[seq] == RING_TAKEN) begin
        ring_state[seq] = RING_DONE;
        ring_answer[seq] = tx;
        ring_answer_cycle[seq] = cycle;
      end
    end
  endfunction

  function automatic void ring_step();
    bit        tx_valid;
    bit [63:0] tx;
    bit [7:0]  seq;
    int        hop;

    tx_valid = ring_tx_valid;
    tx = ring_tx_data;
    ring_cycle++;
    if (trace && (tx_valid || ring_rx_valid))
      $display("[%0d] ring %0d: in %0d %h, out %0d %h", cycle, ring_cycle, ring_rx_valid, ring_rx_data, tx_valid, tx);

    // Judge what the node sent
    if (ring_in_reset) begin
      if (ring_cycle >= ring_fall_rc + 4 && tx_valid)
        fail($sformatf("ring packet %h sent while the node is in ring reset", tx));
    end else if (ring_cycle <= ring_rise_rc + 4) begin
      if (tx_valid)
        fail($sformatf("ring packet %h sent before the node left reset", tx));
    end else if (rx_prev_lost) begin
      if (tx_valid)
        fail($sformatf("ring packet %h that arrived before the node left reset was not lost", rx_prev_data));
      ring_lost_seen++;
    end else
      ring_judge_slot(tx_valid, tx);

    // Record what the node samples now
    rx_prev_valid = ring_rx_valid;
    rx_prev_data = ring_rx_data;
    rx_prev_time = $realtime;
    rx_prev_lost = ring_in_reset || ring_cycle < ring_rise_rc + 4;

    // The core may act on a CTRL write before the next ring edge shows whether the node took it
    if (rx_prev_valid && !rx_prev_lost && rx_prev_data[63:56] == 8'h01 && rx_prev_data[47:40] == REG_CTRL && rx_prev_data[0])
      enable_sampled = 1'b1;
    if (rx_prev_lost && rx_prev_valid) begin
      seq = rx_prev_data[39:32];
      if (ring_state.exists(seq) && ring_state[seq] == RING_PENDING && rx_prev_data[63:57] == 0)
        ring_state[seq] = RING_LOST;
    end

    // Send the next packet
    drv_ring_valid = 1'b0;
    drv_ring_data = {random32(), random32()};
    if (ring_slot.exists(ring_cycle + 1)) begin
      drv_ring_valid = 1'b1;
      drv_ring_data = ring_slot[ring_cycle + 1];
      ring_slot.delete(ring_cycle + 1);
    end else if (ring_queue.size() > 0 && !ring_in_reset && ring_cycle + 1 >= ring_rise_rc + 8) begin
      drv_ring_valid = 1'b1;
      drv_ring_data = ring_queue.pop_front();
    end else if (ring_noise_pct > 0 && chance(ring_noise_pct) && !ring_in_reset) begin
      drv_ring_valid = 1'b1;
      if (chance(50)) begin
        hop = random_range(1, 63);
        drv_ring_data = ring_packet(6'(hop), {1'b0, 1'(random32())}, 2'(random32()), 8'(random32()), 8'(random32()), random32());
      end else
        drv_ring_data = ring_packet(6'(random32()), {1'b1, 1'(random32())}, 2'(random32()), 8'(random32()), 8'(random32()), random32());
    end
  endfunction

  always @(posedge ring_clk)
    ring_step();

  always @(negedge ring_clk) begin
    ring_rx_valid <= drv_ring_valid;
    ring_rx_data <= drv_ring_data;
  end

  // Send one packet and return at the ring edge where the node samples it
  task automatic ring_send_next(bit [63:0] packet);
    int unsigned slot;
    @(negedge ring_clk);
    slot = ring_cycle + 2;
    ring_slot[slot] = packet;
    while (ring_cycle < slot)
      @(posedge ring_clk);
  endtask

  // Run one register access, sending it again after each retry
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [1:0] status, output bit [31:0] read_data, output bit lost,
                             input int max_tries = 4000);
    bit [7:0] seq;
    int       tries;
    int       waited;
    lost = 1'b0;
    status = 2'b11;
    read_data = 32'd0;
    tries = 0;
    forever begin
      seq = ring_seq;
      ring_seq++;
      ring_state[seq] = RING_PENDING;
      ring_queue.push_back(ring_packet(6'd0, {1'b0, write}, 2'(random32()), address, seq, write ? data : random32()));
      waited = 0;
      while (ring_state[seq] == RING_PENDING || ring_state[seq] == RING_TAKEN) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 100) begin
          fail($sformatf("ring access to %h (seq %0d) got no response", address, seq));
          lost = 1'b1;
          return;
        end
      end
      if (ring_state[seq] == RING_LOST) begin
        lost = 1'b1;
        return;
      end
      if (ring_state[seq] == RING_DONE && ring_answer[seq][55:54] != 2'b01) begin
        status = ring_answer[seq][55:54];
        read_data = ring_answer[seq][31:0];
        return;
      end
      tries++;
      if (tries >= max_tries) begin
        fail($sformatf("ring access to %h retried %0d times", address, tries));
        return;
      end
      repeat (1 + random32() % 2) @(posedge ring_clk);
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [1:0]  status;
    bit [31:0] read_data;
    bit        lost;
    ring_access(1'b1, address, data, status, read_data, lost);
    if (lost)
      fail($sformatf("write of register %h lost", address));
    else if (status != (register_listed(address) ? 2'b00 : 2'b10))
      fail($sformatf("write of register %h returned status %0d", address, status));
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit [1:0] status;
    bit       lost;
    ring_access(1'b0, address, 32'd0, status, data, lost);
    if (lost)
      fail($sformatf("read of register %h lost", address));
    else if (status != (register_listed(address) ? 2'b00 : 2'b10))
      fail($sformatf("read of register %h returned status %0d", address, status));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_counter(int k, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(8'(REG_COUNTER + 2 * k), low);
    reg_read(8'(REG_COUNTER + 2 * k + 1), high);
    if (high[31:16] != 0)
      fail($sformatf("counter %0d high half has reserved bits %h", k, high[31:16]));
    value = {high[15:0], low};
  endtask

  // Resets

  function automatic void clear_counts();
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      count[k] = 0;
      drops_in_reset[k] = 0;
    end
  endfunction

  // Forget every read, invalidation and request, as the host and device do at a full reset
  function automatic void forget_all();
    send_queue.delete();
    device_lose_requests();
    host_reads.delete();
    rsp_presenting = 1'b0;
    for (int w = 0; w < 32; w++)
      walker_open[w] = 1'b0;
    hold_word.delete();
    schedule_word.delete();
    inv_send_queue.delete();
    inv_arrival.delete();
    inv_presenting = 1'b0;
    invs_accepted_open = 0;
    device_invs.delete();
    ack_presenting = 1'b0;
    hold_ack.delete();
    reference.retire_all();
  endfunction

  // Mark everything outstanding as sent before the reset
  function automatic void orphan_all();
    foreach (host_reads[i])
      host_reads[i].orphan = 1'b1;
    if (rsp_presenting)
      rsp_current.orphan = 1'b1;
    foreach (device_invs[i])
      device_invs[i].orphan = 1'b1;
    if (ack_presenting)
      ack_current.orphan = 1'b1;
  endfunction

  task automatic full_reset(real length_ns);
    progress($sformatf("full reset for %0.1f ns", length_ns));
    @(negedge ring_clk);
    answers_quiet = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    lost_marked = 1'b0;
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    ring_fall_rc = ring_cycle;
    node_open = 1'b0;
    #(length_ns);
    forget_all();
    foreach (ring_state[seq])
      if (ring_state[seq] == RING_PENDING || ring_state[seq] == RING_TAKEN)
        ring_state[seq] = RING_LOST;
    generation = 1'b0;
    enable_taken = 1'b0;
    enable_sampled = 1'b0;
    clear_counts();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    ring_in_reset = 1'b0;
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
    ring_rise_rc = ring_cycle;
    answers_quiet = 1'b0;
  endtask

  task automatic core_reset(real length_ns);
    int taken_in_reset [NUM_COUNTERS];
    progress($sformatf("core reset for %0.1f ns", length_ns));
    answers_quiet = 1'b1;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    lost_marked = 1'b0;
    core_fall_cycle = cycle;
    core_fall_time = $realtime;
    core_resets++;
    if (node_open)
      node_core_reset = 1'b1;
    #(length_ns);
    orphan_all();
    reference.retire_all();
    generation = !generation;
    enable_taken = 1'b0;
    enable_sampled = 1'b0;
    taken_in_reset[CNT_RSP_DROPPED] = drops_in_reset[CNT_RSP_DROPPED];
    taken_in_reset[CNT_ACK_DROPPED] = drops_in_reset[CNT_ACK_DROPPED];
    reset_rsp_drops = drops_in_reset[CNT_RSP_DROPPED];
    reset_ack_drops = drops_in_reset[CNT_ACK_DROPPED];
    clear_counts();
    count[CNT_RSP_DROPPED] = taken_in_reset[CNT_RSP_DROPPED];
    count[CNT_ACK_DROPPED] = taken_in_reset[CNT_ACK_DROPPED];
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_rise_cycle = cycle;
    core_rise_time = $realtime;
    answers_quiet = 1'b0;
  endtask

  task automatic ring_reset(real length_ns);
    progress($sformatf("ring reset for %0.1f ns", length_ns));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_fall_rc = ring_cycle;
    node_open = 1'b0;
    #(length_ns);
    foreach (ring_state[seq])
      if (ring_state[seq] == RING_PENDING || ring_state[seq] == RING_TAKEN)
        ring_state[seq] = RING_LOST;
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_rise_rc = ring_cycle;
  endtask

  // Write the table base and enable, retrying until the sweep is over
  task automatic bring_up(bit wait_credits = 1'b1);
    int waited;
    reg_write(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});
    reg_write(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});
    reg_write(REG_CTRL, 32'd1);
    waited = 0;
    while (!link_up_q) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("dev_link_up did not rise after CTRL.enable was written");
        return;
      end
    end
    if (wait_credits)
      wait_request_credits();
  endtask

  // With nothing to send, all 16 credits come back one per cycle after the link rises
  task automatic wait_request_credits();
    if (send_queue.size() > 0)
      return;
    while (cycle < link_rise_cycle + REQUEST_CREDITS + 8)
      @(negedge core_clk);
    if (send_queue.size() == 0 && open_requests.size() == 0 && req_credits != REQUEST_CREDITS)
      fail($sformatf("%0d request credits returned in the %0d cycles after dev_link_up rose, expected %0d",
                     req_credits, REQUEST_CREDITS + 8, REQUEST_CREDITS));
  endtask

  // Stimulus

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic int issue(bit [19:0] pasid, bit [47:0] va, bit [2:0] access,
                               bit expect_hit = 1'b0, bit watch = 1'b0, int stream = 0, bit expect_miss = 1'b0);
    request_t request;
    request.id = next_request_id;
    next_request_id++;
    request.pasid = pasid;
    request.va = va;
    request.access = access;
    request.expect_hit = expect_hit;
    request.expect_miss = expect_miss;
    request.watch = watch;
    request.stream = stream;
    send_queue.push_back(request);
    return request.id;
  endfunction

  // Ask for large pages only at VAs of sets 128 to 255, so that they never evict a stream page
  function automatic bit [47:0] page_va(int index);
    bit [47:0] va;
    va = {reference.pages[index].vpn, 12'd0};
    va = va | ((48'(random32()) << 12) & ((48'd1 << (12 + 9 * (reference.pages[index].level - 1))) - 1));
    if (reference.pages[index].level > 1)
      va[19:12] = (8'h80 | 8'(random32())) ^ reference.pages[index].pasid[7:0];
    va[11:0] = 12'(random32());
    return va;
  endfunction

  function automatic bit [2:0] pick_access(int index);
    if (chance(80))
      return reference.pages[index].perms & 3'(random32());
    return 3'(random32());
  endfunction

  function automatic int issue_page(int index, bit expect_hit = 1'b0, int stream = 0);
    return issue(reference.pages[index].pasid, page_va(index), pick_access(index), expect_hit, 1'b0, stream);
  endfunction

  // Ask for 4 KB pages again, each of which must hit or must miss
  function automatic void ask_again(int pages [$], bit expect_hit, bit expect_miss);
    foreach (pages[i])
      void'(issue(reference.pages[pages[i]].pasid, page_va(pages[i]), reference.pages[pages[i]].perms,
                  expect_hit, 1'b0, 0, expect_miss));
  endfunction

  function automatic bit [47:0] make_va(int l4, int l3, int l2, int l1);
    return {9'(l4), 9'(l3), 9'(l2), 9'(l1), 12'(random32())};
  endfunction

  function automatic bit [2:0] random_perms();
    bit [2:0] perms;
    perms = 3'(random32());
    if (perms == 0)
      perms = 3'b001;
    return perms;
  endfunction

  function automatic int map_page(bit [19:0] pasid, bit [47:0] va, int level, bit [2:0] perms = 3'b111);
    void'(reference.map(pasid, va, level, reference.new_frame(level), perms));
    return reference.pages.size() - 1;
  endfunction

  // Open an invalidation id before changing the tables under it
  function automatic int new_invalidation();
    invalidation_t entry;
    entry = '{default: 0};
    entry.id = next_inv_id;
    next_inv_id++;
    invs[entry.id] = entry;
    return entry.id;
  endfunction

  function automatic void send_invalidation(int id, bit [19:0] pasid, bit [35:0] vpn, bit [5:0] size,
                                            bit global_flag, bit leaf_only, int unsigned at_cycle = 0);
    invs[id].tag = 16'(id);
    invs[id].pasid = pasid;
    invs[id].vpn = vpn;
    invs[id].size = size;
    invs[id].global_flag = global_flag;
    invs[id].leaf_only = leaf_only;
    invs[id].present_cycle = at_cycle;
    inv_send_queue.push_back(id);
  endfunction

  function automatic int invalidate(bit [19:0] pasid, bit [35:0] vpn, bit [5:0] size, bit global_flag, bit leaf_only);
    int id;
    id = new_invalidation();
    send_invalidation(id, pasid, vpn, size, global_flag, leaf_only);
    return id;
  endfunction

  // Give a page a new frame and invalidate exactly its range
  function automatic int remap_page(int index);
    int id;
    int level;
    level = reference.pages[index].level;
    id = new_invalidation();
    void'(reference.remap(index, reference.new_frame(level), random_perms(), id));
    send_invalidation(id, reference.pages[index].pasid, reference.pages[index].vpn, 6'(9 * (level - 1)), 1'b0, 1'b1);
    return id;
  endfunction

  // Replace the tables under one entry and invalidate its whole region
  function automatic int replace_tables(bit [19:0] pasid, bit [47:0] va, int level);
    int id;
    id = new_invalidation();
    void'(reference.replace(pasid, va, level, id));
    send_invalidation(id, pasid, va[47:12], (level == 5) ? 6'd36 : 6'(9 * (level - 1)), 1'b0, 1'b0);
    return id;
  endfunction

  task automatic wait_done(int id, int limit = 20000);
    int waited;
    waited = 0;
    while (!invs[id].done) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no done for invalidation tag %h after %0d cycles", invs[id].tag, limit));
        return;
      end
    end
  endtask

  function automatic bit traffic_idle();
    return send_queue.size() == 0 && open_requests.size() == 0;
  endfunction

  function automatic bit all_idle();
    return traffic_idle() && host_reads.size() == 0 && !rsp_presenting && inv_send_queue.size() == 0
        && inv_arrival.size() == 0 && !inv_presenting && device_invs.size() == 0 && !ack_presenting;
  endfunction

  task automatic wait_traffic(int limit = 40000);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests still open and %0d unsent after %0d cycles",
                       open_requests.size(), send_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d requests, %0d host reads, %0d invalidations, %0d at device",
                       limit, open_requests.size(), host_reads.size(), inv_arrival.size(), device_invs.size()));
        return;
      end
    end
    wait_cycles(24);
    if (link_up_q && req_credits != REQUEST_CREDITS)
      fail($sformatf("device holds %0d request credits when idle, expected %0d", req_credits, REQUEST_CREDITS));
  endtask

  // Compare every counter with the bench's own counts
  task automatic check_counters(bit parity_expected = 1'b0);
    longint value;
    longint expected;
    string  names [NUM_COUNTERS];
    names = '{"REQUESTS", "HITS", "MISSES", "WALKS", "FAULTS", "INVALIDATIONS", "TC_PARITY", "WC_PARITY",
              "RSP_DROPPED", "ACK_DROPPED"};
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      read_counter(k, value);
      expected = (k == CNT_WALKS) ? count[CNT_MISSES] : count[k];
      if (k == CNT_TC_PARITY || k == CNT_WC_PARITY) begin
        if (parity_expected && value == 0)
          fail($sformatf("counter %s is 0 with a parity error injected", names[k]));
        if (!parity_expected && value != 0)
          fail($sformatf("counter %s is %0d with no parity error injected", names[k], value));
        progress($sformatf("counter %s = %0d", names[k], value));
      end else if (value != expected)
        fail($sformatf("counter %s reads %0d, expected %0d", names[k], value, expected));
    end
    progress($sformatf("counters: %0d requests, %0d hits, %0d misses, %0d faults, %0d invalidations, %0d responses and %0d acknowledgments dropped",
                       count[CNT_REQUESTS], count[CNT_HITS], count[CNT_MISSES], count[CNT_FAULTS],
                       count[CNT_INVALIDATIONS], count[CNT_RSP_DROPPED], count[CNT_ACK_DROPPED]));
  endtask

  task automatic set_defaults();
    req_pct = 100;
    req_hold = 1'b0;
    cpl_credit_limit = CPL_CREDIT_MAX;
    cpl_credit_hold = 1'b0;
    cpl_credit_pct = 100;
    cpl_grant_budget = -1;
    inject_down = 1'b0;
    rsp_delay_min = 4;
    rsp_delay_max = 30;
    rd_ready_pct = 80;
    rd_stall = 1'b0;
    rsp_hold_all = 1'b0;
    rsp_hold_orphans = 1'b0;
    ack_delay_min = 2;
    ack_delay_max = 40;
    ack_hold_all = 1'b0;
    ack_hold_orphans = 1'b0;
    inv_ready_pct = 80;
    done_ready_pct = 80;
    done_hold = 1'b0;
    ring_noise_pct = 0;
  endtask

  // Keep the device's queue topped up with random requests over some pages
  task automatic traffic(int pages [$], int total, int depth = 8);
    int sent;
    int resets;
    sent = 0;
    resets = core_resets;
    while (sent < total && resets == core_resets && !core_in_reset) begin
      if (send_queue.size() < depth) begin
        void'(issue_page(pages[random32() % pages.size()]));
        sent++;
      end else
        @(negedge core_clk);
    end
  endtask

  // Ask for each page once more with nothing else in flight
  // A walk that was in flight when an invalidation with leaf_only 0 arrived installs nothing, so pages that a run
  // later expects to hit are asked for again once every invalidation is done.
  task automatic warm_pages(int pages [$]);
    foreach (pages[i])
      void'(issue_page(pages[i]));
    wait_idle();
  endtask

  // Run traffic in the background until told to stop
  bit background_stop;

  task automatic background_traffic(int pages [$]);
    while (!background_stop) begin
      if (send_queue.size() < 2 && link_up_q)
        void'(issue_page(pages[random32() % pages.size()]));
      @(negedge core_clk);
    end
  endtask

  // Stream hits back to back and keep the queue full
  task automatic hit_stream(int pages [$], int total, int stream, bit expect_hit = 1'b1);
    int sent;
    sent = 0;
    while (sent < total) begin
      while (send_queue.size() < 32 && sent < total) begin
        void'(issue(reference.pages[pages[sent % pages.size()]].pasid, page_va(pages[sent % pages.size()]),
                    reference.pages[pages[sent % pages.size()]].perms, expect_hit, 1'b0, stream));
        sent++;
      end
      @(negedge core_clk);
    end
  endtask

  function automatic real stream_rate(int stream);
    if (!stream_count.exists(stream))
      return 0.0;
    return 100.0 * stream_hits[stream] / (stream_last[stream] - stream_first[stream] + 1);
  endfunction

  // Page sets

  int stream_pages [$];
  int other_pages [$];

  // One 4 KB page per set 0 to 127 for a PASID, all in one level-1 table
  task automatic build_stream_pages(bit [19:0] pasid, int l4, int l3, int l2);
    stream_pages.delete();
    for (int set = 0; set < 128; set++)
      stream_pages.push_back(map_page(pasid, make_va(l4, l3, l2, (set ^ pasid[7:0]) & 8'hFF), 1, 3'b111));
  endtask

  // Pages of every size for some PASIDs, indexing sets 128 to 255 only
  task automatic build_mixed_pages(bit [19:0] first_pasid, int pasids, int per_pasid);
    bit [19:0] pasid;
    int        level;
    int        l1;
    for (int p = 0; p < pasids; p++) begin
      pasid = first_pasid + 20'(p);
      for (int i = 0; i < per_pasid; i++) begin
        level = (i % 8 == 6) ? 2 : (i % 8 == 7) ? 3 : 1;
        l1 = (128 + random32() % 128) ^ pasid[7:0];
        if (level == 1)
          other_pages.push_back(map_page(pasid, make_va(1 + i % 3, 1 + i % 5, 1 + i % 7, l1 & 8'hFF), 1, random_perms()));
        else if (level == 2)
          other_pages.push_back(map_page(pasid, make_va(1 + i % 3, 10 + i % 5, 20 + i, 0), 2, random_perms()));
        else
          other_pages.push_back(map_page(pasid, make_va(1 + i % 3, 40 + i, 0, 0), 3, random_perms()));
      end
    end
  endtask

  // Runs

  task automatic start_up();
    full_reset(200.0);
    wait_cycles(8);
    bring_up();
    progress("link up, request credits complete");
  endtask

  // Sustained workload with the two throughput figures
  task automatic test_workload();
    int ids [$];
    int window;
    start_up();
    build_stream_pages(20'h00011, 1, 1, 0);
    build_mixed_pages(20'h00012, 3, 24);

    // Warm up with misses of every size and some invalidations
    progress("warm-up: walks of every page size");
    foreach (stream_pages[i])
      void'(issue_page(stream_pages[i]));
    foreach (other_pages[i])
      void'(issue_page(other_pages[i]));
    wait_cycles(200);
    ids.push_back(remap_page(other_pages[3]));
    ids.push_back(remap_page(other_pages[6]));
    ids.push_back(remap_page(other_pages[7]));
    ids.push_back(replace_tables(reference.pages[other_pages[0]].pasid, {reference.pages[other_pages[0]].vpn, 12'd0}, 2));
    foreach (other_pages[i])
      void'(issue_page(other_pages[i]));
    foreach (ids[i])
      wait_done(ids[i]);
    wait_idle();
    warm_pages(stream_pages);

    // Measure isolated hits
    progress("isolated hits: latency");
    max_hit_latency = 0;
    for (int i = 0; i < 32; i++) begin
      void'(issue(reference.pages[stream_pages[i * 4]].pasid, page_va(stream_pages[i * 4]), 3'b001, 1'b1));
      wait_traffic();
      if (isolated_latency != HIT_LATENCY)
        fail($sformatf("isolated hit took %0d cycles, the specification gives %0d", isolated_latency, HIT_LATENCY));
      wait_cycles(6);
    end
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);

    // Stream hits back to back
    progress("back-to-back hits");
    hit_stream(stream_pages, 4096, 1);
    wait_traffic();
    window = stream_last[1] - stream_first[1] + 1;
    progress($sformatf("stream: %0d hits of %0d completions in %0d cycles", stream_hits[1], stream_count[1], window));
    $display("FIGURE hit_throughput_pct %0.1f", stream_rate(1));
    if (stream_hits[1] != 4096 || window != 4096)
      fail($sformatf("back-to-back hits ran at %0.1f%%, the specification gives one per cycle", stream_rate(1)));

    // Finish with a mixed tail
    traffic(other_pages, 400);
    wait_idle();
    check_counters();
  endtask

  // Table pointers in every walk cache set against table replacements
  // One PASID maps a 4 KB page in each of 256 2 MB regions, whose level-1 table pointers index every walk cache
  // set. Its tables are replaced twice under invalidations that are not leaf-only, and after each the pages are
  // walked one at a time, upward and then downward, so no walk may use a pointer read before the replacement.
  task automatic rewalk_replaced(bit [19:0] pasid);
    int pages [$];
    int id;
    int saved [3];

    progress("walk cache: 256 table pointers against two table replacements");
    saved = '{rsp_delay_min, rsp_delay_max, rd_ready_pct};
    rsp_delay_min = 1;
    rsp_delay_max = 4;
    rd_ready_pct = 100;
    for (int region = 0; region < 256; region++)
      pages.push_back(map_page(pasid, make_va(9'h0E7, 9'h13C, region, region ^ 9'h0A5), 1, random_perms()));
    ask_again(pages, 1'b0, 1'b0);
    wait_idle();

    // Replace and walk again in both orders
    for (int round = 0; round < 2; round++) begin
      id = replace_tables(pasid, 48'd0, 5);
      wait_done(id);
      for (int i = 0; i < 256; i++) begin
        void'(issue_page(pages[round ? 255 - i : i]));
        wait_traffic();
      end
      progress($sformatf("walk cache: round %0d walked again after the replacement", round));
    end
    rsp_delay_min = saved[0];
    rsp_delay_max = saved[1];
    rd_ready_pct = saved[2];
  endtask

  // Every walk outcome
  task automatic test_walks();
    bit [19:0] pasid;
    bit [47:0] va;
    bit [48:0] word;
    int        index;
    int        cases [$];
    bit [3:0]  intended [$];
    bit [47:0] case_va [$];
    bit [19:0] case_pasid [$];
    result_t   results [$];
    int        alias_pages [$];

    start_up();
    rsp_delay_min = 1;
    rsp_delay_max = 60;
    rd_ready_pct = 60;
    pasid = 20'h00021;

    // Pages of every size with every permission set
    for (int i = 0; i < 8; i++) begin
      index = map_page(pasid, make_va(1, 1, 1 + i, 3 * i), 1, 3'(i));
      other_pages.push_back(index);
      index = map_page(pasid, make_va(1, 2, 5 + i, 0), 2, 3'(i));
      other_pages.push_back(index);
      index = map_page(pasid, make_va(1, 8 + i, 0, 0), 3, 3'(i));
      other_pages.push_back(index);
    end

    // Build one fault case
    // Each case uses its own level-4 slot so that no walk cache entry serves both a fault case and a good walk.
    for (int kind = 0; kind < 21; kind++) begin
      bit [19:0] case_p;
      bit [3:0]  status;
      case_p = pasid;
      va = make_va(16 + kind, 3, 3, 3);
      void'(reference.map(pasid, va, 1, reference.new_frame(1), 3'b111));
      status = STATUS_RESERVED;
      case (kind)
        0: begin va[47:39] = 9'd200; status = STATUS_TRANSLATION; end
        1: begin va[38:30] = 9'd4; status = STATUS_TRANSLATION; end
        2: begin va[29:21] = 9'd4; status = STATUS_TRANSLATION; end
        3: begin va[20:12] = 9'd4; status = STATUS_TRANSLATION; end
        4: begin word = reference.path_word(pasid, va, 4); reference.poke(word, reference.read(word) | (64'd1 << 52)); end
        5: begin word = reference.path_word(pasid, va, 3); reference.poke(word, reference.read(word) | (64'd1 << 57)); end
        6: begin word = reference.path_word(pasid, va, 2); reference.poke(word, reference.read(word) | (64'd1 << 63)); end
        7: begin word = reference.path_word(pasid, va, 1); reference.poke(word, reference.read(word) | (64'd1 << 60)); end
        8: begin word = reference.path_word(pasid, va, 4); reference.poke(word, leaf_pte(40'h0_8000_0000, 3'b111)); end
        9: begin word = reference.path_word(pasid, va, 1); reference.poke(word, table_pte(40'h0_0000_1234)); end
        10: begin word = reference.path_word(pasid, va, 3); reference.poke(word, leaf_pte(40'h0_8004_0001, 3'b111)); end
        11: begin word = reference.path_word(pasid, va, 2); reference.poke(word, leaf_pte(40'h0_8000_0100, 3'b111)); end
        12: begin word = reference.path_word(pasid, va, 4); reference.error_word[word] = 1'b1; status = STATUS_HOST_ERROR; end
        13: begin word = reference.path_word(pasid, va, 3); reference.error_word[word] = 1'b1; status = STATUS_HOST_ERROR; end
        14: begin word = reference.path_word(pasid, va, 2); reference.error_word[word] = 1'b1; status = STATUS_HOST_ERROR; end
        15: begin word = reference.path_word(pasid, va, 1); reference.error_word[word] = 1'b1; status = STATUS_HOST_ERROR; end
        16: begin
          case_p = 20'h00023;
          void'(reference.map(case_p, va, 1, reference.new_frame(1), 3'b111));
          reference.error_word[reference.pasid_word(case_p)] = 1'b1;
          status = STATUS_HOST_ERROR;
        end
        17: begin case_p = 20'h00024; status = STATUS_TRANSLATION; end
        18: begin
          case_p = 20'h00025;
          void'(reference.map(case_p, va, 1, reference.new_frame(1), 3'b111));
          word = reference.pasid_word(case_p);
          reference.poke(word, reference.read(word) & ~64'd1);
          status = STATUS_TRANSLATION;
        end
        19: begin
          case_p = 20'h00026;
          void'(reference.map(case_p, va, 1, reference.new_frame(1), 3'b111));
          word = reference.pasid_word(case_p);
          reference.poke(word, reference.read(word) | (64'd1 << 59));
        end
        20: begin
          index = map_page(pasid, make_va(16 + kind, 5, 0, 0), 2, 3'b111);
          va = page_va(index);
          reference.error_word[reference.path_word(pasid, va, 2)] = 1'b1;
          status = STATUS_HOST_ERROR;
        end
      endcase
      reference.walk(case_p, va, 3'b001, 1'b1, results);
      if (results.size() != 1 || results[0].status != status)
        fail($sformatf("bench fault case %0d builds status %0d, meant %0d", kind, results[0].status, status));
      case_va.push_back(va);
      case_pasid.push_back(case_p);
    end

    // Ask for every page and case twice at once, then again
    for (int round = 0; round < 3; round++) begin
      progress($sformatf("walk round %0d", round));
      foreach (other_pages[i]) begin
        for (int a = 0; a < 8; a++)
          if (round < 2 || a == 7)
            void'(issue(reference.pages[other_pages[i]].pasid, page_va(other_pages[i]), 3'(a)));
      end
      foreach (case_va[i]) begin
        void'(issue(case_pasid[i], case_va[i], 3'b001));
        void'(issue(case_pasid[i], case_va[i], 3'b011));
      end
      wait_idle();
    end
    // Every outcome on every walker
    // Each case goes in 24 times at once, so that each walker takes one.
    progress("every outcome on every walker");
    foreach (case_va[i]) begin
      for (int w = 0; w < NUM_WALKERS; w++)
        void'(issue(case_pasid[i], case_va[i], 3'b001));
      wait_idle();
    end
    for (int i = 0; i < 3; i++) begin
      for (int w = 0; w < NUM_WALKERS; w++)
        void'(issue(reference.pages[other_pages[21 + i]].pasid, page_va(other_pages[21 + i]), 3'b111));
      wait_idle();
    end

    // PASIDs one bit apart at one VA
    // Each PASID maps its own frame there, so a lookup or walk that confuses two of them returns the other frame.
    progress("20 PASIDs one bit apart at one VA");
    for (int b = 0; b < 20; b++)
      alias_pages.push_back(map_page(20'h5A4E9 ^ (20'd1 << b), make_va(2, 6, 7, 8), 1, random_perms()));
    for (int round = 0; round < 2; round++) begin
      foreach (alias_pages[i])
        void'(issue_page(alias_pages[i]));
      wait_idle();
    end
    two_matching_ways();
    rewalk_replaced(20'h00027);
    check_counters();
  endtask

  // A 4 KB and a 2 MB entry over one address
  // The host turns the level-2 entry above a cached 4 KB page into a 2 MB leaf and holds back its invalidation. An
  // invalidation of another PASID with leaf_only 0 empties the walk cache, and a request for the 4 KB page 1 MB away
  // in the same 2 MB page, which indexes the same set, installs the 2 MB entry beside the 4 KB one. A lookup of the
  // first page then matches two ways and must return one of the two translations whole. The trials use sets 112 to
  // 115, which nothing else in the run fills. In odd trials a page of the other PASID takes a way first and is
  // purged, so the 2 MB entry can land in a lower way than the 4 KB one.
  task automatic two_matching_ways();
    bit [19:0] pasid;
    bit [19:0] filler_pasid;
    bit [47:0] small_va;
    bit [47:0] near_va;
    bit [48:0] word;
    int        filler;
    int        id;
    int        first_ids [$];
    int        large_ids [$];
    int        large_seen;
    int        small_seen;

    progress("C3: 4 KB and 2 MB entries over one address");
    pasid = 20'h00028;
    filler_pasid = 20'h00029;
    large_seen = 0;
    small_seen = 0;
    for (int trial = 0; trial < 4; trial++) begin
      small_va = make_va(9'h0A0, 9'h001 + trial, 9'h055, {1'b0, (8'h70 + 8'(trial)) ^ pasid[7:0]});
      near_va = small_va;
      near_va[20] = 1'b1;
      filler = map_page(filler_pasid, {small_va[47:20], small_va[19:12] ^ pasid[7:0] ^ filler_pasid[7:0], 12'd0}, 1, 3'b111);
      if (trial % 2) begin
        ask_again({filler}, 1'b0, 1'b0);
        wait_idle();
      end
      void'(map_page(pasid, small_va, 1, 3'b001));
      void'(issue(pasid, small_va, 3'b001));
      wait_idle();
      void'(issue(pasid, small_va, 3'b001, 1'b1));
      wait_idle();

      // Make the 2 MB leaf and empty the walk cache through another PASID
      id = new_invalidation();
      word = reference.path_word(pasid, small_va, 2);
      reference.change(word, leaf_pte(reference.new_frame(2), 3'b010), id);
      wait_done(invalidate(filler_pasid, reference.pages[filler].vpn, 6'd0, 1'b0, 1'b0));

      // Install the 2 MB entry and look up both pages
      void'(issue(pasid, near_va, 3'b010));
      wait_idle();
      first_ids.push_back(issue(pasid, small_va, 3'b000, 1'b1, 1'b1));
      void'(issue(pasid, small_va, 3'b001, 1'b1));
      large_ids.push_back(issue(pasid, near_va, 3'b010, 1'b1, 1'b1));
      wait_idle();
      if (watch_result[first_ids[trial]].size == 2'd1)
        large_seen++;
      else
        small_seen++;

      // Send the held invalidation: both pages must walk the 2 MB leaf
      send_invalidation(id, pasid, small_va[47:12], 6'd9, 1'b0, 1'b0);
      wait_done(id);
      void'(issue(pasid, small_va, 3'b000, 1'b0, 1'b0, 0, 1'b1));
      void'(issue(pasid, near_va, 3'b000, 1'b0, 1'b0, 0, 1'b1));
      wait_idle();
    end
    progress($sformatf("C3: the lookup over two ways returned the 4 KB entry %0d times and the 2 MB entry %0d times",
                       small_seen, large_seen));
    foreach (large_ids[i])
      if (watch_result[large_ids[i]].size != 2'd1)
        fail($sformatf("C3: trial %0d: the 1 MB neighbour did not hit the 2 MB entry", i));
  endtask

  // Parity errors on one set of every RAM
  task automatic test_parity();
    bit [19:0] pasid;
    int        index;
    int        set_pages [$];
    if (flip_set < 0)
      fail("parity run needs +fakeram_256x128_flip=N or +sram_flip_set=N");
    start_up();
    rsp_delay_min = 2;
    rsp_delay_max = 12;

    // Walks of 256 PASIDs touch every walk cache set
    progress("walks over 256 PASIDs");
    for (int p = 0; p < 256; p++) begin
      pasid = 20'h00100 + 20'(p);
      index = map_page(pasid, make_va(1 + p % 4, 2, 3, 7), 1, 3'b111);
      void'(issue_page(index));
      index = map_page(pasid, make_va(1 + p % 4, 2, 3, 9), 1, 3'b111);
      void'(issue_page(index));
      index = map_page(pasid, make_va(1 + p % 4, 2, 4, (flip_set ^ p) & 8'hFF), 1, 3'b111);
      set_pages.push_back(index);
      void'(issue_page(index));
      if (p % 32 == 31)
        wait_traffic();
    end
    wait_idle();

    // Look up the flipped set again and again
    progress("lookups in the flipped set");
    for (int round = 0; round < 4; round++) begin
      foreach (set_pages[i])
        if (i % 8 == round)
          void'(issue_page(set_pages[i]));
      for (int p = 0; p < 64; p++)
        void'(issue(20'h00100 + 20'(p), make_va(1 + p % 4, 2, 3, 9) & ~48'hFFF | 48'(random32() % 4096), 3'b001));
      wait_idle();
    end
    if (queue_flip_first >= 0)
      damaged_queue();
    check_counters(1'b1);
  endtask

  // One invalidation in each queue entry, each damaged in another bit
  // A damaged entry must be carried out as a global invalidation of every page, so a page of another PASID that
  // hits before it must miss after its done, and the done must carry the host tag even when a tag bit is flipped.
  task automatic damaged_queue();
    int        page;
    int        id;
    int        seen;
    bit [15:0] tag;

    progress($sformatf("invalidations in %0d damaged queue entries from index %0d", queue_flip_count, queue_flip_first));
    for (int k = 0; k < QUEUE_ENTRIES; k++) begin
      page = map_page(20'h00400 + 20'(k), make_va(9'h021, 9'h042, 9'h063, 9'h033), 1, 3'b111);
      ask_again({page}, 1'b0, 1'b0);
      wait_idle();
      ask_again({page}, 1'b1, 1'b0);
      wait_idle();
      tag = 16'(random32());
      id = invalidate(20'h00500 + 20'(k), 36'(random32()), 6'd0, 1'b0, 1'b1);
      invs[id].tag = tag;
      wait_done(id);
      if (trace)
        progress($sformatf("damaged queue: invalidation %0d with tag %h sent as index %0d", k, tag, invs[id].index));
      ask_again({page}, 1'b0, 1'b1);
      wait_idle();
    end

    // Confirm that every damaged entry was used
    seen = 0;
    for (int index = 0; index < QUEUE_ENTRIES; index++)
      seen += damaged_seen[index];
    progress($sformatf("damaged queue: %0d damaged entries carried out as global invalidations", seen));
    if (seen != ((queue_flip_count < QUEUE_ENTRIES) ? queue_flip_count : QUEUE_ENTRIES))
      fail($sformatf("damaged queue: only %0d of %0d damaged entries reached the device", seen, queue_flip_count));
  endtask

  // Every way of every set
  // Four 4 KB pages index each set by the plan's index, so the cache holds 1,024 translations and each must hit.
  task automatic fill_every_way(bit [19:0] pasid);
    int        full_pages [$];
    int        probed [$];
    int        purged [$];
    int        regions [4];
    int        id;
    int        index;
    bit [47:0] va;

    progress("1,024 pages in every way of every set");
    regions = '{9'h095, 9'h16A, 9'h0F0, 9'h10F};
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 256; set++)
        full_pages.push_back(map_page(pasid, make_va(9'h16B, 9'h0D4, regions[way], {way[0], 8'(set) ^ pasid[7:0]}), 1,
                                      3'b111));
    foreach (full_pages[i])
      void'(issue_page(full_pages[i]));
    wait_idle();
    ask_again(full_pages, 1'b1, 1'b0);
    wait_idle();
    progress($sformatf("%0d hits over a full cache", count[CNT_HITS]));

    // Probe one VPN bit off each page of four sets
    // Every probe is unmapped, so its walk faults and installs nothing, and the full sets keep their pages.
    progress("probes one VPN bit away from cached pages");
    foreach (full_pages[i])
      if (i % 256 == 8'h00 || i % 256 == 8'h5A || i % 256 == 8'hA5 || i % 256 == 8'hFF)
        probed.push_back(full_pages[i]);
    foreach (probed[i])
      for (int b = 8; b < 36; b++) begin
        va = {reference.pages[probed[i]].vpn, 12'(random32())};
        va[12 + b] = !va[12 + b];
        void'(issue(pasid, va, 3'b001));
      end
    wait_idle();
    ask_again(probed, 1'b1, 1'b0);
    wait_idle();

    // Purge everything with a global invalidation named for another PASID
    // One page of each set gets a new frame, taking the four ways in turn, and each of them must miss afterwards.
    progress("global invalidation over a full cache");
    id = new_invalidation();
    for (int set = 0; set < 256; set++) begin
      index = full_pages[(set % 4) * 256 + set];
      void'(reference.remap(index, reference.new_frame(1), 3'b111, id));
      purged.push_back(index);
    end
    send_invalidation(id, 20'hABCDE, 36'd0, 6'd36, 1'b1, 1'b0);
    wait_done(id);
    ask_again(purged, 1'b0, 1'b1);
    wait_idle();
  endtask

  // Invalidations behind a device that is slow to take them
  // The purges run ahead of the device until seven wait to be sent, and each later purge starts only when the device
  // takes one, while the dones of earlier ones come and go. Sixteen PASIDs map one VA, twelve of them get a new
  // frame there under their own invalidation, and the other four must keep their entries.
  task automatic device_slow();
    int slow_pages [$];
    int purged [$];
    int kept [$];
    int ids [$];
    int id;
    progress("invalidations behind a device that takes one in fifty cycles");
    for (int i = 0; i < 16; i++)
      slow_pages.push_back(map_page(20'h00300 + 20'(i * 37), make_va(9'h14A, 9'h0AA, 9'h155, 9'h033), 1, 3'b111));
    ask_again(slow_pages, 1'b0, 1'b0);
    wait_idle();
    inv_ready_pct = 2;
    ack_delay_min = 1;
    ack_delay_max = 60;
    for (int i = 0; i < 12; i++)
      ids.push_back(remap_page(slow_pages[i]));
    foreach (ids[i])
      wait_done(ids[i]);
    inv_ready_pct = 80;
    ack_delay_min = 2;
    ack_delay_max = 40;
    wait_idle();
    purged = slow_pages[0:11];
    kept = slow_pages[12:15];
    ask_again(purged, 1'b0, 1'b1);
    ask_again(kept, 1'b1, 1'b0);
    wait_idle();
  endtask

  // Full tables, full queues and exhausted credits
  task automatic test_limits();
    int accepted;
    int ids [$];
    int held;
    longint requests_before;
    start_up();
    fill_every_way(20'h0003C);
    device_slow();
    build_stream_pages(20'h00031, 1, 1, 0);
    build_mixed_pages(20'h00040, 8, 24);

    // Misses pile up behind stalled host reads
    progress("misses with host reads stalled");
    rd_stall = 1'b1;
    requests_before = count[CNT_REQUESTS];
    foreach (other_pages[i])
      void'(issue_page(other_pages[i]));
    wait_cycles(800);
    accepted = int'(count[CNT_REQUESTS] - requests_before);
    progress($sformatf("agent accepted %0d misses with host reads stalled, %0d completions", accepted, completions));
    if (accepted < 128 + REQUEST_CREDITS)
      fail($sformatf("agent accepted only %0d misses with host reads stalled, fewer than the pending table and buffer hold", accepted));
    if (req_credits != 0)
      fail($sformatf("device still holds %0d request credits with the agent full", req_credits));
    rd_stall = 1'b0;
    rd_ready_pct = 50;
    wait_idle();

    // Fill the cache with the stream pages
    foreach (stream_pages[i])
      void'(issue_page(stream_pages[i]));
    wait_idle();

    // Withhold completion credits
    progress("completion credits withheld");
    cpl_credit_hold = 1'b1;
    wait_cycles(4);
    held = cpl_credits;
    accepted = completions;

    // Start walks and faults that wait on the host while hits use up the credits
    // Once the completion queue is full, their completions wait for a place while other walks use the walk port.
    rd_stall = 1'b1;
    for (int i = 0; i < 8; i++) begin
      void'(issue(20'h00031, make_va(3, 3, 3, i), 3'b001));
      void'(issue_page(other_pages[i * 7]));
    end
    wait_cycles(60);
    hit_stream(stream_pages, 300, 2);
    wait_cycles(300);
    if (cpl_credits != 0 || completions - accepted != held)
      fail($sformatf("agent sent %0d completions on %0d credits and left %0d unused with completions waiting",
                     completions - accepted, held, cpl_credits));
    progress($sformatf("%0d completions on %0d credits, %0d requests waiting, %0d in the device queue",
                       completions - accepted, held, open_requests.size(), send_queue.size()));

    // Let the walks finish into the full completion queue
    progress("walks and faults finish behind a full completion queue");
    rd_stall = 1'b0;
    wait_cycles(400);
    cpl_credit_hold = 1'b0;
    cpl_credit_pct = 25;
    wait_cycles(200);
    cpl_credit_pct = 100;
    wait_idle();

    // Fill the invalidation queue with acknowledgments held
    progress("invalidation queue full");
    ack_hold_all = 1'b1;
    for (int i = 0; i < 40; i++)
      ids.push_back(invalidate(20'h00050 + 20'(i), 36'(i << 9), 6'(i % 8), 1'b0, 1'(i % 2)));
    traffic(other_pages, 200);
    wait_cycles(1500);
    progress($sformatf("%0d invalidations accepted with acknowledgments held", invs_accepted_open));
    if (invs_accepted_open != QUEUE_ENTRIES)
      fail($sformatf("agent accepted %0d invalidations with acknowledgments held, expected %0d", invs_accepted_open, QUEUE_ENTRIES));
    done_hold = 1'b1;
    ack_hold_all = 1'b0;
    wait_cycles(300);
    done_hold = 1'b0;
    foreach (ids[i])
      wait_done(ids[i]);
    wait_idle();

    // Starve and refill request credits
    progress("request credits used up");
    req_pct = 100;
    traffic(other_pages, 600, 64);
    wait_idle();
    buffered_epoch();
    check_counters();
  endtask

  // An invalidation while requests wait in the request buffer
  // Once the agent has spent its completion credits, the completion queue fills and later requests wait in the
  // request buffer. An invalidation that arrives then must not reach the device until every one of them has
  // completed, although its purge ends long before.
  task automatic buffered_epoch();
    int id;
    int waiting;
    progress("S4: invalidation while requests wait in the request buffer");
    cpl_credit_hold = 1'b1;
    wait_cycles(4);
    hit_stream(stream_pages, cpl_credits + 48, 7, 1'b0);
    wait_cycles(200);
    waiting = open_requests.size();
    if (req_credits != 0 || cpl_credits != 0)
      fail($sformatf("S4: %0d request and %0d completion credits left with completion credits withheld", req_credits, cpl_credits));
    id = invalidate(20'h0005F, 36'h00123, 6'd0, 1'b0, 1'b1);
    while (!invs[id].accepted)
      @(negedge core_clk);
    wait_cycles(600);
    if (invs[id].sent)
      fail("S4: invalidation sent to the device while earlier requests wait for completion credits");
    progress($sformatf("S4: %0d requests open and the invalidation held for 600 cycles", waiting));
    cpl_credit_hold = 1'b0;
    wait_done(id);
    wait_idle();
  endtask

  int done_pages [$];

  // Ask for purged pages and kept pages after an invalidation is done
  task automatic purge_check(int purged [$], int kept [$]);
    ask_again(purged, 1'b0, 1'b1);
    ask_again(kept, 1'b1, 1'b0);
    wait_idle();
  endtask

  // Purge scope
  // PASIDs A7 and 1A7 map the same VAs, which index the same sets, so a purge of one must keep the other's entries.
  task automatic purge_scope();
    bit [19:0] first;
    bit [19:0] second;
    int        first_pages [$];
    int        second_pages [$];
    int        neighbours [$];
    int        purged [$];
    int        kept [$];
    int        id;
    bit [35:0] base;
    bit [35:0] vpn;

    progress("purge scope: PASID, range, global and walk cache");
    first = 20'h000A7;
    second = 20'h001A7;
    for (int i = 0; i < 20; i++) begin
      first_pages.push_back(map_page(first, make_va(9'h1C5, 9'h12A, 9'h0D3, 9'h040 + i), 1, 3'b111));
      second_pages.push_back(map_page(second, make_va(9'h1C5, 9'h12A, 9'h0D3, 9'h040 + i), 1, 3'b111));
    end
    base = reference.pages[first_pages[0]].vpn;

    // Add pages one VPN bit outside every range below
    // Each differs from the first page in one bit at or above 5, and its own low bits spread it over the sets.
    for (int b = 5; b < 36; b++) begin
      vpn = (base ^ (36'd1 << b)) | 36'(b % 32);
      neighbours.push_back(map_page(first, {vpn, 12'd0}, 1, 3'b111));
      if (b >= 18)
        neighbours.push_back(map_page(second, {base | 36'(b % 32), 12'd0} ^ (48'd1 << (12 + b)), 1, 3'b111));
    end
    ask_again(first_pages, 1'b0, 1'b0);
    ask_again(second_pages, 1'b0, 1'b0);
    ask_again(neighbours, 1'b0, 1'b0);
    wait_idle();

    // Eight pages of one PASID, the range given with low VPN bits set
    id = new_invalidation();
    for (int i = 8; i < 16; i++)
      void'(reference.remap(first_pages[i], reference.new_frame(1), random_perms(), id));
    send_invalidation(id, first, base | 36'd13, 6'd3, 1'b0, 1'b1);
    wait_done(id);
    purged = first_pages[8:15];
    kept = {first_pages[0:7], first_pages[16:19], second_pages, neighbours};
    purge_check(purged, kept);

    // Four pages of every PASID, named with a third PASID
    id = new_invalidation();
    for (int i = 0; i < 4; i++) begin
      void'(reference.remap(first_pages[i], reference.new_frame(1), random_perms(), id));
      void'(reference.remap(second_pages[i], reference.new_frame(1), random_perms(), id));
    end
    send_invalidation(id, 20'h5A5A5, base, 6'd2, 1'b1, 1'b1);
    wait_done(id);
    purged = {first_pages[0:3], second_pages[0:3]};
    kept = {first_pages[4:19], second_pages[4:19], neighbours};
    purge_check(purged, kept);

    // One page with the walk cache
    id = new_invalidation();
    void'(reference.remap(second_pages[17], reference.new_frame(1), random_perms(), id));
    send_invalidation(id, second, base + 36'd17, 6'd0, 1'b0, 1'b0);
    wait_done(id);
    purged = second_pages[17:17];
    kept = {first_pages, second_pages[0:16], second_pages[18:19], neighbours};
    purge_check(purged, kept);

    // Thirty-two pages of one PASID, then a 1 GB range of the other
    id = new_invalidation();
    foreach (first_pages[i])
      void'(reference.remap(first_pages[i], reference.new_frame(1), random_perms(), id));
    send_invalidation(id, first, base | 36'd31, 6'd5, 1'b0, 1'b1);
    wait_done(id);
    kept = {second_pages, neighbours};
    purge_check(first_pages, kept);
    id = new_invalidation();
    foreach (second_pages[i])
      void'(reference.remap(second_pages[i], reference.new_frame(1), random_perms(), id));
    send_invalidation(id, second, base ^ 36'h3_1234, 6'd18, 1'b0, 1'b0);
    wait_done(id);
    kept = {first_pages, neighbours};
    purge_check(second_pages, kept);
  endtask

  // Purge scope of invalidations that wait for the device
  // PASIDs D6 and 4D6 map the same twelve VAs, and each trial invalidates every VA once, global (named for a third
  // PASID) and scoped to D6 in turn. The device holds dev_inv_ready low for 4,000 cycles, then takes the first five
  // 900 or 901 cycles apart and the rest at once, so that the invalidations queued behind them wait for lengths that
  // differ by one cycle. The tables do not change, so the hit bit alone shows what each purge left.
  task automatic scope_behind_device();
    bit [19:0]   first;
    bit [19:0]   second;
    bit [19:0]   named;
    int          first_pages [$];
    int          second_pages [$];
    int          first_probes [$];
    int          second_probes [$];
    bit          global_scope [$];
    int          ids [$];
    int          ready_pct;
    int unsigned start;

    progress("purge scope of invalidations held by the device");
    first = 20'h000D6;
    second = 20'h004D6;
    named = 20'h3D3D3;
    for (int i = 0; i < 12; i++) begin
      first_pages.push_back(map_page(first, make_va(9'h0D6, 9'h151, 9'h02B, 9'h020 + 9'(9 * i)), 1, 3'b111));
      second_pages.push_back(map_page(second, make_va(9'h0D6, 9'h151, 9'h02B, 9'h020 + 9'(9 * i)), 1, 3'b111));
    end
    ask_again(first_pages, 1'b0, 1'b0);
    ask_again(second_pages, 1'b0, 1'b0);
    wait_idle();
    ready_pct = inv_ready_pct;

    for (int trial = 0; trial < 2; trial++) begin
      ids.delete();
      global_scope.delete();

      // Queue the invalidations with the device not ready
      inv_ready_pct = 0;
      for (int i = 0; i < 12; i++) begin
        global_scope.push_back((i + trial) % 2 == 0);
        if (global_scope[i])
          ids.push_back(invalidate(named, reference.pages[first_pages[i]].vpn, 6'd0, 1'b1, 1'b1));
        else
          ids.push_back(invalidate(first, reference.pages[first_pages[i]].vpn, 6'd0, 1'b0, 1'b1));
      end
      while (!invs[ids[11]].accepted)
        @(negedge core_clk);
      start = cycle;
      wait_cycles(4000);

      // Take the first five one at a time, then the rest
      foreach (ids[i]) begin
        inv_ready_pct = 100;
        while (!invs[ids[i]].sent)
          @(negedge core_clk);
        if (i < 4) begin
          inv_ready_pct = 0;
          wait_cycles(900 + (i / 2) % 2);
        end
      end
      foreach (ids[i])
        wait_done(ids[i]);
      inv_ready_pct = ready_pct;
      progress($sformatf("scope trial %0d: 12 invalidations queued at %0d, sent from %0d to %0d, last done at %0d",
                         trial, start, invs[ids[0]].sent_cycle, invs[ids[11]].sent_cycle, invs[ids[11]].done_cycle));

      // Ask for every page once and judge its hit bit
      first_probes.delete();
      second_probes.delete();
      for (int i = 0; i < 12; i++) begin
        first_probes.push_back(issue(first, page_va(first_pages[i]), 3'b001, 1'b0, 1'b1));
        second_probes.push_back(issue(second, page_va(second_pages[i]), 3'b001, 1'b0, 1'b1));
      end
      wait_idle();
      for (int i = 0; i < 12; i++) begin
        if (!watch_cycle.exists(first_probes[i]) || !watch_cycle.exists(second_probes[i])) begin
          fail($sformatf("scope trial %0d: no completion for the pages of invalidation tag %h", trial, invs[ids[i]].tag));
          continue;
        end
        if (global_scope[i]) begin
          if (watch_hit[first_probes[i]])
            fail($sformatf("scope trial %0d: global invalidation tag %h of vpn %h left the page of PASID %h cached after its done",
                           trial, invs[ids[i]].tag, invs[ids[i]].vpn, first));
          if (watch_hit[second_probes[i]])
            fail($sformatf("scope trial %0d: global invalidation tag %h of vpn %h, named for PASID %h, left the page of PASID %h cached after its done",
                           trial, invs[ids[i]].tag, invs[ids[i]].vpn, named, second));
        end else begin
          if (watch_hit[first_probes[i]])
            fail($sformatf("scope trial %0d: invalidation tag %h of PASID %h vpn %h left its page cached after its done",
                           trial, invs[ids[i]].tag, first, invs[ids[i]].vpn));
          if (!watch_hit[second_probes[i]])
            fail($sformatf("scope trial %0d: invalidation tag %h of PASID %h vpn %h purged the page of PASID %h",
                           trial, invs[ids[i]].tag, first, invs[ids[i]].vpn, second));
        end
      end
    end
  endtask

  // Walks and fills against leaf-only invalidations elsewhere in their PASID
  // Every walker holds a walk in one 1 GB region while another region of the PASID is invalidated, first with the
  // walks waiting on their leaves and then while their fills queue for the cache. No walk overlaps, so each installs.
  task automatic busy_walkers();
    bit [19:0]   pasid;
    int          walked [$];
    int          elsewhere [$];
    bit [48:0]   leaves [$];
    int          ids [$];
    int          id;
    int          reads;
    int unsigned release_edge;
    int unsigned start;

    progress("leaf-only invalidations of another region while every walker is busy");
    pasid = 20'h000E3;

    // Map pages one region bit away from the walks, then eight in a far region
    for (int b = 0; b < 18; b++)
      elsewhere.push_back(map_page(pasid, {{9'h0B1, 9'h02E} ^ (18'd1 << b), 9'(9'h040 + b), 9'(9'h010 + 7 * b), 12'd0}, 1,
                                   3'b111));
    for (int i = 18; i < 26; i++)
      elsewhere.push_back(map_page(pasid, make_va(9'h0B1, 9'h1D2, 9'h040 + i, 9'h010 + 7 * i), 1, 3'b111));
    ask_again(elsewhere, 1'b0, 1'b0);
    wait_idle();

    // Hold every walk on its leaf
    for (int i = 0; i < NUM_WALKERS; i++) begin
      walked.push_back(map_page(pasid, make_va(9'h0B1, 9'h02E, 9'h010 + i, 9'h080 + 5 * i), 1, 3'b111));
      leaves.push_back(reference.path_word(pasid, {reference.pages[walked[i]].vpn, 12'd0}, 1));
      hold_word[leaves[i]] = 1'b1;
    end
    start = cycle;
    ask_again(walked, 1'b0, 1'b0);
    reads = 0;
    while (reads < NUM_WALKERS && cycle < start + 5000) begin
      @(negedge core_clk);
      reads = 0;
      foreach (leaves[i])
        reads += read_cycle.exists(leaves[i]) && read_cycle[leaves[i]] >= start;
    end
    if (reads < NUM_WALKERS)
      fail($sformatf("only %0d of %0d walks reached their leaf", reads, NUM_WALKERS));
    progress($sformatf("%0d walks wait on their leaves", reads));

    // Invalidate each region one bit away while every walk waits
    for (int b = 0; b < 18; b++)
      ids.push_back(remap_page(elsewhere[b]));
    while (!invs[ids[17]].accepted)
      @(negedge core_clk);
    wait_cycles(4);

    // Release every leaf at one edge and invalidate while the fills queue
    release_edge = cycle + 20;
    foreach (leaves[i]) begin
      hold_word.delete(leaves[i]);
      schedule_word[leaves[i]] = release_edge;
    end
    for (int i = 1; i < 9; i++) begin
      id = new_invalidation();
      void'(reference.remap(elsewhere[17 + i], reference.new_frame(1), 3'b111, id));
      send_invalidation(id, pasid, reference.pages[elsewhere[17 + i]].vpn, 6'd0, 1'b0, 1'b1, release_edge + 8 + 7 * i);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_done(ids[i]);
    wait_idle();
    purge_check(elsewhere, walked);
  endtask

  // A 2 MB fill that follows a 4 KB fill, against an invalidation of another 4 KB page inside it
  // The invalidation does not overlap the VA that the walk was asked for, only its page, so the fill must be dropped
  // by the page range. The walk is released at a fixed edge and the invalidation arrives at an offset from it.
  task automatic large_fill_race(int offset, int trial);
    bit [19:0]   pasid;
    bit [47:0]   va;
    bit [48:0]   word;
    int          page_2m;
    int          page_4k;
    int          id;
    int unsigned release_edge;
    int unsigned start;

    // Fill a 4 KB page first
    pasid = 20'h0006F;
    va = make_va(11, 1 + trial, 1, 0);
    va[19:12] = (8'h80 + 8'(trial)) ^ pasid[7:0];
    page_2m = map_page(pasid, va, 2, 3'b111);
    page_4k = map_page(pasid, make_va(11, 1 + trial, 2, (8'hC0 + 8'(trial)) ^ pasid[7:0]), 1, 3'b111);
    void'(issue(pasid, {reference.pages[page_4k].vpn, 12'd0}, 3'b001));
    wait_traffic();

    // Hold the 2 MB leaf
    word = reference.path_word(pasid, va, 2);
    hold_word[word] = 1'b1;
    start = cycle;
    void'(issue(pasid, va, 3'b001));
    while (!read_cycle.exists(word) || read_cycle[word] < start) begin
      @(negedge core_clk);
      if (cycle > start + 3000) begin
        fail($sformatf("2 MB walk never read word %h", word));
        hold_word.delete(word);
        return;
      end
    end

    // Release the leaf and invalidate another page of the 2 MB page
    release_edge = cycle + 110;
    hold_word.delete(word);
    schedule_word[word] = release_edge;
    wait_cycles(108);
    id = new_invalidation();
    void'(reference.remap(page_2m, reference.new_frame(2), 3'b111, id));
    send_invalidation(id, pasid, va[47:12] ^ 36'h5, 6'd0, 1'b0, 1'b1, release_edge + offset);
    wait_done(id);

    // Ask again: the page must miss and walk the new tables
    void'(issue(pasid, va, 3'b001, 1'b0, 1'b0, 0, 1'b1));
    wait_traffic();
  endtask

  // A 2 MB fill against the purge step of another PASID's invalidation on the fill's set
  // The 4 KB page of PASID 1C5 and the lookup VA of the 2 MB page of PASID 1C6 index one set, so the purge of the 4 KB
  // page steps through that set while the 2 MB fill is due. The fill overlaps nothing and installs. It must stay
  // marked as a large entry, so that a later 4 KB invalidation of another page of the 2 MB page, which indexes another
  // set, still removes it.
  task automatic large_fill_in_purge(int offset, int trial);
    bit [19:0]   small_pasid;
    bit [19:0]   large_pasid;
    bit [7:0]    set;
    bit [47:0]   small_va;
    bit [47:0]   large_va;
    bit [48:0]   word;
    int          small_page;
    int          large_page;
    int          id;
    int          probe;
    int unsigned release_edge;
    int unsigned start;

    // Cache the 4 KB page in the set
    small_pasid = 20'h001C5;
    large_pasid = 20'h001C6;
    set = 8'h90 + 8'(trial);
    small_va = make_va(13, 1 + trial, 1, 9'(set ^ small_pasid[7:0]));
    small_page = map_page(small_pasid, small_va, 1, 3'b111);
    void'(issue(small_pasid, small_va, 3'b001));
    wait_traffic();

    // Hold the 2 MB leaf of a walk whose lookup indexed the same set
    large_va = make_va(13, 1 + trial, 2, 0);
    large_va[19:12] = set ^ large_pasid[7:0];
    large_page = map_page(large_pasid, large_va, 2, 3'b111);
    word = reference.path_word(large_pasid, large_va, 2);
    hold_word[word] = 1'b1;
    start = cycle;
    void'(issue(large_pasid, large_va, 3'b001));
    while (!read_cycle.exists(word) || read_cycle[word] < start) begin
      @(negedge core_clk);
      if (cycle > start + 3000) begin
        fail($sformatf("S2: 2 MB walk never read word %h", word));
        hold_word.delete(word);
        return;
      end
    end

    // Release the leaf and invalidate the 4 KB page at an offset from it
    release_edge = cycle + 40;
    hold_word.delete(word);
    schedule_word[word] = release_edge;
    id = new_invalidation();
    void'(reference.remap(small_page, reference.new_frame(1), 3'b111, id));
    send_invalidation(id, small_pasid, small_va[47:12], 6'd0, 1'b0, 1'b1, release_edge + offset);
    wait_done(id);
    if (rsp_cycle[word] != release_edge || invs[id].accept_cycle != release_edge + offset)
      progress($sformatf("S2: offset %0d ran as response at %0d, invalidation at %0d",
                         offset, int'(rsp_cycle[word]) - int'(release_edge), int'(invs[id].accept_cycle) - int'(release_edge)));

    // The 2 MB entry must be cached in the set
    probe = issue(large_pasid, large_va, 3'b001, 1'b0, 1'b1);
    wait_traffic();
    if (!watch_hit[probe])
      fail($sformatf("S2: offset %0d: the 2 MB page filled into set %0d during the purge missed with no invalidation of it",
                     offset, set));

    // Invalidate another 4 KB page of the 2 MB page, in another set
    id = new_invalidation();
    void'(reference.remap(large_page, reference.new_frame(2), 3'b111, id));
    send_invalidation(id, large_pasid, large_va[47:12] ^ 36'h5, 6'd0, 1'b0, 1'b1);
    wait_done(id);

    // The old 2 MB entry must be gone
    probe = issue(large_pasid, large_va, 3'b001, 1'b0, 1'b1);
    wait_traffic();
    if (watch_hit[probe])
      fail($sformatf("S2: offset %0d: the 2 MB entry filled into set %0d during a purge step survived a 4 KB invalidation of its page",
                     offset, set));
  endtask

  // Lookups while fills and the purge steps of a full purge share the cache
  // The misses are looked up before the purge, with every leaf held, so every lookup in the purge is a hit of the
  // stream. Their leaves are released when the purge arrives, and their fills then compete with the purge steps.
  task automatic fills_under_purge();
    bit [19:0]   pasid;
    bit [47:0]   va;
    bit [48:0]   leaves [$];
    int          misses [$];
    int          id;
    int          reads;
    int          walks;
    int unsigned start;
    int unsigned release_edge;
    int unsigned stop;
    int unsigned last_walk;

    progress("S5: hit rate while fills and purge steps run together");
    pasid = 20'h001C7;
    warm_pages(stream_pages);

    // Queue 96 misses in sets 128 to 255, every leaf held
    start = cycle;
    for (int i = 0; i < 96; i++) begin
      va = make_va(14, 1, 1, 9'((128 + i) ^ pasid[7:0]));
      void'(map_page(pasid, va, 1, 3'b111));
      leaves.push_back(reference.path_word(pasid, va, 1));
      hold_word[leaves[i]] = 1'b1;
      misses.push_back(issue(pasid, va, 3'b001, 1'b0, 1'b1));
    end
    reads = 0;
    while ((send_queue.size() > 0 || req_credits < REQUEST_CREDITS || reads < NUM_WALKERS) && cycle < start + 5000) begin
      @(negedge core_clk);
      reads = 0;
      foreach (leaves[i])
        reads += read_cycle.exists(leaves[i]) && read_cycle[leaves[i]] >= start;
    end
    progress($sformatf("S5: 96 misses looked up, %0d walks wait on their leaves", reads));
    if (reads < NUM_WALKERS)
      fail($sformatf("S5: only %0d walks wait on their leaves, so the fills would not start together", reads));

    // Full purge of another PASID under back-to-back hits, with the leaves released as it arrives
    credit_cycles.delete();
    log_credits = 1'b1;
    fork
      hit_stream(stream_pages, 4000, 8);
      begin
        wait_cycles(300);
        id = invalidate(20'h001C8, 36'd0, 6'd8, 1'b0, 1'b1);
        while (!invs[id].accepted)
          @(negedge core_clk);
        release_edge = invs[id].accept_cycle + 4;
        foreach (leaves[i]) begin
          hold_word.delete(leaves[i]);
          schedule_word[leaves[i]] = release_edge;
        end
        wait_done(id);
      end
    join
    wait_traffic();

    log_credits = 1'b0;

    // Count lookups, hits and walk completions in the purge
    start = invs[id].accept_cycle;
    stop = invs[id].sent_cycle;
    walks = 0;
    last_walk = 0;
    foreach (misses[i])
      if (watch_cycle.exists(misses[i])) begin
        walks += watch_cycle[misses[i]] > start && watch_cycle[misses[i]] <= stop;
        if (watch_cycle[misses[i]] > last_walk)
          last_walk = watch_cycle[misses[i]];
      end
    if (walks < 96 || stream_last[8] < stop)
      fail($sformatf("S5: %0d of 96 walk completions and the hit stream to cycle %0d inside the purge to cycle %0d, so the case was not exercised",
                     walks, stream_last[8], stop));
    s5_judge("purge", start, stop);
    s5_judge("part with fills due", release_edge, last_walk);
    wait_idle();
  endtask

  // Judge one window of S5
  // Each request credit returns as a request leaves the request buffer for the lookup pipeline, so the credits count
  // the lookups. Every lookup in the window is a hit of the stream, because the misses were looked up before it.
  function automatic void s5_judge(string name, int unsigned start, int unsigned stop);
    int lookups;
    int hits;
    int window;
    window = stop - start;
    lookups = 0;
    foreach (credit_cycles[i])
      lookups += credit_cycles[i] > start && credit_cycles[i] <= stop;
    hits = stream_hits_between(8, start, stop);
    progress($sformatf("S5: %s, %0d cycles: %0d lookups (%0.1f%%), %0d hits (%0.1f%%)",
                       name, window, lookups, 100.0 * lookups / window, hits, 100.0 * hits / window));
    if (2 * lookups + 8 < window)
      fail($sformatf("S5: %s: %0d lookups in %0d cycles of fills and purge steps, fewer than two slots in four",
                     name, lookups, window));
  endfunction

  // A table pointer freed under a walk in another 1 GB region
  // The walk of the second page waits for its level-4 entry while the host replaces the tables under that entry and
  // invalidates only the first page, 4 KB with leaf_only 0. The walk goes on with the old pointer, so it must install
  // nothing, and after the done no walk under the entry may take a pointer from before the invalidation.
  task automatic freed_pointer(int offset, int trial);
    bit [19:0]   pasid;
    bit [47:0]   va [3];
    bit [48:0]   word;
    int          id;
    int unsigned release_edge;
    int unsigned start;

    pasid = 20'h000F0 + 20'(trial);
    for (int i = 0; i < 3; i++) begin
      va[i] = make_va(9'h0C3, 9'h011 + 9'(i), 9'h021 + 9'(i), 9'h031 + 9'(i));
      void'(map_page(pasid, va[i], 1, 3'b111));
    end

    // Hold the second walk on its level-4 entry
    word = reference.path_word(pasid, va[1], 4);
    hold_word[word] = 1'b1;
    start = cycle;
    void'(issue(pasid, va[1], 3'b001));
    while (!read_cycle.exists(word) || read_cycle[word] < start) begin
      @(negedge core_clk);
      if (cycle > start + 3000) begin
        fail($sformatf("C2: walk never read word %h", word));
        hold_word.delete(word);
        return;
      end
    end

    // Replace the tables under the entry and invalidate the first page alone
    release_edge = cycle + 60;
    hold_word.delete(word);
    schedule_word[word] = release_edge;
    id = new_invalidation();
    void'(reference.replace(pasid, va[1], 4, id));
    send_invalidation(id, pasid, va[0][47:12], 6'd0, 1'b0, 1'b0, release_edge + offset);
    wait_done(id);

    // Ask for all three pages: each must miss and walk the new tables
    for (int i = 0; i < 3; i++)
      void'(issue(pasid, va[i], 3'b001, 1'b0, 1'b0, 0, 1'b1));
    wait_traffic();
  endtask

  // Directed invalidation cases and invalidations under traffic
  task automatic test_invalidate();
    int        ids [$];
    int        id;
    int        index;
    int        big_page;
    int        pages_b [$];
    int        window;
    int        miss;
    bit [48:0] word;
    bit [47:0] va;
    int        offsets [$];

    start_up();
    purge_scope();
    progress("C2: table pointer freed under a walk in another 1 GB region");
    offsets = '{-40, -2, 0, 2, 4, 8};
    foreach (offsets[k])
      freed_pointer(offsets[k], k);

    // Empty the cache after each group of directed cases
    id = invalidate(20'h00000, 36'd0, 6'd36, 1'b1, 1'b1);
    wait_done(id);
    busy_walkers();
    id = invalidate(20'h00000, 36'd0, 6'd36, 1'b1, 1'b1);
    wait_done(id);
    scope_behind_device();
    id = invalidate(20'h00000, 36'd0, 6'd36, 1'b1, 1'b1);
    wait_done(id);

    build_stream_pages(20'h00061, 1, 1, 0);
    build_mixed_pages(20'h00062, 4, 24);
    foreach (stream_pages[i])
      void'(issue_page(stream_pages[i]));
    foreach (other_pages[i])
      void'(issue_page(other_pages[i]));
    wait_idle();

    // Every scope under traffic
    // Pages 0-23 belong to PASID 62, 24-47 to 63, 48-71 to 64 and 72-95 to 65; page i is 2 MB when i % 8 is 6 and 1 GB when 7.
    progress("invalidations of every scope under traffic");
    fork
      traffic(other_pages, 1500);
      begin
        ids.push_back(remap_page(other_pages[0]));
        ids.push_back(remap_page(other_pages[6]));
        ids.push_back(remap_page(other_pages[7]));
        wait_cycles(150);

        // Range of sixteen 4 KB pages, given with low VPN bits set
        id = new_invalidation();
        foreach (other_pages[i])
          if (reference.pages[other_pages[i]].pasid == 20'h00063 && reference.pages[other_pages[i]].level == 1
              && (reference.pages[other_pages[i]].vpn >> 4) == (reference.pages[other_pages[24]].vpn >> 4))
            void'(reference.remap(other_pages[i], reference.new_frame(1), random_perms(), id));
        send_invalidation(id, 20'h00063, reference.pages[other_pages[24]].vpn | 36'h5, 6'd4, 1'b0, 1'b1);
        ids.push_back(id);
        wait_cycles(150);

        // Table pointers at every level and a whole PASID
        ids.push_back(replace_tables(20'h00062, {reference.pages[other_pages[0]].vpn, 12'd0}, 2));
        wait_cycles(100);
        ids.push_back(replace_tables(20'h00063, {reference.pages[other_pages[25]].vpn, 12'd0}, 3));
        wait_cycles(100);
        ids.push_back(replace_tables(20'h00064, {reference.pages[other_pages[48]].vpn, 12'd0}, 4));
        wait_cycles(100);
        ids.push_back(replace_tables(20'h00065, 48'd0, 5));
        wait_cycles(100);

        // Global, global over one page, oversized and unaligned
        id = new_invalidation();
        void'(reference.remap(other_pages[1], reference.new_frame(1), random_perms(), id));
        void'(reference.remap(other_pages[25], reference.new_frame(1), random_perms(), id));
        send_invalidation(id, 20'h00FFF, 36'd0, 6'd36, 1'b1, 1'b0);
        ids.push_back(id);
        wait_cycles(100);
        id = new_invalidation();
        void'(reference.remap(other_pages[2], reference.new_frame(1), random_perms(), id));
        send_invalidation(id, 20'h00ABC, reference.pages[other_pages[2]].vpn, 6'd0, 1'b1, 1'b1);
        ids.push_back(id);
        wait_cycles(100);
        id = new_invalidation();
        void'(reference.remap(other_pages[26], reference.new_frame(1), random_perms(), id));
        send_invalidation(id, 20'h00063, 36'h123456789, 6'd50, 1'b0, 1'b1);
        ids.push_back(id);
        wait_cycles(100);
        id = new_invalidation();
        void'(reference.remap(other_pages[30], reference.new_frame(2), random_perms(), id));
        send_invalidation(id, 20'h00063, reference.pages[other_pages[30]].vpn | 36'h1AB, 6'd9, 1'b0, 1'b1);
        ids.push_back(id);
        wait_cycles(100);

        // Unmap a page
        id = new_invalidation();
        void'(reference.unmap(other_pages[33], id));
        send_invalidation(id, 20'h00063, reference.pages[other_pages[33]].vpn, 6'd0, 1'b0, 1'b1);
        ids.push_back(id);
        foreach (ids[i])
          wait_done(ids[i]);
      end
    join
    wait_idle();
    ids.delete();

    // A 2 MB page cached in eight sets and invalidated by one 4 KB range
    progress("4 KB invalidation of a 2 MB page held in eight sets");
    big_page = map_page(20'h0006A, make_va(3, 3, 3, 0), 2, 3'b111);
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < 8; s++) begin
        va = {reference.pages[big_page].vpn, 12'd0};
        va[19:12] = (8'h90 + 8'(s * 13)) ^ 8'h6A;
        void'(issue(20'h0006A, va, 3'b001));
        wait_traffic();
      end
    id = new_invalidation();
    void'(reference.remap(big_page, reference.new_frame(2), 3'b111, id));
    send_invalidation(id, 20'h0006A, reference.pages[big_page].vpn | 36'd77, 6'd0, 1'b0, 1'b1);
    wait_done(id);
    for (int s = 0; s < 8; s++) begin
      va = {reference.pages[big_page].vpn, 12'd0};
      va[19:12] = (8'h90 + 8'(s * 13)) ^ 8'h6A;
      void'(issue(20'h0006A, va, 3'b001));
    end
    wait_idle();
    warm_pages(stream_pages);

    // R6: purge length and hit rate during purges
    progress("R6: full-set purge under back-to-back hits");
    fork
      hit_stream(stream_pages, 2600, 3);
      begin
        wait_cycles(200);
        id = invalidate(20'h00070, 36'd0, 6'd8, 1'b0, 1'b0);
        wait_done(id);
      end
    join
    wait_traffic();
    window = invs[id].sent_cycle - invs[id].accept_cycle;
    progress($sformatf("R6: full purge took %0d cycles from arrival to the device", window));
    check_purge_rate(3, invs[id].accept_cycle, invs[id].sent_cycle);

    progress("R6: eight full purges back to back under hits");
    ids.delete();
    fork
      hit_stream(stream_pages, 12000, 4);
      begin
        wait_cycles(200);
        for (int i = 0; i < 8; i++)
          ids.push_back(invalidate(20'h00071 + 20'(i), 36'(i << 12), 6'(8 + i), 1'b0, 1'(i % 2)));
        foreach (ids[i])
          wait_done(ids[i]);
      end
    join
    wait_traffic();
    progress($sformatf("R6: eight purges took %0d cycles", invs[ids[7]].sent_cycle - invs[ids[0]].accept_cycle));
    check_purge_rate(4, invs[ids[0]].accept_cycle, invs[ids[7]].sent_cycle);

    id = invalidate(20'h00070, 36'h55, 6'd0, 1'b0, 1'b1);
    wait_done(id);
    progress($sformatf("R6: one-page purge took %0d cycles from arrival to the device", invs[id].sent_cycle - invs[id].accept_cycle));
    wait_idle();

    // R8: fills and purges among back-to-back lookups
    progress("R8: fills and purges among back-to-back hits");
    for (int set = 0; set < 128; set++)
      for (int k = 0; k < 2; k++)
        pages_b.push_back(map_page(20'h0006B, make_va(2, 2 + k, 2, (set ^ 8'h6B) & 8'hFF), 1, 3'b111));
    ids.delete();
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          while (send_queue.size() >= 32)
            @(negedge core_clk);
          if (i % 12 == 5)
            void'(issue_page(pages_b[(i / 12) % pages_b.size()]));
          else
            void'(issue(20'h00061, page_va(stream_pages[i % 128]), 3'b001, 1'b1, 1'b0, 5));
        end
      end
      begin
        wait_cycles(600);
        for (int i = 0; i < 10; i++) begin
          ids.push_back(remap_page(pages_b[i * 3]));
          wait_cycles(80);
        end
        ids.push_back(invalidate(20'h0006B, 36'd0, 6'd36, 1'b0, 1'b1));
        foreach (ids[i])
          wait_done(ids[i]);
      end
    join
    wait_idle();
    progress($sformatf("R8: %0d stream lookups, %0d hits", stream_count[5], stream_hits[5]));

    // R7: invalidation against a leaf fill and a table pointer fill in every nearby cycle
    progress("R7: invalidation against a leaf fill");
    offsets = '{-100, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16};
    foreach (offsets[k])
      fill_race(offsets[k], 1, k);
    progress("R7: invalidation against a table pointer fill");
    foreach (offsets[k])
      fill_race(offsets[k], 2, k);
    wait_idle();
    progress("invalidation inside a 2 MB page against its fill");
    for (int k = 0; k <= 20; k++)
      large_fill_race(k, k);
    wait_idle();
    progress("S2: 2 MB fill against a purge step on its set");
    for (int k = -12; k <= 12; k++)
      large_fill_in_purge(k, k + 12);
    wait_idle();
    progress($sformatf("S2: 25 offsets run, %0d error(s) so far", errors));

    // S5: hit rate while fills and purge steps run together
    fills_under_purge();

    // R9: a walk completion among sustained hits
    progress("R9: walk completion among back-to-back hits");
    index = map_page(20'h0006C, make_va(5, 5, 5, 5), 1, 3'b111);
    word = reference.path_word(20'h0006C, make_va(5, 5, 5, 5), 1);
    hold_word[word] = 1'b1;
    fork
      hit_stream(stream_pages, 2000, 6);
      begin
        wait_cycles(100);
        miss = issue(20'h0006C, page_va(index), 3'b001, 1'b0, 1'b1);
        while (!read_cycle.exists(word))
          @(negedge core_clk);
        wait_cycles(300);
        hold_word.delete(word);
      end
    join
    wait_traffic();
    if (!watch_cycle.exists(miss))
      fail("R9: walk completion never left");
    else begin
      progress($sformatf("R9: walk completion left %0d cycles after its last host response (bound %0d)",
                         watch_cycle[miss] - rsp_cycle[word], WALK_EXIT_BOUND));
      if (watch_cycle[miss] - rsp_cycle[word] > WALK_EXIT_BOUND)
        fail($sformatf("R9: walk completion waited %0d cycles behind hits", watch_cycle[miss] - rsp_cycle[word]));
      if (stream_last[6] < watch_cycle[miss] + 50)
        fail("R9: the hit stream ended before the walk completion, so the case was not exercised");
    end
    wait_idle();
    check_counters();
  endtask

  // Lookups keep at least one slot in two during a purge
  function automatic void check_purge_rate(int stream, int unsigned start, int unsigned stop);
    int hits;
    int window;
    window = stop - start;
    hits = stream_hits_between(stream, start, stop);
    progress($sformatf("R6: %0d hits in %0d cycles of purge (%0.1f%%)", hits, window, 100.0 * hits / window));
    if (2 * hits + 8 < window)
      fail($sformatf("R6: only %0d hits in %0d cycles of purge, fewer than one lookup in two", hits, window));
  endfunction

  // Hit completions of a stream inside a window
  function automatic int stream_hits_between(int stream, int unsigned start, int unsigned stop);
    int hits;
    hits = 0;
    foreach (hit_cycles[i])
      if (hit_streams[i] == stream && hit_cycles[i] > start && hit_cycles[i] <= stop)
        hits++;
    return hits;
  endfunction

  // One R7 trial: a walk's response against an invalidation at a fixed offset
  task automatic fill_race(int offset, int level, int trial);
    bit [19:0]   pasid;
    bit [47:0]   va;
    bit [47:0]   other;
    bit [48:0]   word;
    int          index;
    int          id;
    int unsigned release_edge;
    int unsigned start;

    // Keep the trial pages in sets 128 and above, away from the stream pages
    pasid = 20'h0006C + 20'(level);
    va = make_va(7, 1 + trial, 1 + trial, (8'h80 + 8'(trial)) ^ pasid[7:0]);
    other = make_va(7, 1 + trial, 1 + trial, (8'hC0 + 8'(trial)) ^ pasid[7:0]);
    index = map_page(pasid, va, 1, 3'b111);
    void'(map_page(pasid, other, 1, 3'b111));
    word = reference.path_word(pasid, va, level);
    hold_word[word] = 1'b1;
    start = cycle;
    void'(issue(pasid, va, 3'b001));
    while (!read_cycle.exists(word) || read_cycle[word] < start) begin
      @(negedge core_clk);
      if (cycle > start + 3000) begin
        fail($sformatf("R7: walk never read word %h", word));
        hold_word.delete(word);
        return;
      end
    end

    // Release the old response at one edge and the invalidation at an offset from it
    release_edge = cycle + 110;
    hold_word.delete(word);
    schedule_word[word] = release_edge;
    if (offset < 0)
      wait_cycles(108 + offset);
    else
      wait_cycles(108);
    id = new_invalidation();
    if (level == 1) begin
      void'(reference.remap(index, reference.new_frame(1), 3'b111, id));
      send_invalidation(id, pasid, va[47:12], 6'd0, 1'b0, 1'b1, release_edge + offset);
    end else begin
      void'(reference.replace(pasid, va, 2, id));
      send_invalidation(id, pasid, va[47:12], 6'd9, 1'b0, 1'b0, release_edge + offset);
    end
    wait_done(id);
    if (rsp_cycle[word] != release_edge || invs[id].accept_cycle != release_edge + offset)
      progress($sformatf("R7: offset %0d ran as response at %0d, invalidation at %0d",
                         offset, int'(rsp_cycle[word]) - int'(release_edge), int'(invs[id].accept_cycle) - int'(release_edge)));

    // Ask again after the done: an escaped fill would answer with the old frame
    void'(issue(pasid, va, 3'b001));
    void'(issue(pasid, other, 3'b001));
    wait_traffic();
  endtask

  // Register ring
  task automatic test_ring();
    bit [7:0]  bad [$];
    int        retries_before;
    start_up();
    build_mixed_pages(20'h00081, 2, 24);

    // Every register
    progress("ring: every register");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'd1);
    reg_expect(REG_STATUS, 32'h0000_000B);
    reg_expect(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});
    reg_expect(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0000_000B);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'd1);
    reg_write(REG_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_LO, 32'hFFFF_F000);
    reg_write(REG_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_BASE_HI, 32'h000F_FFFF);
    reg_write(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});
    reg_write(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});
    reg_expect(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});
    reg_expect(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});

    // Unlisted addresses
    progress("ring: unlisted addresses");
    bad = '{8'h05, 8'h0F, 8'h24, 8'h7F, 8'hFF};
    foreach (bad[i]) begin
      reg_write(bad[i], 32'hA5A5_5A5A);
      reg_expect(bad[i], 32'd0);
    end
    reg_expect(REG_CTRL, 32'd1);
    reg_expect(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});

    // Counters with known traffic
    progress("ring: counters");
    traffic(other_pages, 300);
    void'(invalidate(20'h00082, 36'd0, 6'd36, 1'b0, 1'b0));
    wait_idle();
    check_counters();
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      reg_write(8'(REG_COUNTER + 2 * k), 32'hFFFF_FFFF);
      reg_write(8'(REG_COUNTER + 2 * k + 1), 32'hFFFF_FFFF);
    end
    clear_counts();
    check_counters();
    reg_expect(8'(REG_COUNTER + 2 * CNT_REQUESTS + 1), 32'd0);
    traffic(other_pages, 50);
    wait_idle();
    check_counters();
    counter_clear_race();
    check_counters();

    // Back-to-back requests to this node
    progress("ring: back-to-back requests to this node (R3)");
    retries_before = ring_retries;
    for (int trial = 0; trial < 6; trial++) begin
      int unsigned slot;
      bit [7:0] first;
      bit [7:0] second;
      slot = ring_cycle + 3;
      first = ring_seq;
      second = ring_seq + 1;
      ring_seq += 2;
      ring_state[first] = RING_PENDING;
      ring_state[second] = RING_PENDING;
      ring_slot[slot] = ring_packet(6'd0, {1'b0, 1'(trial % 2)}, 2'b00, (trial % 2) ? REG_CTRL : REG_ID, first, 32'd1);
      ring_slot[slot + 1] = ring_packet(6'd0, {1'b0, 1'(trial / 3)}, 2'b00, REG_STATUS, second, 32'd0);
      repeat (40) @(posedge ring_clk);
      if (ring_state[first] != RING_DONE)
        fail($sformatf("R3: first of two back-to-back requests ended in state %0d", ring_state[first]));
      else if (!ring_answer[first][56] && ring_answer[first][31:0] != ID_VALUE)
        fail($sformatf("R3: first read returned %h", ring_answer[first][31:0]));
      if (ring_state[second] != RING_RETRIED)
        fail($sformatf("R3: second of two back-to-back requests ended in state %0d, expected a retry", ring_state[second]));
    end

    // A request while the response waits behind forwarded packets
    progress("ring: request while a response waits");
    for (int trial = 0; trial < 3; trial++) begin
      int unsigned slot;
      bit [7:0] first;
      bit [7:0] second;
      slot = ring_cycle + 3;
      first = ring_seq;
      second = ring_seq + 1;
      ring_seq += 2;
      ring_state[first] = RING_PENDING;
      ring_state[second] = RING_PENDING;
      ring_slot[slot] = ring_packet(6'd0, 2'b00, 2'b00, REG_ID, first, 32'd0);
      for (int k = 1; k < 30; k++)
        ring_slot[slot + k] = ring_packet(6'(1 + k % 40), 2'b00, 2'b00, 8'(k), 8'(k), random32());
      ring_slot[slot + 20 + trial] = ring_packet(6'd0, 2'b00, 2'b00, REG_CTRL, second, 32'd0);
      repeat (60) @(posedge ring_clk);
      if (ring_state[first] != RING_DONE)
        fail($sformatf("ring: read held behind forwarded packets ended in state %0d", ring_state[first]));
      if (ring_state[second] != RING_RETRIED)
        fail($sformatf("ring: request sent while a response waited ended in state %0d, expected a retry", ring_state[second]));
    end
    progress($sformatf("ring: %0d retries in the back-to-back cases", ring_retries - retries_before));

    // Forwarding under background noise while accesses and traffic run
    progress("ring: forwarding with noise, traffic and accesses");
    ring_noise_pct = 60;
    fork
      traffic(other_pages, 400);
      for (int i = 0; i < 20; i++) begin
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});
      end
    join
    ring_noise_pct = 0;
    wait_idle();
    progress($sformatf("ring: %0d packets forwarded, %0d retries", ring_forwarded, ring_retries));
    check_counters();
  endtask

  // S8: a clear of REQUESTS against one request in each core cycle near it
  // The cycle in which a write reaches the counter is not visible at the ports, so the request moves one core cycle
  // per trial across the ring edge at which the node samples the clear. A request before the clear is cleared with the
  // count, and one in the clear's cycle or later is counted after it, so the counter reads 0 up to some offset and 1
  // from there on. The snapshot of the high half must keep the value of the last read of the low half.
  task automatic counter_clear_race();
    bit [7:0]    seq;
    bit [31:0]   low;
    bit [31:0]   high;
    int unsigned slot;
    int unsigned sample_cycle;
    int unsigned target;
    int unsigned response_cycle;
    realtime     sample_time;
    int          first_one;
    int          zeros;
    int          ones;

    progress("S8: counter clear against a request in each nearby core cycle");
    first_one = 0;
    zeros = 0;
    ones = 0;
    for (int offset = -8; offset <= 40; offset++) begin

      // Count a few requests first, so that a lost clear shows
      for (int i = 0; i < 3; i++)
        void'(issue_page(other_pages[i]));
      wait_traffic();
      reg_read(8'(REG_COUNTER + 2 * CNT_REQUESTS), low);
      if (low != count[CNT_REQUESTS])
        fail($sformatf("S8: REQUESTS reads %0d before the clear, expected %0d", low, count[CNT_REQUESTS]));
      repeat (RING_SETTLE + 2)
        @(posedge ring_clk);

      // Send the clear in a known ring slot, and the request at the offset from the edge that samples it
      @(negedge ring_clk);
      slot = ring_cycle + 3;
      seq = ring_seq;
      ring_seq++;
      ring_state[seq] = RING_PENDING;
      ring_slot[slot] = ring_packet(6'd0, 2'b01, 2'b00, 8'(REG_COUNTER + 2 * CNT_REQUESTS), seq, random32());
      sample_time = $realtime + RING_PERIOD / 2.0 + 2.0 * RING_PERIOD;
      sample_cycle = cycle + int'($floor((sample_time - last_core_edge) / period_ns));
      target = sample_cycle + offset;
      while (cycle + 2 < target)
        @(negedge core_clk);
      void'(issue_page(other_pages[3]));
      while (ring_state[seq] == RING_PENDING || ring_state[seq] == RING_TAKEN)
        @(negedge core_clk);
      if (ring_state[seq] != RING_DONE || ring_answer[seq][55:54] != 2'b00) begin
        fail($sformatf("S8: offset %0d: the clear was not taken (state %0d)", offset, ring_state[seq]));
        return;
      end
      response_cycle = ring_answer_cycle[seq];
      wait_traffic();
      if (last_request_cycle != target)
        fail($sformatf("S8: offset %0d: the request was sampled at cycle %0d, not %0d", offset, last_request_cycle, target));

      // Read the high half first, then the count
      reg_read(8'(REG_COUNTER + 2 * CNT_REQUESTS + 1), high);
      if (high != 0)
        fail($sformatf("S8: offset %0d: the high half reads %h after the clear, but the last read of the low half saw bits 47 to 32 at 0",
                       offset, high));
      reg_read(8'(REG_COUNTER + 2 * CNT_REQUESTS), low);
      if (trace)
        $display("[%0d] S8 offset %0d: request at %0d, clear sampled at %0d, response at %0d, REQUESTS %0d",
                 cycle, offset, target, sample_cycle, response_cycle, low);

      // Judge the count
      if (low > 1)
        fail($sformatf("S8: offset %0d: REQUESTS reads %0d after a clear with one request near it, so the clear was lost",
                       offset, low));
      else if (low == 0 && ones > 0)
        fail($sformatf("S8: offset %0d: REQUESTS reads 0, but a request %0d cycles earlier was counted after its clear",
                       offset, offset - first_one));
      else if (low == 0 && target > response_cycle)
        fail($sformatf("S8: offset %0d: a request after the clear's response was not counted", offset));
      if (low == 1 && ones == 0)
        first_one = offset;
      ones += (low == 1);
      zeros += (low == 0);
      count[CNT_REQUESTS] = low;
    end
    progress($sformatf("S8: REQUESTS read 0 after %0d clears and 1 after %0d, from offset %0d on", zeros, ones, first_one));
    if (zeros == 0 || ones == 0)
      fail($sformatf("S8: the requests never crossed the clear (%0d zeros, %0d ones)", zeros, ones));
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    int        ids [$];
    int        held_id;
    int        held_page;
    bit [31:0] data;
    bit [1:0]  status;
    bit        lost;
    int        completions_before;
    bit [48:0] held_word;

    start_up();
    build_stream_pages(20'h00091, 1, 1, 0);
    build_mixed_pages(20'h00092, 4, 24);
    foreach (stream_pages[i])
      void'(issue_page(stream_pages[i]));
    wait_idle();

    // Leave reads, invalidations and credits open on both sides
    progress("R1/R2: core reset with reads, invalidations and credits open");
    ack_hold_all = 1'b1;
    rsp_delay_min = 40;
    rsp_delay_max = 200;
    for (int i = 0; i < 4; i++)
      ids.push_back(invalidate(20'h00093, 36'(i << 9), 6'(i), 1'b0, 1'(i % 2)));
    foreach (other_pages[i])
      void'(issue_page(other_pages[i]));
    hit_stream(stream_pages, 200, 0);
    wait_cycles(150);
    wait_cycles(1);
    for (int waited = 0; waited < 3000 && device_invs.size() < 4; waited++)
      @(negedge core_clk);
    for (int i = 0; i < 24; i++)
      void'(issue_page(map_page(20'h00097, make_va(2, 2, 2, i), 1, 3'b111)));
    wait_cycles(60);
    cpl_credit_hold = 1'b1;
    req_hold = 1'b1;
    wait_cycles(20);
    progress($sformatf("before reset: %0d host reads open, %0d invalidations at the device, %0d request and %0d completion credits held",
                       host_reads.size(), device_invs.size(), req_credits, cpl_credits));
    if (host_reads.size() == 0 || device_invs.size() == 0 || req_credits == 0 || cpl_credits == 0)
      fail("core reset case did not leave reads, invalidations and credits open");

    // Reset the core with a ring access under way, sending requests and credits while it is down
    fork
      begin
        ring_access(1'b0, REG_ID, 32'd0, status, data, lost);
        if (!lost && status == 2'b00 && data != ID_VALUE)
          fail($sformatf("ring read across a core reset returned %h", data));
      end
      begin
        wait_cycles(2);
        inject_down = 1'b1;
        core_reset(150.0);
      end
      begin
        #(70.0);
        for (int i = 0; i < 3; i++)
          reg_expect(REG_ID, ID_VALUE);
      end
    join
    progress($sformatf("%0d requests and credit grants sent while the link was down", injected));

    // Old responses and acknowledgments go in at the first cycle the agent is ready
    ack_hold_all = 1'b0;
    ack_delay_min = 0;
    ack_delay_max = 0;
    rsp_delay_min = 0;
    rsp_delay_max = 0;
    req_hold = 1'b0;
    cpl_credit_hold = 1'b0;
    cpl_grant_budget = 4;
    send_queue.delete();
    ids.delete();
    ids.push_back(invalidate(20'h00093, 36'd0, 6'd36, 1'b0, 1'b0));

    // Ring accesses in the sweep are retried, and the first one after it works
    ring_access(1'b0, REG_STATUS, 32'd0, status, data, lost);
    inject_down = 1'b0;
    if (lost || status != 2'b00)
      fail("first ring access after the sweep failed");
    else if (data[0] != 1'b1 || data[1] != 1'b0 || data[2] != generation)
      fail($sformatf("STATUS after core reset reads %h, expected sweep done, link down, generation %0d", data, generation));
    progress($sformatf("first ring access after the sweep: STATUS %h", data));

    // Requests wait for the link, then go in at the first credit; only four completion credits are granted
    for (int i = 0; i < 40; i++)
      void'(issue_page(stream_pages[i]));
    completions_before = completions;
    bring_up(1'b0);
    wait_cycles(600);
    if (completions - completions_before != 4)
      fail($sformatf("%0d completions sent on 4 completion credits after the reset", completions - completions_before));
    cpl_grant_budget = -1;
    wait_idle();
    progress($sformatf("after reset: %0d responses and %0d acknowledgments dropped", count[CNT_RSP_DROPPED], count[CNT_ACK_DROPPED]));
    if (count[CNT_RSP_DROPPED] == 0 || count[CNT_ACK_DROPPED] == 0)
      fail("core reset case delivered no old response or acknowledgment");
    foreach (other_pages[i])
      void'(issue_page(other_pages[i]));
    spurious_pending = 2;
    wait_idle();
    check_counters();

    // Clear every counter while the drop counters are above 0
    progress("every counter cleared with drops counted");
    for (int k = 0; k < NUM_COUNTERS; k++)
      reg_write(8'(REG_COUNTER + 2 * k), 32'd0);
    clear_counts();
    check_counters();

    // Two core resets with one acknowledgment and one host read held through both
    progress("R2: acknowledgment and host read held through two core resets");
    rsp_delay_min = 4;
    rsp_delay_max = 30;
    ack_delay_min = 2;
    ack_delay_max = 40;
    held_id = invalidate(20'h00094, 36'd0, 6'd3, 1'b0, 1'b1);
    hold_ack[held_id] = 1'b1;
    index_wait(held_id);
    held_page = map_page(20'h00096, make_va(9, 9, 9, 9), 1, 3'b111);
    held_word = reference.path_word(20'h00096, make_va(9, 9, 9, 9), 1);
    hold_word[held_word] = 1'b1;
    void'(issue_page(held_page));
    while (!read_cycle.exists(held_word))
      @(negedge core_clk);
    progress($sformatf("held: acknowledgment of index %0d and the read of word %h", invs[held_id].index, held_word));
    for (int r = 0; r < 2; r++) begin
      core_reset(120.0);
      send_queue.delete();
      wait_cycles(10);
      bring_up();
      traffic(other_pages, 100);
      wait_traffic();
      ids.delete();
      for (int i = 0; i < 3; i++)
        ids.push_back(invalidate(20'h00095, 36'(i), 6'd0, 1'b0, 1'b1));
      wait_cycles(400);
    end

    // Let the old answers in after the second reset
    hold_ack.delete();
    hold_word.delete(held_word);
    foreach (ids[i])
      wait_done(ids[i]);
    traffic(other_pages, 100);
    wait_idle();
    if (count[CNT_ACK_DROPPED] != 1 || count[CNT_RSP_DROPPED] != 1)
      fail($sformatf("expected one old acknowledgment and one old response dropped, bench counted %0d and %0d",
                     count[CNT_ACK_DROPPED], count[CNT_RSP_DROPPED]));
    check_counters();

    // S1: replies on each edge around the start of a core reset, one edge at a time and then all together
    for (int edge_offset = -1; edge_offset <= 6; edge_offset++)
      reset_reply_edges(edge_offset, edge_offset);
    reset_reply_edges(-1, 6);
  endtask

  int s1_trials;

  // One S1 trial
  // Edges are counted from the last core edge before core_rst_n falls, so edge 1 is the first edge of the reset. One
  // acknowledgment and one host response are offered on each edge from first to last. A reply that the agent takes in
  // the reset must be dropped and counted after it, one that it takes before must be matched as usual, and one that it
  // does not take is answered after the sweep and dropped then. Afterwards every queue index and every walker must
  // come back into use.
  task automatic reset_reply_edges(int first, int last);
    bit [19:0]   walk_pasid;
    bit [19:0]   inv_pasid;
    bit [47:0]   va;
    bit [48:0]   leaves [$];
    int          inv_ids [$];
    int          replies;
    int          reads;
    int unsigned fall;
    int unsigned start;
    longint      value;
    string       placed;

    walk_pasid = 20'h001C1;
    inv_pasid = 20'h001C2;
    replies = last - first + 1;
    progress($sformatf("S1: an acknowledgment and a host response on each of edges %0d to %0d of a core reset", first, last));

    // Hold one invalidation at the device for each acknowledgment
    // They go first, because an invalidation reaches the device only after every older request has completed.
    for (int i = 0; i < replies; i++) begin
      inv_ids.push_back(invalidate(inv_pasid, 36'(64 * s1_trials + i), 6'd0, 1'b0, 1'b1));
      hold_ack[inv_ids[i]] = 1'b1;
    end
    foreach (inv_ids[i])
      index_wait(inv_ids[i]);

    // Hold one walk on its leaf for each response
    start = cycle;
    for (int i = 0; i < replies; i++) begin
      va = make_va(9'h0C1, 9'(9'h010 + s1_trials), 9'(9'h020 + i), 9'(9'h030 + i));
      void'(map_page(walk_pasid, va, 1, 3'b111));
      leaves.push_back(reference.path_word(walk_pasid, va, 1));
      hold_word[leaves[i]] = 1'b1;
      void'(issue(walk_pasid, va, 3'b001));
    end
    reads = 0;
    while (reads < replies && cycle < start + 3000) begin
      @(negedge core_clk);
      reads = 0;
      foreach (leaves[i])
        reads += read_cycle.exists(leaves[i]) && read_cycle[leaves[i]] >= start;
    end
    if (reads < replies)
      fail($sformatf("S1: only %0d of %0d walks reached their leaf before the reset", reads, replies));
    s1_trials++;

    // Fall after a known edge and offer reply i on edge first + i
    fall = cycle + 8;
    foreach (leaves[i]) begin
      hold_word.delete(leaves[i]);
      schedule_word[leaves[i]] = fall + first + i;
    end
    foreach (device_invs[k])
      foreach (inv_ids[i])
        if (device_invs[k].id == inv_ids[i])
          device_invs[k].release_cycle = fall + first + i;
    foreach (inv_ids[i])
      hold_ack.delete(inv_ids[i]);
    reply_window_end = fall + last;
    while (cycle < fall)
      @(negedge core_clk);
    core_reset(120.0);
    reply_window_end = 0;
    send_queue.delete();
    wait_cycles(10);
    bring_up();
    wait_idle();

    // Report the edges at which each response and acknowledgment crossed the port
    placed = "";
    foreach (leaves[i])
      placed = {placed, $sformatf(" %0d/%0d", rsp_cycle.exists(leaves[i]) ? int'(rsp_cycle[leaves[i]]) - int'(fall) : -1,
                                  ack_taken_cycle.exists(inv_ids[i]) ? int'(ack_taken_cycle[inv_ids[i]]) - int'(fall) : -1)};
    progress($sformatf("S1: response/acknowledgment taken at edges%s, so %0d responses and %0d acknowledgments in the reset",
                       placed, reset_rsp_drops, reset_ack_drops));

    // Every reply taken in the reset or answered after it is dropped and counted
    read_counter(CNT_RSP_DROPPED, value);
    if (value != count[CNT_RSP_DROPPED])
      fail($sformatf("S1: edges %0d to %0d: RSP_DROPPED reads %0d, expected %0d (%0d taken in the reset)",
                     first, last, value, count[CNT_RSP_DROPPED], reset_rsp_drops));
    read_counter(CNT_ACK_DROPPED, value);
    if (value != count[CNT_ACK_DROPPED])
      fail($sformatf("S1: edges %0d to %0d: ACK_DROPPED reads %0d, expected %0d (%0d taken in the reset)",
                     first, last, value, count[CNT_ACK_DROPPED], reset_ack_drops));

    reuse_every_index(first, last);
    reuse_every_walker(first, last);
    check_counters();
  endtask

  // Take the allocation pointer round every queue index
  // A lost acknowledgment leaves its index outstanding, and host_inv_ready then stays low when the pointer reaches it.
  task automatic reuse_every_index(int first, int last);
    int          ids [$];
    int          accepted;
    int          last_accepted;
    int          stalled;
    int          done;
    int unsigned start;

    start = cycle;
    for (int i = 0; i < QUEUE_ENTRIES + 2; i++)
      ids.push_back(invalidate(20'h001C3, 36'(i), 6'd0, 1'b0, 1'b1));
    last_accepted = 0;
    stalled = 0;
    done = 0;
    while (done < ids.size()) begin
      @(negedge core_clk);
      accepted = 0;
      done = 0;
      foreach (ids[i]) begin
        accepted += invs[ids[i]].accepted;
        done += invs[ids[i]].done;
      end
      stalled = (accepted == last_accepted && accepted < ids.size()) ? stalled + 1 : 0;
      last_accepted = accepted;
      if (stalled > 2000 || cycle > start + 40000) begin
        fail($sformatf("S1: edges %0d to %0d: host_inv_ready stayed low after the reset, %0d of %0d invalidations accepted and %0d done",
                       first, last, accepted, ids.size(), done));
        return;
      end
    end
  endtask

  // Hold one walk per walker on its leaf
  // A lost response leaves its walker outstanding, and that walker then never takes a walk again.
  task automatic reuse_every_walker(int first, int last);
    bit [47:0]   va;
    bit [48:0]   leaves [$];
    int          reads;
    int unsigned start;

    start = cycle;
    for (int i = 0; i < NUM_WALKERS; i++) begin
      va = make_va(9'h0C4, 9'(9'h010 + s1_trials), 9'(9'h020 + i), 9'(9'h030 + i));
      void'(map_page(20'h001C4, va, 1, 3'b111));
      leaves.push_back(reference.path_word(20'h001C4, va, 1));
      hold_word[leaves[i]] = 1'b1;
      void'(issue(20'h001C4, va, 3'b001));
    end
    reads = 0;
    while (reads < NUM_WALKERS && cycle < start + 3000) begin
      @(negedge core_clk);
      reads = 0;
      foreach (leaves[i])
        reads += read_cycle.exists(leaves[i]) && read_cycle[leaves[i]] >= start;
    end
    if (reads < NUM_WALKERS)
      fail($sformatf("S1: edges %0d to %0d: only %0d of %0d walkers took a walk after the reset", first, last, reads, NUM_WALKERS));
    foreach (leaves[i])
      hold_word.delete(leaves[i]);
    wait_idle();
  endtask

  // Wait until an invalidation is at the device
  task automatic index_wait(int id);
    int waited;
    waited = 0;
    while (!invs[id].sent) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("invalidation tag %h never reached the device", invs[id].tag));
        return;
      end
    end
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    bit [31:0]   data;
    bit [1:0]    status;
    bit          lost;
    int          completions_before;
    int          id;
    bit [48:0]   held_word;
    bit [7:0]    seq;
    int unsigned rise;
    start_up();
    build_mixed_pages(20'h000A1, 3, 24);

    // Open a host read and an invalidation, then reset the ring under traffic
    progress("ring reset in mid-traffic");
    held_word = reference.path_word(reference.pages[other_pages[2]].pasid, {reference.pages[other_pages[2]].vpn, 12'd0}, 1);
    hold_word[held_word] = 1'b1;
    void'(issue(reference.pages[other_pages[2]].pasid, {reference.pages[other_pages[2]].vpn, 12'd0}, 3'b001));
    id = invalidate(20'h000A4, 36'd0, 6'd36, 1'b0, 1'b0);
    ack_hold_all = 1'b1;
    fork
      traffic(other_pages, 1200);
      begin
        wait_cycles(200);
        completions_before = completions;
        fork
          begin
            ring_access(1'b0, REG_ID, 32'd0, status, data, lost);
            if (!lost)
              fail("ring access under way at a ring reset returned a response");
          end
          begin
            repeat (3) @(posedge ring_clk);
            ring_reset(150.0);
          end
        join
        if (completions == completions_before)
          fail("no completion left during the ring reset");

        // A packet too early is lost; the first after eight ring cycles works
        rise = ring_rise_rc;
        seq = ring_seq;
        ring_seq++;
        ring_state[seq] = RING_PENDING;
        ring_slot[rise + 2] = ring_packet(6'd0, 2'b00, 2'b00, REG_ID, seq, 32'd0);
        while (ring_cycle < rise + 7)
          @(posedge ring_clk);
        if (ring_state[seq] != RING_LOST)
          fail("ring request sent two ring cycles after the ring reset was not lost");
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_STATUS, {28'd0, 1'b0, generation, 1'b1, 1'b1}, 32'h7);
        reg_expect(REG_CTRL, 32'd1);
        reg_expect(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});
        reg_expect(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});
        hold_word.delete(held_word);
        ack_hold_all = 1'b0;
      end
    join
    wait_done(id);
    wait_idle();
    if (count[CNT_RSP_DROPPED] != 0)
      fail("host response dropped across a ring reset");
    check_counters();

    // Repeat at generation 1
    // A core reset alone flips the generation, and a ring reset alone must leave it, so the read and the
    // invalidation held across the ring reset are answered and matched, not dropped.
    progress("C4: ring reset with a read and an invalidation held at generation 1");
    core_reset(RESET_MIN_NS);
    send_queue.delete();
    bring_up();
    ack_hold_all = 1'b1;
    id = invalidate(20'h000A5, 36'd0, 6'd36, 1'b0, 1'b0);
    index_wait(id);
    held_word = reference.path_word(reference.pages[other_pages[9]].pasid, {reference.pages[other_pages[9]].vpn, 12'd0}, 1);
    hold_word[held_word] = 1'b1;
    void'(issue(reference.pages[other_pages[9]].pasid, {reference.pages[other_pages[9]].vpn, 12'd0}, 3'b001));
    while (!read_cycle.exists(held_word) || read_cycle[held_word] < core_rise_cycle) begin
      @(negedge core_clk);
      if (cycle > core_rise_cycle + 5000) begin
        fail($sformatf("C4: walk never read word %h", held_word));
        break;
      end
    end
    fork
      traffic(other_pages, 400);
      begin
        ring_reset(RESET_MIN_NS);
        repeat (8) @(posedge ring_clk);
        reg_expect(REG_STATUS, {28'd0, 1'b0, generation, 1'b1, 1'b1}, 32'h7);
        reg_expect(REG_CTRL, 32'd1);
        if (!generation)
          fail("C4: the core reset left the bench at generation 0");
        hold_word.delete(held_word);
        ack_hold_all = 1'b0;
      end
    join
    wait_done(id);
    wait_idle();
    if (count[CNT_RSP_DROPPED] != 0 || count[CNT_ACK_DROPPED] != 0)
      fail($sformatf("C4: %0d responses and %0d acknowledgments dropped across a ring reset at generation 1",
                     count[CNT_RSP_DROPPED], count[CNT_ACK_DROPPED]));
    check_counters();
  endtask

  // Minimum-length resets and resets walked across a register transfer
  task automatic test_reset_min();
    bit [31:0] data;
    bit [7:0]  seq;
    bit [31:0] previous;
    bit [31:0] written;

    // Start from a minimum full reset
    full_reset(RESET_MIN_NS);
    wait_cycles(8);
    bring_up();
    build_stream_pages(20'h000B1, 1, 1, 0);
    build_mixed_pages(20'h000B2, 3, 24);
    foreach (stream_pages[i])
      void'(issue_page(stream_pages[i]));
    wait_idle();

    // Each reset at its minimum length in mid-traffic
    progress("core reset alone at minimum length");
    fork
      traffic(other_pages, 300);
      begin
        wait_cycles(150);
        core_reset(RESET_MIN_NS);
      end
    join
    send_queue.delete();
    bring_up();
    traffic(other_pages, 200);
    wait_idle();
    check_counters();

    progress("ring reset alone at minimum length");
    fork
      traffic(other_pages, 300);
      begin
        wait_cycles(150);
        ring_reset(RESET_MIN_NS);
        repeat (8) @(posedge ring_clk);
        reg_expect(REG_ID, ID_VALUE);
      end
    join
    wait_idle();
    check_counters();

    progress("full reset at minimum length");
    fork
      traffic(other_pages, 300);
      begin
        wait_cycles(150);
        full_reset(RESET_MIN_NS);
      end
    join
    wait_cycles(8);
    bring_up();
    reg_expect(REG_STATUS, 32'h0000_000B);
    traffic(other_pages, 200);
    wait_idle();
    check_counters();

    // Overlaps below 50 ns in both orders, then a full reset whose ports fall apart
    for (int trial = 0; trial < 6; trial++)
      split_resets((trial / 2) * 22.5, trial % 2, trial);
    staggered_full_reset(15.0);

    // Walk a ring reset across every core cycle of a register write
    progress("ring reset walked across a register transfer");
    previous = 32'd1;
    background_stop = 1'b0;
    fork
      background_traffic(other_pages);
      begin
        for (int step = 0; step < 100; step++) begin
          written = (step % 2) ? 32'd1 : 32'd0;
          seq = ring_seq;
          ring_seq++;
          ring_state[seq] = RING_PENDING;
          ring_send_next(ring_packet(6'd0, 2'b01, 2'b00, REG_CTRL, seq, written));
          #(step * period_ns + 0.2);
          ring_rst_n = 1'b0;
          ring_in_reset = 1'b1;
          ring_fall_rc = ring_cycle;
          node_open = 1'b0;
          #(RESET_MIN_NS);
          foreach (ring_state[s])
            if (ring_state[s] == RING_PENDING || ring_state[s] == RING_TAKEN)
              ring_state[s] = RING_LOST;
          ring_rst_n = 1'b1;
          ring_in_reset = 1'b0;
          ring_rise_rc = ring_cycle;
          repeat (8) @(posedge ring_clk);
          reg_read(REG_CTRL, data);
          if (data != previous && data != written)
            fail($sformatf("ring reset %0d core cycles into a CTRL write left CTRL at %h (old %h, written %h)",
                           step, data, previous, written));
          previous = data;
          reg_expect(REG_ID, ID_VALUE);
          if (!link_up_q)
            fail("link fell during a ring reset");
        end
        background_stop = 1'b1;
      end
    join
    wait_idle();
    check_counters();

    // Walk a core reset across every core cycle of a register read
    progress("core reset walked across a register transfer");
    for (int step = 0; step < 90; step++) begin
      seq = ring_seq;
      ring_seq++;
      ring_state[seq] = RING_PENDING;
      ring_send_next(ring_packet(6'd0, 2'b00, 2'b00, REG_BASE_HI, seq, 32'd0));
      #(step * period_ns + 0.2);
      core_reset(RESET_MIN_NS);
      send_queue.delete();
      bring_up();
      traffic(other_pages, 4);
      wait_idle();
    end
    check_counters();

    // Walk a STATUS read across the first 45 ns of a core reset
    // The node may still take a read that it samples less than 50 ns into a core reset, while the core side is
    // already in reset. It must then answer retry or the STATUS of before the reset, never one with the sweep under way.
    progress("STATUS read walked across the start of a core reset");
    for (int step = 0; step < 30; step++) begin
      @(negedge ring_clk);
      seq = ring_seq;
      ring_seq++;
      ring_state[seq] = RING_PENDING;
      ring_slot[ring_cycle + 5] = ring_packet(6'd0, 2'b00, 2'b00, REG_STATUS, seq, 32'd0);
      #(45.0 - 1.5 * step);
      core_reset(RESET_MIN_NS);
      send_queue.delete();
      bring_up();
      traffic(other_pages, 4);
      wait_idle();
    end
    check_counters();

    // Walk a full reset across the same read, nine core cycles a step
    progress("full reset walked across a register transfer");
    for (int step = 0; step < 10; step++) begin
      seq = ring_seq;
      ring_seq++;
      ring_state[seq] = RING_PENDING;
      ring_send_next(ring_packet(6'd0, 2'b00, 2'b00, REG_BASE_HI, seq, 32'd0));
      #(step * 9.0 * period_ns + 0.2);
      full_reset(RESET_MIN_NS);
      wait_cycles(8);
      bring_up();
      traffic(other_pages, 4);
      wait_idle();
    end
    check_counters();

    // Full reset in test mode
    // With test_mode at 1 the reset ports drive both domains without their synchronizers, so both resets overlap
    // for the whole 100 ns and the agent must take a full reset, which leaves the generation at 0.
    progress("full reset with test_mode at 1");
    fork
      traffic(other_pages, 300);
      begin
        wait_cycles(150);
        test_mode = 1'b1;
        full_reset(RESET_MIN_NS);
        #(RESET_MIN_NS);
        test_mode = 1'b0;
      end
    join
    wait_cycles(8);
    bring_up();
    reg_expect(REG_STATUS, 32'h0000_000B);
    traffic(other_pages, 200);
    wait_idle();
    check_counters();
  endtask

  // Start from generation 0, where a full reset and a core reset alone leave different generations
  task automatic leave_generation_one();
    if (!generation)
      return;
    core_reset(RESET_MIN_NS);
    send_queue.delete();
    bring_up();
  endtask

  // A core reset and a ring reset that overlap by less than 50 ns
  // The agent must take them as two resets alone, so the generation flips, and a host read and a device invalidation
  // held across them stay outstanding and are dropped and counted when they are answered.
  task automatic split_resets(real overlap_ns, bit ring_first, int trial);
    bit [19:0] pasid;
    bit [47:0] va;
    bit [48:0] word;
    int        id;

    leave_generation_one();
    progress($sformatf("S3: %s reset first, overlap %0.1f ns", ring_first ? "ring" : "core", overlap_ns));
    pasid = 20'h000B8;
    va = make_va(9'h0D0, 9'h0D1, 9'h010 + 9'(trial), 9'h020 + 9'(trial));
    void'(map_page(pasid, va, 1, 3'b111));
    id = invalidate(20'h000B9, 36'(trial), 6'd0, 1'b0, 1'b1);
    hold_ack[id] = 1'b1;
    index_wait(id);
    word = reference.path_word(pasid, va, 1);
    hold_word[word] = 1'b1;
    void'(issue(pasid, va, 3'b001));
    while (!read_cycle.exists(word)) begin
      @(negedge core_clk);
      if (!read_cycle.exists(word) && cycle > invs[id].sent_cycle + 3000) begin
        fail($sformatf("S3: walk never read word %h", word));
        break;
      end
    end

    // Overlap the two resets
    fork
      begin
        if (ring_first)
          #(RESET_MIN_NS - overlap_ns);
        core_reset(RESET_MIN_NS);
      end
      begin
        if (!ring_first)
          #(RESET_MIN_NS - overlap_ns);
        ring_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        ring_fall_rc = ring_cycle;
        node_open = 1'b0;
        #(RESET_MIN_NS);
        foreach (ring_state[seq])
          if (ring_state[seq] == RING_PENDING || ring_state[seq] == RING_TAKEN)
            ring_state[seq] = RING_LOST;
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_rise_rc = ring_cycle;
      end
    join

    // Answer the old read and invalidation and check the generation
    send_queue.delete();
    repeat (8) @(posedge ring_clk);
    bring_up();
    hold_word.delete(word);
    hold_ack.delete(id);
    reg_expect(REG_STATUS, {29'd0, generation, 2'b11}, 32'h7);
    void'(issue(pasid, va, 3'b001));
    wait_idle();
    if (count[CNT_RSP_DROPPED] != 1 || count[CNT_ACK_DROPPED] != 1)
      fail($sformatf("S3: %0d responses and %0d acknowledgments from before the resets dropped, expected 1 and 1",
                     count[CNT_RSP_DROPPED], count[CNT_ACK_DROPPED]));
    check_counters();
  endtask

  // A full reset whose two ports fall and rise apart
  // The core port falls first and rises last, and the ring port is low for 100 ns inside it, so both are low together
  // for the minimum time and the agent must take a full reset, which leaves the generation at 0.
  task automatic staggered_full_reset(real lead_ns);
    leave_generation_one();
    progress($sformatf("S3: full reset with the ring port low %0.1f ns inside the core port", RESET_MIN_NS));
    fork
      traffic(other_pages, 200);
      begin
        wait_cycles(100);
        answers_quiet = 1'b1;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        lost_marked = 1'b0;
        core_fall_cycle = cycle;
        core_fall_time = $realtime;
        core_resets++;
        if (node_open)
          node_core_reset = 1'b1;
        #(lead_ns);
        ring_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        ring_fall_rc = ring_cycle;
        node_open = 1'b0;
        #(RESET_MIN_NS);
        foreach (ring_state[seq])
          if (ring_state[seq] == RING_PENDING || ring_state[seq] == RING_TAKEN)
            ring_state[seq] = RING_LOST;
        forget_all();
        generation = 1'b0;
        enable_taken = 1'b0;
        enable_sampled = 1'b0;
        clear_counts();
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_rise_rc = ring_cycle;
        #(lead_ns);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_rise_cycle = cycle;
        core_rise_time = $realtime;
        answers_quiet = 1'b0;
      end
    join
    send_queue.delete();
    wait_cycles(8);
    bring_up();
    reg_expect(REG_STATUS, 32'h0000_000B);
    traffic(other_pages, 200);
    wait_idle();
    check_counters();
  endtask

  // CTRL.enable holds the link down
  task automatic test_enable();
    int        id;
    full_reset(RESET_MIN_NS);
    build_mixed_pages(20'h000C1, 2, 16);

    // No link and no credit however long
    progress("enable: link stays down with CTRL.enable at 0");
    wait_cycles(3000);
    if (link_up_q || req_credits != 0)
      fail("link rose or credits came with CTRL.enable at 0");
    reg_expect(REG_STATUS, 32'h0000_0009);
    reg_expect(REG_CTRL, 32'd0);

    // Invalidations work with the link down
    id = invalidate(20'h000C3, 36'd0, 6'd36, 1'b0, 1'b0);
    wait_done(id);
    reg_write(REG_BASE_LO, {PASID_TABLE[19:0], 12'd0});
    wait_cycles(300);
    if (link_up_q)
      fail("link rose after PASID_BASE_LO alone");
    reg_write(REG_BASE_HI, {12'd0, PASID_TABLE[39:20]});
    wait_cycles(300);
    if (link_up_q)
      fail("link rose after PASID_BASE without CTRL.enable");
    reg_write(REG_CTRL, 32'd1);
    wait_cycles(2);
    if (!link_up_q)
      fail("link did not rise by the response to the CTRL.enable write");
    wait_request_credits();
    progress("enable: link up");
    traffic(other_pages, 200);
    wait_idle();

    // Clearing enable keeps the link
    reg_write(REG_CTRL, 32'd0);
    wait_cycles(100);
    if (!link_up_q)
      fail("link fell when CTRL.enable was cleared");
    traffic(other_pages, 200);
    wait_idle();
    check_counters();

    // A core reset clears enable again
    progress("enable: core reset clears CTRL.enable");
    core_reset(RESET_MIN_NS);
    wait_cycles(SWEEP_CYCLES + 40);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_BASE_LO, 32'd0);
    reg_expect(REG_STATUS, {28'd0, 1'b1, generation, 1'b0, 1'b1});
    wait_cycles(1500);
    if (link_up_q)
      fail("link rose after a core reset without CTRL.enable");
    bring_up();
    traffic(other_pages, 200);
    wait_idle();
    check_counters();
  endtask

  // Random mix with a seed
  task automatic test_random();
    int ids [$];
    int choice;
    int index;
    start_up();
    build_stream_pages(20'h000D1, 1, 1, 0);
    build_mixed_pages(20'h000D2, 6, 24);
    for (int i = 0; i < 12; i++)
      other_pages.push_back(map_page(20'h000D2 + 20'(random32() % 6), make_va(random_range(4, 500), random_range(0, 511),
                                     random_range(0, 511), random_range(0, 511)), 1, random_perms()));
    rsp_delay_max = random_range(5, 80);
    ack_delay_max = random_range(5, 80);
    rd_ready_pct = random_range(30, 100);
    inv_ready_pct = random_range(30, 100);
    done_ready_pct = random_range(30, 100);
    cpl_credit_pct = random_range(30, 100);
    req_pct = random_range(30, 100);
    ring_noise_pct = random_range(0, 40);
    progress($sformatf("random: host delay up to %0d, device ack delay up to %0d, ready %0d/%0d/%0d%%",
                       rsp_delay_max, ack_delay_max, rd_ready_pct, inv_ready_pct, done_ready_pct));
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          while (send_queue.size() >= 16)
            @(negedge core_clk);
          if (chance(40))
            void'(issue_page(stream_pages[random32() % 128]));
          else if (chance(95))
            void'(issue_page(other_pages[random32() % other_pages.size()]));
          else
            void'(issue(20'h000D2 + 20'(random32() % 8), make_va(random_range(0, 511), 1, 1, 1), 3'b001));
          if (chance(2))
            wait_cycles(random_range(1, 200));
        end
      end
      for (int i = 0; i < 30; i++) begin
        wait_cycles(random_range(20, 200));
        choice = random32() % 6;
        index = other_pages[random32() % other_pages.size()];
        if (choice < 3 && reference.pages[index].mapped)
          ids.push_back(remap_page(index));
        else if (choice == 3 && reference.pages[index].level == 1 && reference.pages[index].mapped)
          ids.push_back(replace_tables(reference.pages[index].pasid, {reference.pages[index].vpn, 12'd0}, random_range(2, 5)));
        else if (choice == 4)
          ids.push_back(invalidate(20'(random32()), 36'(random32()), 6'(random32()), 1'(random32()), 1'(random32())));
        else
          ids.push_back(invalidate(reference.pages[index].pasid, reference.pages[index].vpn, 6'd0, 1'b0, 1'b1));
      end
      for (int i = 0; i < 20; i++) begin
        wait_cycles(random_range(50, 400));
        reg_expect(REG_ID, ID_VALUE);
        cpl_credit_hold = chance(20);
        rd_stall = chance(10);
        wait_cycles(random_range(10, 100));
        cpl_credit_hold = 1'b0;
        rd_stall = 1'b0;
      end
    join
    foreach (ids[i])
      wait_done(ids[i]);
    ring_noise_pct = 0;
    wait_idle();
    check_counters();
  endtask

  // Main

  initial begin
    int          watchdog_us;

    // Idle inputs and the start of a full reset
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    dev_req_valid = 1'b0;
    dev_req_data = '0;
    dev_cpl_credit = 1'b0;
    dev_inv_ready = 1'b0;
    dev_ack_valid = 1'b0;
    dev_ack_data = '0;
    host_inv_valid = 1'b0;
    host_inv_data = '0;
    host_done_ready = 1'b0;
    host_rd_ready = 1'b0;
    host_rsp_valid = 1'b0;
    host_rsp_data = '0;
    host_rsp_tag = '0;
    host_rsp_err = 1'b0;
    ring_rx_valid = 1'b0;
    ring_rx_data = '0;

    // Bench state
    errors = 0;
    max_errors = 1;
    cycle = 0;
    ring_cycle = 0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    ring_fall_rc = 0;
    ring_rise_rc = 0;
    generation = 1'b0;
    enable_taken = 1'b0;
    enable_sampled = 1'b0;
    answers_quiet = 1'b1;
    lost_marked = 1'b1;
    core_resets = 0;
    powered_up = 1'b0;
    next_tag = 16'd0;
    next_request_id = 1;
    link_up_q = 1'b0;
    req_credits = 0;
    cpl_credits = 0;
    link_rise_cycle = 0;
    credits_since_up = 0;
    requests_lost = 0;
    injected = 0;
    completions = 0;
    old_translations = 0;
    max_hit_latency = 0;
    isolated_latency = 0;
    rsp_presenting = 1'b0;
    host_reads_total = 0;
    spurious_pending = 0;
    inv_current = 0;
    inv_presenting = 1'b0;
    next_inv_id = 1;
    ack_presenting = 1'b0;
    invs_accepted_open = 0;
    max_invs_open = 0;
    ring_seq = 8'd0;
    rx_prev_valid = 1'b0;
    rx_prev_data = '0;
    rx_prev_time = 0.0;
    rx_prev_lost = 1'b1;
    node_open = 1'b0;
    node_core_reset = 1'b0;
    ring_retries = 0;
    ring_forwarded = 0;
    ring_lost_seen = 0;
    drv_req_valid = 1'b0;
    drv_req_data = '0;
    drv_cpl_credit = 1'b0;
    grant_pending = 1'b0;
    enable_sampled = 1'b0;
    background_stop = 1'b0;
    node_packet = '0;
    node_free_rc = 0;
    rsp_current = '{default: 0};
    ack_current = '{default: 0};
    drv_rd_ready = 1'b0;
    drv_rsp_valid = 1'b0;
    drv_rsp_data = '0;
    drv_rsp_tag = '0;
    drv_rsp_err = 1'b0;
    drv_inv_valid = 1'b0;
    drv_inv_data = '0;
    drv_inv_ready = 1'b0;
    drv_ack_valid = 1'b0;
    drv_ack_data = '0;
    drv_done_ready = 1'b0;
    drv_ring_valid = 1'b0;
    drv_ring_data = '0;
    for (int w = 0; w < 32; w++)
      walker_open[w] = 1'b0;
    clear_counts();
    set_defaults();

    // Read the run's plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    flip_set = -1;
    if (!$value$plusargs("sram_flip_set=%d", flip_set))
      void'($value$plusargs("fakeram_256x128_flip=%d", flip_set));
    queue_flip_first = -1;
    queue_flip_count = 1;
    if ($value$plusargs("fakeregfile_32x46_flip=%d", queue_flip_first)) begin
      void'($value$plusargs("fakeregfile_32x46_flip_count=%d", queue_flip_count));
      queue_flip_first = queue_flip_first % QUEUE_ENTRIES;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    reference = new(PASID_TABLE, FIRST_TABLE, FIRST_FRAME);
    $display("TEST %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    // Watchdog
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "walks":       test_walks();
      "parity":      test_parity();
      "limits":      test_limits();
      "invalidate":  test_invalidate();
      "ring":        test_ring();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "reset_min":   test_reset_min();
      "enable":      test_enable();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    progress($sformatf("done: %0d completions, %0d of them with a translation of old tables, %0d host reads, %0d ring retries",
                       completions, old_translations, host_reads_total, ring_retries));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d error(s), first: %s", errors, first_error);
    $finish;
  end

endmodule
