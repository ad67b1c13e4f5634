// Self-checking top-level bench of the map engine against the reference model.
`timescale 1ns/1ps

module l2p_tb;

  import l2p_pkg::*;
  import l2p_ref_pkg::*;
  import l2p_tb_types_pkg::*;

  localparam int LATENCY = 8;
  localparam logic [PPA_W:0] OPTION_MISS = {1'b0, {PPA_W{1'b0}}};
  localparam logic [31:0] IDENTITY = 32'h4C32_5001;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;

  // PORTS
  logic                 host_req_valid = 1'b0;
  logic                 host_req_ready;
  logic [LBA_W-1:0]     host_req_lba = '0;
  logic                 host_rsp_valid;
  logic                 host_rsp_ready = 1'b0;
  logic [PPA_W-1:0]     host_rsp_ppa;
  logic                 host_rsp_hit;
  logic                 gc_req_valid = 1'b0;
  logic                 gc_req_ready;
  logic [LBA_W-1:0]     gc_req_lba = '0;
  logic                 gc_rsp_valid;
  logic                 gc_rsp_ready = 1'b0;
  logic [PPA_W-1:0]     gc_rsp_ppa;
  logic                 gc_rsp_hit;
  logic                 upd_req_valid = 1'b0;
  logic                 upd_req_ready;
  logic [UPD_REQ_W-1:0] upd_req_data = '0;
  logic                 upd_rsp_valid;
  logic                 upd_rsp_ready = 1'b0;
  logic [2:0]           upd_rsp_status;
  logic                 fill_tvalid = 1'b0;
  logic                 fill_tready;
  logic [BEAT_W-1:0]    fill_tdata = '0;
  logic                 fill_tlast = 1'b0;
  logic                 flush_tvalid;
  logic                 flush_tready = 1'b0;
  logic [BEAT_W-1:0]    flush_tdata;
  logic                 flush_tlast;
  logic                 ring_in_valid = 1'b0;
  logic [7:0]           ring_in_data = '0;
  logic                 ring_out_valid;
  logic [7:0]           ring_out_data;
  logic                 scan_en = 1'b0;
  logic [23:0]          scan_in = '0;
  logic [23:0]          scan_out;

  l2p_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_lba   (host_req_lba),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_ppa   (host_rsp_ppa),
    .host_rsp_hit   (host_rsp_hit),
    .gc_req_valid   (gc_req_valid),
    .gc_req_ready   (gc_req_ready),
    .gc_req_lba     (gc_req_lba),
    .gc_rsp_valid   (gc_rsp_valid),
    .gc_rsp_ready   (gc_rsp_ready),
    .gc_rsp_ppa     (gc_rsp_ppa),
    .gc_rsp_hit     (gc_rsp_hit),
    .upd_req_valid  (upd_req_valid),
    .upd_req_ready  (upd_req_ready),
    .upd_req_data   (upd_req_data),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_ready  (upd_rsp_ready),
    .upd_rsp_status (upd_rsp_status),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tlast     (fill_tlast),
    .flush_tvalid   (flush_tvalid),
    .flush_tready   (flush_tready),
    .flush_tdata    (flush_tdata),
    .flush_tlast    (flush_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string test_name;
  int seed = 1;
  int errors = 0;
  int max_errors = 20;
  bit superblock_rule = 1'b0;
  bit host_wait_rule = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0t] cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $error("too many mismatches");
      $finish;
    end
  endfunction

  // CACHE MODEL
  bit               slot_valid [BANKS][SLOTS];
  logic [TAG_W-1:0] slot_tag [BANKS][SLOTS];
  int               slot_dirty [BANKS][SLOTS];             // 0 clean, 1 dirty, 2 either
  segment_map_t     slot_map [BANKS][SLOTS];
  bit               slot_evicting [BANKS][SLOTS];
  bit               slot_invalidating [BANKS][SLOTS];

  bit               incoming_valid = 1'b0;
  logic [SEGMENT_W-1:0] incoming_segment;
  segment_map_t     incoming_map;

  function automatic int find_slot(logic [SEGMENT_W-1:0] segment);
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[segment[1:0]][s] && slot_tag[segment[1:0]][s] == segment[SEGMENT_W-1:2]) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic logic [SEGMENT_W-1:0] slot_segment(int bank, int slot);
    return {slot_tag[bank][slot], 2'(bank)};
  endfunction

  // EXPECTATION QUEUES
  lookup_expect_c lookups_pending [2][$];                     // 0 host, 1 GC
  update_record_c updates_in_flight[$];
  update_record_c update_offer;
  flush_expect_c  flushes_expected[$];

  // STATISTICS
  longint stat_lookups [2];
  longint stat_updates_ok;
  longint stat_updates_stale;
  longint stat_updates_other;
  longint stat_fills;
  longint stat_flushes;
  logic [LBA_W-1:0] stat_last_stale_lba;
  logic [3:0]       stat_last_stale_opcode;
  int latency_max = 0;
  bit latency_exact = 1'b0;
  bit latency_window = 1'b0;
  bit wait_watch = 1'b0;                                       // keep the longest lookup latency in wait_max
  int wait_max = 0;

  // FLUSH CHECKER
  bit flush_active = 1'b0;
  int flush_beat = 0;
  flush_expect_c flush_entry;
  segment_map_t flush_image;
  logic [COUNT_W-1:0] flush_count;

  // RING COMMAND MODEL
  bit command_pending_valid = 1'b0;
  int core_reset_count = 0;
  realtime reset_fall_time = -1.0;
  realtime previous_edge_time = 0.0;
  int ring_reset_count = 0;

  // MONITOR STATE
  int reset_edges = 0;
  bit previous_valid [6];
  bit previous_ready [6];
  logic [BEAT_W:0] previous_data [6];
  int backpressure_percent = 0;
  int flush_backpressure_percent = 0;
  bit update_response_hold = 1'b0;
  int stall_age_limit = 3000;

  // LOOKUP DRIVERS
  logic [LBA_W-1:0] host_queue[$];
  logic [LBA_W-1:0] gc_queue[$];
  bit host_offer_taken = 1'b0;
  bit gc_offer_taken = 1'b0;
  int lookup_mode = 0;                                         // 0 queued, 1 workload, 2 random, 3 random banks
  int lookup_gap_percent = 0;
  int presented_bank [2] = '{-1, -1};
  logic [SEGMENT_W-1:0] stream_segment;
  bit stream_active = 1'b0;
  int stream_pair = 0;

  // UPDATE DRIVER
  update_record_c update_queue[$];
  int update_mode = 0;                                         // 0 queued, 1 workload, 2 random
  longint update_next_tick = 0;
  int update_period = 3 * GROUPS;
  int update_percent = 0;
  int update_avoid_bank = -1;
  longint last_update_transfer = -1;
  int update_interval_max = 0;
  longint window_updates = 0;

  // FILL DRIVER STATE
  bit fill_moved = 1'b0;
  int fill_gap_percent = 0;
  bit fill_gap = 1'b0;
  bit fill_idle = 1'b1;

  // FILL MODEL
  fill_job_c fill_queue[$];
  fill_job_c fill_current;
  int fill_beat = 0;
  fill_job_c chained_fill;                                     // update follows its last beat
  update_record_c chained_update;

  // RING AGENT
  ring_frame_c ring_send_queue[$];
  ring_frame_c ring_sending;
  int ring_send_index = 0;
  int ring_gap = 0;
  ring_frame_c ring_pass_expected[$];
  byte unsigned ring_out_bytes[$];
  int ring_answers = 0;
  logic [7:0] ring_answer [6];
  int ring_request_outstanding = 0;
  bit ring_late_answer_allowed = 1'b0;
  int ring_answer_frames = 0;
  bit ring_answer_since_idle = 1'b0;
  int ring_reset_edges = 0;
  int ring_up_edges = 0;                                       // ring_clk edges since ring_rst_n rose

  int ring_gap_after = 0;

  // DIRECTED TIMING
  int flush_hold_beats = -1;                                   // hold flush_tready low after this many data beats
  longint flush_stall_since = -1;
  update_record_c fill_after_update;
  fill_job_c fill_on_response;                                 // offered in the cycle of that update's response
  fill_job_c timed_fill;                                       // requests offered to transfer timed_delay cycles
  int timed_delay = 1;                                         // after this fill's last beat
  bit timed_lookup_valid = 1'b0;
  logic [LBA_W-1:0] timed_lookup_lba [2];
  update_record_c timed_update;
  bit probe_armed [2] = '{1'b0, 1'b0};
  logic [LBA_W-1:0] probe_lba [2];
  lookup_expect_c probe_entry [2];
  bit lookup_record = 1'b0;                                    // keep every accepted lookup in lookup_log
  lookup_expect_c lookup_log [2][$];

  // LOOKUP OPTIONS
  function automatic void add_current_options(lookup_expect_c entry);
    logic [SEGMENT_W-1:0] segment;
    logic [OFFSET_W-1:0] offset;
    int slot;
    int bank;

    segment = entry.lba[LBA_W-1:OFFSET_W];
    offset = entry.lba[OFFSET_W-1:0];
    bank = int'(segment[1:0]);
    slot = find_slot(segment);
    if (slot >= 0) begin
      entry.add({1'b1, lookup(slot_map[bank][slot], offset)});
      if (slot_evicting[bank][slot] || slot_invalidating[bank][slot]) begin
        entry.add(OPTION_MISS);
      end
    end else begin
      entry.add(OPTION_MISS);
    end
    if (incoming_valid && incoming_segment == segment) begin
      entry.add({1'b1, lookup(incoming_map, offset)});
    end
  endfunction

  function automatic void refresh_pending(logic [SEGMENT_W-1:0] segment, bit conflict);
    for (int p = 0; p < 2; p++) begin
      foreach (lookups_pending[p][i]) begin
        if (lookups_pending[p][i].lba[LBA_W-1:OFFSET_W] == segment) begin
          add_current_options(lookups_pending[p][i]);
          if (conflict) begin
            lookups_pending[p][i].conflict = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic bit segment_update_busy(logic [SEGMENT_W-1:0] segment);
    if (update_offer != null) begin
      if (update_offer.segment == segment) begin
        return 1'b1;
      end
    end
    foreach (updates_in_flight[i]) begin
      if (updates_in_flight[i].segment == segment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit bank_update_busy(int bank);
    if (update_offer != null) begin
      if (int'(update_offer.segment[1:0]) == bank) begin
        return 1'b1;
      end
    end
    foreach (updates_in_flight[i]) begin
      if (int'(updates_in_flight[i].segment[1:0]) == bank) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FILL AND RING FENCES
  bit fence_valid = 1'b0;
  logic [SEGMENT_W-1:0] fence_segments[$];

  function automatic bit segment_fenced(logic [SEGMENT_W-1:0] segment);
    if (!fence_valid) begin
      return 1'b0;
    end
    foreach (fence_segments[i]) begin
      if (fence_segments[i] == segment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit segment_busy(logic [SEGMENT_W-1:0] segment);
    return segment_update_busy(segment) || segment_fenced(segment);
  endfunction

  // LOOKUP ACCEPTANCE
  function automatic void lookup_accepted(int port, logic [LBA_W-1:0] lba);
    lookup_expect_c entry;
    logic [SEGMENT_W-1:0] segment;

    entry = new();
    entry.lba = lba;
    entry.accepted = cycle;
    segment = lba[LBA_W-1:OFFSET_W];
    add_current_options(entry);
    foreach (updates_in_flight[i]) begin
      if (updates_in_flight[i].segment == segment) begin
        entry.add(updates_in_flight[i].pre_cached ?
                  {1'b1, lookup(updates_in_flight[i].pre_map, lba[OFFSET_W-1:0])} : OPTION_MISS);
        entry.conflict = 1'b1;
      end
    end
    if (segment_busy(segment)) begin
      entry.conflict = 1'b1;
    end
    foreach (lookups_pending[port][i]) begin
      if (lookups_pending[port][i].conflict) begin
        entry.conflict = 1'b1;
      end
    end
    if (lookups_pending[port].size() == 0) begin
      entry.head_since = cycle;
    end
    entry.in_window = latency_window;
    if (probe_armed[port] && lba == probe_lba[port]) begin
      probe_entry[port] = entry;
      probe_armed[port] = 1'b0;
    end
    lookups_pending[port].push_back(entry);
    if (lookup_record) begin
      lookup_log[port].push_back(entry);
    end
    stat_lookups[port]++;
  endfunction

  // UPDATE ACCEPTANCE
  function automatic void update_accepted(update_record_c record);
    logic [SEGMENT_W-1:0] segment;
    int bank;
    int slot;
    segment_map_t result;

    segment = record.segment;
    bank = int'(segment[1:0]);
    slot = find_slot(segment);
    record.accepted = cycle;
    if (flush_active && flush_entry != null) begin
      record.flush_beats_seen = flush_beat;
      record.flush_segment_seen = flush_entry.segment;
      record.flush_held_seen = flush_hold_beats >= 0 && flush_beat >= flush_hold_beats;
    end
    record.pre_cached = slot >= 0 && !slot_evicting[bank][slot];
    record.slot = slot;
    if (slot >= 0) begin
      record.pre_map = slot_map[bank][slot];
    end
    record.status = apply_update(record.pre_map, record.request, record.pre_cached, superblock_rule, result);
    record.post_map = result;

    if (record.pre_cached) begin
      if (record.status == ST_OK) begin
        slot_map[bank][slot] = result;
        slot_dirty[bank][slot] = 1;
      end else if (slot_dirty[bank][slot] == 0) begin
        slot_dirty[bank][slot] = 2;
      end
    end
    updates_in_flight.push_back(record);
    refresh_pending(segment, 1'b1);
    if (verbose) begin
      $display("cycle %0d: update %s lba %h len_m1 %0d accepted, slot %0d, expect status %0d", cycle,
               opcode_name(record.request.opcode), record.request.lba, record.request.length_m1, slot, record.status);
    end
  endfunction

  function automatic void update_answered(logic [2:0] status);
    update_record_c record;

    if (updates_in_flight.size() == 0) begin
      fail($sformatf("update response %0d with no update in flight", status));
      return;
    end
    record = updates_in_flight.pop_front();
    record.answered = cycle;
    if (record.followup_valid) begin
      gc_queue.push_front(record.followup_lba);
    end
    record.actual = status;
    if (status != record.status && !(record.allow_miss && status == ST_MISS)) begin
      fail($sformatf("update %s lba %h len_m1 %0d: status %0d, expected %0d", opcode_name(record.request.opcode),
                     record.request.lba, record.request.length_m1, status, record.status));
    end
    case (status)
      ST_OK: stat_updates_ok++;
      ST_STALE: begin
        stat_updates_stale++;
        stat_last_stale_lba = record.request.lba;
        stat_last_stale_opcode = record.request.opcode;
      end
      default: stat_updates_other++;
    endcase
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      OP_WRITE: return "WRITE";
      OP_TRIM: return "TRIM";
      OP_GC_MOVE: return "GC_MOVE";
      default: return $sformatf("op%0d", opcode);
    endcase
  endfunction


  function automatic void fill_header_taken(fill_job_c job);
    int bank;
    flush_expect_c expect_flush;
    logic [SEGMENT_W-1:0] victim;

    bank = int'(job.segment[1:0]);
    job.header_cycle = cycle;
    if (verbose) begin
      $display("cycle %0d: fill header of segment %h into bank %0d slot %0d taken", cycle, job.segment, bank, job.slot);
    end
    if (slot_valid[bank][job.slot]) begin
      victim = slot_segment(bank, job.slot);
      job.victim_valid = 1'b1;
      job.victim = victim;
      slot_evicting[bank][job.slot] = 1'b1;
      if (slot_dirty[bank][job.slot] != 0) begin
        expect_flush = new();
        expect_flush.segment = victim;
        expect_flush.slot = job.slot;
        expect_flush.maps.push_back(slot_map[bank][job.slot]);
        expect_flush.optional = slot_dirty[bank][job.slot] == 2;
        if (job.victim_alternative_valid) begin
          expect_flush.maps.push_back(job.victim_alternative);
          expect_flush.optional = expect_flush.optional || job.victim_alternative_optional;
        end
        flushes_expected.push_back(expect_flush);
        job.victim_flush = expect_flush;
      end else if (job.victim_alternative_valid) begin
        expect_flush = new();
        expect_flush.segment = victim;
        expect_flush.slot = job.slot;
        expect_flush.maps.push_back(job.victim_alternative);
        expect_flush.optional = 1'b1;
        flushes_expected.push_back(expect_flush);
        job.victim_flush = expect_flush;
      end
      refresh_pending(victim, 1'b1);
    end
    incoming_valid = 1'b1;
    incoming_segment = job.segment;
    incoming_map = job.map;
    refresh_pending(job.segment, 1'b1);
  endfunction

  function automatic void fill_completed(fill_job_c job);
    int bank;

    bank = int'(job.segment[1:0]);
    job.last_cycle = cycle;
    job.done = 1'b1;
    if (verbose) begin
      $display("cycle %0d: fill of segment %h into bank %0d slot %0d done, %0d extents, dirty %0d", cycle,
               job.segment, bank, job.slot, job.map.count, job.dirty);
    end
    slot_valid[bank][job.slot] = 1'b1;
    slot_tag[bank][job.slot] = job.segment[SEGMENT_W-1:2];
    slot_map[bank][job.slot] = job.map;
    slot_dirty[bank][job.slot] = job.dirty ? 1 : 0;
    slot_evicting[bank][job.slot] = 1'b0;
    slot_invalidating[bank][job.slot] = 1'b0;
    incoming_valid = 1'b0;
    fence_valid = 1'b0;
    fence_segments.delete();
    stat_fills++;
    if (chained_update != null && job == chained_fill) begin
      update_queue.push_front(chained_update);
      chained_update = null;
      chained_fill = null;
    end
  endfunction

  // CORE RESET MODEL
  // Everything held by the core is dropped; the drivers keep any request they are still offering.
  function automatic void core_reset_model();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[b][s] = 1'b0;
        slot_dirty[b][s] = 0;
        slot_evicting[b][s] = 1'b0;
        slot_invalidating[b][s] = 1'b0;
      end
    end
    incoming_valid = 1'b0;
    lookups_pending[0].delete();
    lookups_pending[1].delete();
    updates_in_flight.delete();
    flushes_expected.delete();
    flush_active = 1'b0;
    fill_idle = fill_current == null;
    if (!fill_idle && fill_beat > 0) begin
      fill_current.aborted = 1'b1;
      fill_current = null;
      fill_beat = 0;
      fence_valid = 1'b0;
      fence_segments.delete();
    end
    command_pending_valid = 1'b0;
  endfunction


  function automatic void flush_transfer(logic [BEAT_W-1:0] data, logic last);
    logic [SEGMENT_W-1:0] segment;
    logic [SLOT_W-1:0] slot;
    bit found;
    string difference;

    if (!flush_active) begin
      segment = data[19:0];
      slot = data[23:20];
      flush_count = data[30:24];
      found = 1'b0;
      while (flushes_expected.size() > 0) begin
        flush_entry = flushes_expected.pop_front();
        if (flush_entry.segment == segment && flush_entry.slot == int'(slot)) begin
          found = 1'b1;
          break;
        end
        if (!flush_entry.optional) begin
          fail($sformatf("flush header segment %h slot %0d, expected segment %h slot %0d", segment, slot,
                         flush_entry.segment, flush_entry.slot));
          return;
        end
      end
      if (!found) begin
        fail($sformatf("unexpected flush of segment %h slot %0d", segment, slot));
        flush_entry = null;
      end
      if (data[31] !== 1'b1 || data[BEAT_W-1:32] !== '0) begin
        fail($sformatf("flush header %h: dirty bit clear or upper bits set", data[63:0]));
      end
      if (last) begin
        fail("flush header beat carries tlast");
      end
      flush_active = 1'b1;
      flush_beat = 0;
      flush_image = '0;
      flush_image.count = flush_count;
      return;
    end

    flush_image.image[flush_beat*BEAT_W +: BEAT_W] = data;
    flush_beat++;
    if (last != (flush_beat == DATA_BEATS)) begin
      fail($sformatf("flush tlast %0d on data beat %0d", last, flush_beat));
    end
    if (flush_beat < DATA_BEATS) begin
      return;
    end

    flush_active = 1'b0;
    stat_flushes++;
    if (flush_entry == null) begin
      return;
    end
    flush_entry.done = 1'b1;
    foreach (flush_entry.maps[i]) begin
      if (compare_maps(flush_entry.maps[i], flush_image) == "") begin
        flush_entry.matched = i;
        return;
      end
    end
    difference = compare_maps(flush_entry.maps[0], flush_image);
    fail($sformatf("flush of segment %h: %s", flush_entry.segment, difference));
  endfunction



  function automatic void check_lookup_response(int port, logic valid, logic ready, logic hit, logic [PPA_W-1:0] ppa);
    lookup_expect_c head;
    int latency;

    if (!valid) begin
      return;
    end
    if (lookups_pending[port].size() == 0) begin
      fail($sformatf("%s response with no lookup pending", port == 0 ? "host" : "GC"));
      return;
    end
    head = lookups_pending[port][0];
    if (head.first_valid < 0) begin
      head.first_valid = cycle;
      latency = int'(cycle - head.accepted);
      if (latency < LATENCY) begin
        fail($sformatf("%s lookup %h answered after %0d cycles", port == 0 ? "host" : "GC", head.lba, latency));
      end
      if (wait_watch && latency > wait_max) begin
        wait_max = latency;
      end
      if (!head.conflict && head.head_since <= head.accepted + LATENCY) begin
        if (head.in_window && latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_exact && latency != LATENCY) begin
          fail($sformatf("%s lookup %h without conflict answered after %0d cycles", port == 0 ? "host" : "GC",
                         head.lba, latency));
        end
      end
    end
    if (!ready) begin
      return;
    end

    void'(lookups_pending[port].pop_front());
    head.answered = 1'b1;
    head.answer_hit = hit;
    head.answer_ppa = ppa;
    if (lookups_pending[port].size() > 0) begin
      lookups_pending[port][0].head_since = cycle + 1;
    end
    if (!head.allows(hit, ppa)) begin
      fail($sformatf("%s lookup %h (accepted cycle %0d): hit %0d ppa %h, expected %s", port == 0 ? "host" : "GC",
                     head.lba, head.accepted, hit, ppa, head.format()));
    end
  endfunction

  function automatic void check_held(int index, string name, logic valid, logic ready, logic [BEAT_W:0] data);
    if (previous_valid[index] && !previous_ready[index] && reset_edges == 0) begin
      if (!valid) begin
        fail($sformatf("%s valid dropped before ready", name));
      end else if (data !== previous_data[index]) begin
        fail($sformatf("%s data changed while held", name));
      end
    end
    previous_valid[index] = valid;
    previous_ready[index] = ready;
    previous_data[index] = data;
  endfunction

  // CORE MONITOR AND DRIVERS
  always @(posedge clk) begin
    cycle = cycle + 1;
    monitor_cycle();
    drive_cycle();
  end

  task automatic monitor_cycle();
    bit first_reset_edge;

    if (!rst_n) begin
      // A reset that falls in the same time step as the edge races the handshake; that edge is not judged.
      if (reset_edges == 0 && !(reset_fall_time > previous_edge_time && reset_fall_time < $realtime)) begin
        previous_edge_time = $realtime;
        return;
      end
      previous_edge_time = $realtime;
      first_reset_edge = reset_edges == 0;
      reset_edges++;
      if (host_req_ready || gc_req_ready || upd_req_ready || fill_tready) begin
        fail($sformatf("ready high during core reset (host %0d GC %0d update %0d fill %0d), reset fell at %0t",
                       host_req_ready, gc_req_ready, upd_req_ready, fill_tready, reset_fall_time));
      end
      if (!first_reset_edge && (host_rsp_valid === 1'b1 || gc_rsp_valid === 1'b1 || upd_rsp_valid === 1'b1
                                || flush_tvalid === 1'b1)) begin
        fail("response valid still high in core reset");
      end
      for (int i = 0; i < 6; i++) begin
        previous_valid[i] = 1'b0;
      end
      return;
    end
    reset_edges = 0;
    previous_edge_time = $realtime;

    // Unknown outputs
    if ($isunknown({host_req_ready, gc_req_ready, upd_req_ready, fill_tready, host_rsp_valid, gc_rsp_valid,
                    upd_rsp_valid, flush_tvalid})) begin
      fail("handshake output unknown out of reset");
    end

    // Protocol
    check_held(0, "host response", host_rsp_valid, host_rsp_ready, {host_rsp_hit, host_rsp_ppa});
    check_held(1, "GC response", gc_rsp_valid, gc_rsp_ready, {gc_rsp_hit, gc_rsp_ppa});
    check_held(2, "update response", upd_rsp_valid, upd_rsp_ready, {{(BEAT_W-2){1'b0}}, upd_rsp_status});
    check_held(3, "flush", flush_tvalid, flush_tready, {flush_tlast, flush_tdata});

    // Requests
    if (host_req_valid && host_req_ready) begin
      lookup_accepted(0, host_req_lba);
      host_offer_taken = 1'b1;
    end
    if (gc_req_valid && gc_req_ready) begin
      lookup_accepted(1, gc_req_lba);
      gc_offer_taken = 1'b1;
    end
    if (upd_req_valid && upd_req_ready) begin
      if (update_offer == null) begin
        fail("update transfer with nothing offered");
      end else begin
        update_transfer_seen(update_offer);
        update_accepted(update_offer);
        update_offer = null;
      end
    end
    fill_idle = fill_current == null;
    if (fill_tvalid && fill_tready && !fill_idle) begin
      if (fill_beat == 0) begin
        fill_header_taken(fill_current);
      end
      fill_beat++;
      if (fill_beat == DATA_BEATS + 1) begin
        fill_completed(fill_current);
        fill_current = null;
        fill_beat = 0;
      end
      fill_moved = 1'b1;
    end

    // Responses
    check_lookup_response(0, host_rsp_valid, host_rsp_ready, host_rsp_hit, host_rsp_ppa);
    check_lookup_response(1, gc_rsp_valid, gc_rsp_ready, gc_rsp_hit, gc_rsp_ppa);
    if (upd_rsp_valid && upd_rsp_ready) begin
      update_answered(upd_rsp_status);
    end
    if (flush_tvalid && flush_tready) begin
      flush_transfer(flush_tdata, flush_tlast);
    end

    // A fill timed by an update's response
    if (fill_on_response != null && fill_after_update != null) begin
      if (fill_after_update.answered >= 0) begin
        fill_queue.push_front(fill_on_response);
        fill_on_response = null;
        fill_after_update = null;
      end
    end
    if (flush_hold_beats >= 0 && flush_active && flush_beat == flush_hold_beats && flush_tvalid && !flush_tready
        && flush_stall_since < 0) begin
      flush_stall_since = cycle;
    end

    // Stalls
    for (int p = 0; p < 2; p++) begin
      if (lookups_pending[p].size() > 0 && cycle - lookups_pending[p][0].accepted > stall_age_limit) begin
        fail($sformatf("%s lookup %h pending since cycle %0d", p == 0 ? "host" : "GC", lookups_pending[p][0].lba,
                       lookups_pending[p][0].accepted));
        lookups_pending[p].delete();
      end
    end
    if (updates_in_flight.size() > 0 && cycle - updates_in_flight[0].accepted > stall_age_limit) begin
      fail($sformatf("update lba %h pending since cycle %0d", updates_in_flight[0].request.lba,
                     updates_in_flight[0].accepted));
      updates_in_flight.delete();
    end
  endtask

  // Core reset takes effect on the falling edge of rst_n, as the design's reset asserts asynchronously.
  always @(negedge rst_n) begin
    core_reset_count++;
    reset_fall_time = $realtime;
    core_reset_model();
    #0.001;
    if (host_req_ready !== 1'b0 || gc_req_ready !== 1'b0 || upd_req_ready !== 1'b0 || fill_tready !== 1'b0) begin
      fail("ready not forced low as core reset asserts");
    end
  end



  function automatic void update_transfer_seen(update_record_c record);
    if (record.measure && last_update_transfer >= 0) begin
      if (int'(cycle - last_update_transfer) > update_interval_max) begin
        update_interval_max = int'(cycle - last_update_transfer);
      end
    end
    last_update_transfer = cycle;
    if (latency_window) begin
      window_updates++;
    end
  endfunction


  function automatic bit fill_may_start(fill_job_c job);
    int bank;
    bank = int'(job.segment[1:0]);
    if (job.force_start) begin
      return 1'b1;
    end
    if (segment_update_busy(job.segment)) begin
      return 1'b0;
    end
    if (slot_valid[bank][job.slot] && segment_update_busy(slot_segment(bank, job.slot))) begin
      return 1'b0;
    end
    return !command_pending_valid;
  endfunction

  task automatic drive_cycle();
    logic [LBA_W-1:0] lba;
    update_record_c record;

    // Requests timed after a fill's last beat
    if (timed_fill != null) begin
      if (timed_fill.last_cycle >= 0 && cycle >= timed_fill.last_cycle + timed_delay - 1) begin
        if (timed_lookup_valid) begin
          host_queue.push_front(timed_lookup_lba[0]);
          gc_queue.push_front(timed_lookup_lba[1]);
          timed_lookup_valid = 1'b0;
        end
        if (timed_update != null) begin
          update_queue.push_front(timed_update);
          timed_update = null;
        end
        timed_fill = null;
      end
    end

    // Lookups
    if (host_offer_taken || !host_req_valid) begin
      host_offer_taken = 1'b0;
      if (next_lookup(0, lba)) begin
        host_req_valid <= 1'b1;
        host_req_lba <= lba;
      end else begin
        host_req_valid <= 1'b0;
        presented_bank[0] = -1;
      end
    end
    if (gc_offer_taken || !gc_req_valid) begin
      gc_offer_taken = 1'b0;
      if (next_lookup(1, lba)) begin
        gc_req_valid <= 1'b1;
        gc_req_lba <= lba;
      end else begin
        gc_req_valid <= 1'b0;
        presented_bank[1] = -1;
      end
    end

    // Updates
    if (update_offer == null) begin
      record = next_update();
      if (record != null) begin
        update_offer = record;
        if (record.offered < 0) begin
          record.offered = cycle + 1;                       // sampled at the next edge
        end
        upd_req_valid <= 1'b1;
        upd_req_data <= record.request;
        refresh_pending(record.segment, 1'b1);
      end else begin
        upd_req_valid <= 1'b0;
      end
    end

    // Fill stream
    fill_idle = fill_current == null;
    if (fill_idle && fill_queue.size() > 0 && rst_n) begin
      if (fill_may_start(fill_queue[0])) begin
        fill_current = fill_queue.pop_front();
        fill_beat = 0;
        fence_valid = 1'b1;
        fence_segments.delete();
        fence_segments.push_back(fill_current.segment);
        if (slot_valid[fill_current.segment[1:0]][fill_current.slot]) begin
          fence_segments.push_back(slot_segment(int'(fill_current.segment[1:0]), fill_current.slot));
        end
        fill_gap = 1'b0;
      end
    end
    if (fill_current == null) begin
      fill_tvalid <= 1'b0;
      fill_tlast <= 1'b0;
    end else if (fill_moved || !fill_tvalid) begin
      if (fill_beat > 0 && !fill_gap && $urandom_range(99) < fill_gap_percent) begin
        fill_tvalid <= 1'b0;
        fill_gap = 1'b1;
      end else begin
        fill_gap = 1'b0;
        fill_tvalid <= 1'b1;
        fill_tdata <= fill_beat == 0 ?
                      header_beat(fill_current.segment, SLOT_W'(fill_current.slot), fill_current.map.count,
                                  fill_current.dirty) :
                      data_beat(fill_current.map, fill_beat - 1);
        fill_tlast <= fill_beat == DATA_BEATS;
      end
    end
    fill_moved = 1'b0;

    // Response back-pressure
    host_rsp_ready <= $urandom_range(99) >= backpressure_percent;
    gc_rsp_ready <= $urandom_range(99) >= backpressure_percent;
    upd_rsp_ready <= $urandom_range(99) >= backpressure_percent && !update_response_hold;
    if (flush_hold_beats >= 0 && flush_active && flush_beat >= flush_hold_beats) begin
      flush_tready <= 1'b0;
    end else begin
      flush_tready <= $urandom_range(99) >= flush_backpressure_percent;
    end
  endtask

  // LOOKUP GENERATION
  function automatic logic [OFFSET_W-1:0] pick_offset(segment_map_t map);
    extent_t value;
    int index;
    if (map.count != 0 && $urandom_range(99) < 75) begin
      index = $urandom_range(int'(map.count) - 1);
      value = extent_at(map, index);
      case ($urandom_range(3))
        0: return value.start;
        1: return OFFSET_W'(extent_last(value));
        default: return value.start + OFFSET_W'($urandom_range(int'(value.length_m1)));
      endcase
    end
    return OFFSET_W'($urandom);
  endfunction

  function automatic bit pick_cached(int bank, bit avoid_busy, output int slot);
    for (int attempt = 0; attempt < 24; attempt++) begin
      slot = $urandom_range(SLOTS - 1);
      if (slot_valid[bank][slot] && !slot_evicting[bank][slot]
          && !(avoid_busy && segment_busy(slot_segment(bank, slot)))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [LBA_W-1:0] random_lookup_lba(int bank, bit avoid_busy);
    int slot;
    logic [SEGMENT_W-1:0] segment;
    if (pick_cached(bank, avoid_busy, slot)) begin
      return {slot_segment(bank, slot), pick_offset(slot_map[bank][slot])};
    end
    segment = SEGMENT_W'($urandom);
    segment[1:0] = 2'(bank);
    return {segment, OFFSET_W'($urandom)};
  endfunction

  // Lookup of the stream on one macro pair: a group of the chosen parity of the stream segment.
  function automatic logic [LBA_W-1:0] stream_lookup_lba();
    int slot;
    int index;
    extent_t value;
    slot = find_slot(stream_segment);
    if (slot < 0) begin
      return {stream_segment, 14'd0};
    end
    for (int attempt = 0; attempt < 16; attempt++) begin
      index = $urandom_range(int'(slot_map[stream_segment[1:0]][slot].count) - 1);
      if (group_of(index) % (GROUPS == 16 ? 4 : 2) == stream_pair) begin
        break;
      end
    end
    value = extent_at(slot_map[stream_segment[1:0]][slot], index);
    return {stream_segment, value.start};
  endfunction

  function automatic bit next_lookup(int port, output logic [LBA_W-1:0] lba);
    int bank;
    lba = '0;
    if (lookup_gap_percent > 0 && $urandom_range(99) < lookup_gap_percent) begin
      return 1'b0;
    end
    case (lookup_mode)
      1: begin
        // Both ports follow one schedule of the cycle count, half the banks apart, so the heads inside the
        // ports stay on different banks even when one port falls a cycle behind the other.
        bank = int'((cycle + 2 * port) % BANKS);
        lba = random_lookup_lba(bank, 1'b1);
        presented_bank[port] = bank;
        return 1'b1;
      end
      2, 3: begin
        bank = $urandom_range(BANKS - 1);
        lba = random_lookup_lba(bank, lookup_mode == 3);
        if (lookup_mode == 2 && $urandom_range(99) < 15) begin
          lba[LBA_W-1:OFFSET_W+2] = SEGMENT_W'($urandom) >> 2;
        end
        presented_bank[port] = bank;
        return 1'b1;
      end
      4: begin
        if (port == 0 && stream_active) begin
          lba = stream_lookup_lba();
          return 1'b1;
        end
      end
      default: ;
    endcase
    if (port == 0 && host_queue.size() > 0) begin
      lba = host_queue.pop_front();
      return 1'b1;
    end
    if (port == 1 && gc_queue.size() > 0) begin
      lba = gc_queue.pop_front();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // UPDATE GENERATION
  function automatic update_record_c make_update(logic [3:0] opcode, logic [LBA_W-1:0] lba, int length_m1,
                                                 logic [PPA_W-1:0] new_ppa, logic [PPA_W-1:0] old_ppa);
    update_record_c record;
    record = new();
    record.request.opcode = opcode;
    record.request.lba = lba;
    record.request.length_m1 = OFFSET_W'(length_m1);
    record.request.new_ppa = new_ppa;
    record.request.old_ppa = old_ppa;
    record.segment = lba[LBA_W-1:OFFSET_W];
    return record;
  endfunction

  function automatic logic [PPA_W-1:0] random_ppa();
    return {1'b0, 33'($urandom) << 8} | PPA_W'($urandom_range(255));
  endfunction

  // A random update of a cached segment, mostly legal; about one in ten is MISS, RANGE or a bad opcode.
  function automatic update_record_c random_update(int bank, int slot, bit allow_errors);
    segment_map_t map;
    logic [SEGMENT_W-1:0] segment;
    extent_t value;
    int first;
    int length_m1;
    int choice;
    int index;
    logic [PPA_W-1:0] new_ppa;
    logic [PPA_W-1:0] old_ppa;
    logic [3:0] opcode;

    segment = slot_segment(bank, slot);
    map = slot_map[bank][slot];
    choice = $urandom_range(99);
    first = $urandom_range(OFFSET_LAST);
    case ($urandom_range(9))
      0, 1, 2, 3, 4, 5: length_m1 = $urandom_range(31);
      6, 7: length_m1 = $urandom_range(511);
      8: length_m1 = $urandom_range(4095);
      default: length_m1 = $urandom_range(OFFSET_LAST);
    endcase
    new_ppa = random_ppa();
    old_ppa = random_ppa();

    if (choice < 45) begin
      opcode = OP_WRITE;
      if (first > 0 && $urandom_range(2) == 0 && lookup(map, OFFSET_W'(first - 1)) != PPA_UNMAPPED) begin
        new_ppa = lookup(map, OFFSET_W'(first - 1)) + 1;
      end
    end else if (choice < 65) begin
      opcode = OP_TRIM;
      new_ppa = '0;
    end else if (choice < 90 || !allow_errors) begin
      opcode = OP_GC_MOVE;
      if (map.count != 0 && $urandom_range(9) < 7) begin
        index = $urandom_range(int'(map.count) - 1);
        value = extent_at(map, index);
        first = int'(value.start) + $urandom_range(int'(value.length_m1));
        length_m1 = $urandom_range(extent_last(value) - first);
      end
      old_ppa = lookup(map, OFFSET_W'(first));
      if ($urandom_range(9) == 0) begin
        old_ppa = old_ppa + 1;
      end
    end else begin
      opcode = $urandom_range(1) ? 4'($urandom_range(4, 15)) : 4'd0;
    end

    if (first + length_m1 > OFFSET_LAST && !(allow_errors && $urandom_range(3) == 0)) begin
      length_m1 = OFFSET_LAST - first;
    end
    if (allow_errors && $urandom_range(19) == 0) begin
      segment = SEGMENT_W'($urandom);
      segment[1:0] = 2'(bank);
    end
    return make_update(opcode, {segment, OFFSET_W'(first)}, length_m1, new_ppa, old_ppa);
  endfunction

  function automatic update_record_c next_update();
    int bank;
    int slot;
    update_record_c record;
    if (!rst_n) begin
      return null;
    end
    case (update_mode)
      1: begin
        if (cycle < update_next_tick) begin
          return null;
        end
        bank = $urandom_range(BANKS - 1);
        if (!pick_cached(bank, 1'b1, slot)) begin
          return null;
        end
        update_next_tick = update_next_tick + update_period;
        if (update_next_tick <= cycle) begin
          update_next_tick = cycle + 1;
        end
        record = random_update(bank, slot, 1'b0);
        return record;
      end
      2: begin
        if ($urandom_range(99) >= update_percent) begin
          return null;
        end
        bank = $urandom_range(BANKS - 1);
        if (bank == update_avoid_bank || !pick_cached(bank, 1'b1, slot)) begin
          return null;
        end
        record = random_update(bank, slot, 1'b1);
        if (segment_fenced(record.segment)) begin
          return null;
        end
        return record;
      end
      default: ;
    endcase
    if (update_queue.size() > 0) begin
      return update_queue.pop_front();
    end
    return null;
  endfunction


  // RING MONITOR AND DRIVER
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_monitor();
    ring_drive();
  end

  task automatic ring_monitor();
    if (!ring_rst_n) begin
      ring_answer_since_idle = 1'b0;
      ring_reset_edges++;
      if (ring_reset_edges > 1 && ring_out_valid === 1'b1) begin
        fail("ring_out_valid high in ring reset");
      end
      ring_out_bytes.delete();
      ring_up_edges = 0;
      return;
    end
    ring_reset_edges = 0;
    if (ring_up_edges < 2) begin
      ring_up_edges++;
    end
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (!ring_out_valid) begin
      ring_answer_since_idle = 1'b0;
    end
    if (ring_out_valid) begin
      ring_out_bytes.push_back(ring_out_data);
      if (ring_out_bytes.size() == RING_FRAME_BYTES) begin
        ring_frame_out();
        ring_out_bytes.delete();
      end
    end else if (ring_out_bytes.size() > 0) begin
      fail($sformatf("ring output frame cut after %0d bytes", ring_out_bytes.size()));
      ring_out_bytes.delete();
    end
  endtask

  task automatic ring_frame_out();
    ring_frame_c expected;
    int delay;
    if (ring_out_bytes[0][7:4] == RING_NODE_ID) begin
      ring_answer_since_idle = 1'b1;
      if (ring_request_outstanding == 0) begin
        if (!ring_late_answer_allowed) begin
          fail($sformatf("ring answer frame %p with no request outstanding", ring_out_bytes));
        end
        return;
      end
      for (int i = 0; i < RING_FRAME_BYTES; i++) begin
        ring_answer[i] = ring_out_bytes[i];
      end
      ring_request_outstanding--;
      ring_answers++;
      return;
    end
    if (ring_pass_expected.size() == 0) begin
      fail($sformatf("unexpected ring frame %p", ring_out_bytes));
      return;
    end
    expected = ring_pass_expected.pop_front();
    for (int i = 0; i < RING_FRAME_BYTES; i++) begin
      if (ring_out_bytes[i] != expected.bytes[i]) begin
        fail($sformatf("pass-through frame %p, expected %p", ring_out_bytes, expected.bytes));
        return;
      end
    end
    // Byte 0 leaves one cycle after it arrived. Behind an answer frame it may queue in the six-byte buffer, which
    // drains only where the ring input pauses, so the extra delay lasts until the output next goes idle.
    delay = int'(ring_cycle - (RING_FRAME_BYTES - 1) - expected.sent);
    if (delay != 1 && !(ring_answer_since_idle && delay > 1 && delay <= RING_FRAME_BYTES + 1)) begin
      fail($sformatf("pass-through frame left %0d cycles after it arrived", delay));
    end
  endtask

  task automatic ring_drive();
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_sending = null;
      ring_send_index = 0;
      return;
    end
    if (ring_sending == null) begin
      if (ring_gap > 0) begin
        ring_gap--;
        ring_in_valid <= 1'b0;
        return;
      end
      if (ring_send_queue.size() == 0) begin
        ring_in_valid <= 1'b0;
        return;
      end
      ring_sending = ring_send_queue.pop_front();
      ring_send_index = 0;
      ring_sending.sent = ring_cycle + 1;
      // The node leaves reset on the second edge after ring_rst_n rises, so it drops a frame started on the first
      if (ring_up_edges >= 2) begin
        if (ring_sending.bytes[0][7:4] != RING_NODE_ID) begin
          ring_pass_expected.push_back(ring_sending);
        end else if (ring_sending.bytes[0][3:0] inside {4'd1, 4'd2}) begin
          ring_request_outstanding++;
          ring_late_answer_allowed = 1'b0;
        end
      end
    end
    ring_in_valid <= 1'b1;
    ring_in_data <= ring_sending.bytes[ring_send_index];
    ring_send_index++;
    if (ring_send_index == RING_FRAME_BYTES) begin
      ring_gap = ring_sending.gap_after >= 0 ? ring_sending.gap_after : ring_gap_after;
      ring_sending = null;
    end
  endtask


  always @(negedge ring_rst_n) begin
    ring_reset_count++;
    ring_pass_expected.delete();
    ring_request_outstanding = 0;
    ring_late_answer_allowed = 1'b1;
  end

  function automatic ring_frame_c make_frame(logic [3:0] node, logic [3:0] op, logic [7:0] address,
                                             logic [31:0] data);
    ring_frame_c frame;
    frame = new();
    frame.bytes[0] = {node, op};
    frame.bytes[1] = address;
    frame.bytes[2] = data[7:0];
    frame.bytes[3] = data[15:8];
    frame.bytes[4] = data[23:16];
    frame.bytes[5] = data[31:24];
    return frame;
  endfunction

  // Sends one request to node 2 and waits for its answer; answer_op is -1 when none came.
  task automatic ring_access(logic [3:0] op, logic [7:0] address, logic [31:0] data, output int answer_op,
                             output logic [31:0] answer_data);
    int answers_before;
    longint deadline;
    answers_before = ring_answers;
    ring_send_queue.push_back(make_frame(RING_NODE_ID, op, address, data));
    deadline = ring_cycle + 200;
    answer_op = -1;
    answer_data = '0;
    while (ring_answers == answers_before && ring_cycle < deadline) begin
      @(posedge ring_clk);
    end
    if (ring_answers == answers_before) begin
      return;
    end
    answer_op = int'(ring_answer[0][3:0]);
    answer_data = {ring_answer[5], ring_answer[4], ring_answer[3], ring_answer[2]};
    if (ring_answer[1] != address) begin
      fail($sformatf("ring answer address %h, expected %h", ring_answer[1], address));
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    int answer_op;
    ring_access(4'd1, address, '0, answer_op, value);
    if (answer_op != 9) begin
      fail($sformatf("ring read of %h answered with op %0d", address, answer_op));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    int answer_op;
    logic [31:0] answer_data;
    ring_access(4'd2, address, value, answer_op, answer_data);
    if (answer_op != 10) begin
      fail($sformatf("ring write of %h answered with op %0d", address, answer_op));
    end
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic bit update_offer_idle();
    if (update_offer == null) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit fill_current_idle();
    if (fill_current == null) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit core_idle();
    return host_queue.size() == 0 && gc_queue.size() == 0 && !host_req_valid && !gc_req_valid
           && lookups_pending[0].size() == 0 && lookups_pending[1].size() == 0
           && update_queue.size() == 0 && update_offer_idle() && updates_in_flight.size() == 0
           && fill_queue.size() == 0 && fill_current_idle() && !flush_active && mandatory_flushes() == 0;
  endfunction

  function automatic int mandatory_flushes();
    int count;
    count = 0;
    foreach (flushes_expected[i]) begin
      if (!flushes_expected[i].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle(int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (!core_idle() && cycle < deadline) begin
      @(posedge clk);
    end
    if (!core_idle()) begin
      fail($sformatf("not idle after %0d cycles: host %0d GC %0d updates %0d fills %0d flushes %0d", limit,
                     lookups_pending[0].size(), lookups_pending[1].size(), updates_in_flight.size(),
                     fill_queue.size() + !fill_current_idle(), mandatory_flushes()));
      for (int p = 0; p < 2; p++) begin
        if (lookups_pending[p].size() > 0) begin
          $display("  oldest %s lookup %h accepted in cycle %0d", p == 0 ? "host" : "GC", lookups_pending[p][0].lba,
                   lookups_pending[p][0].accepted);
        end
      end
    end
    wait_cycles(2);
  endtask

  // FILL UTILITIES
  // A random well-formed extent list; contiguous runs carry the firmware bit so that they stay apart.
  function automatic segment_map_t random_map(int count, int firmware_percent);
    segment_map_t map;
    int span;
    int start;
    int last;
    logic [PPA_W-1:0] base;
    map.count = COUNT_W'(count);
    for (int i = 0; i < SEGMENT_EXTENTS; i++) begin
      map.image[i*EXTENT_W +: EXTENT_W] = {$urandom, $urandom};
    end
    if (count == 0) begin
      return map;
    end
    span = (OFFSET_LAST + 1) / count;
    for (int i = 0; i < count; i++) begin
      start = i * span + $urandom_range(span / 4);
      last = start + $urandom_range(span - 1 - (start - i * span));
      base = random_ppa();
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(start, last, base, $urandom_range(99) < firmware_percent);
    end
    return map;
  endfunction

  // Extents of `length` LBAs every `step`, base PPAs following each other, all with the firmware bit.
  function automatic segment_map_t pattern_map(int count, int step, int length, logic [PPA_W-1:0] base,
                                               bit firmware);
    segment_map_t map;
    map = '0;
    map.count = COUNT_W'(count);
    for (int i = 0; i < count; i++) begin
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(i * step, i * step + length - 1,
                                                      base + PPA_W'(i * length), firmware);
    end
    return map;
  endfunction

  function automatic fill_job_c make_fill(logic [SEGMENT_W-1:0] segment, int slot, segment_map_t map, bit dirty);
    fill_job_c job;
    job = new();
    job.segment = segment;
    job.slot = slot;
    job.map = map;
    job.dirty = dirty;
    return job;
  endfunction

  function automatic logic [SEGMENT_W-1:0] make_segment(int bank, int tag);
    return {TAG_W'(tag), 2'(bank)};
  endfunction

  // Fills every slot of every bank with a random segment.
  task automatic fill_all(int min_count, int max_count, int dirty_percent);
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        fill_queue.push_back(make_fill(make_segment(b, 'h100 + 16 * s + $urandom_range(15)), s,
                                       random_map($urandom_range(min_count, max_count), 10),
                                       $urandom_range(99) < dirty_percent));
      end
    end
    wait_idle(4000);
  endtask

  // Looks up every extent's first and last LBA and one gap LBA of a segment on both ports.
  task automatic sweep_segment(logic [SEGMENT_W-1:0] segment);
    segment_map_t map;
    int slot;
    extent_t value;
    slot = find_slot(segment);
    if (slot < 0) begin
      host_queue.push_back({segment, 14'd0});
      gc_queue.push_back({segment, 14'h3FFF});
      return;
    end
    map = slot_map[segment[1:0]][slot];
    for (int i = 0; i < int'(map.count); i++) begin
      value = extent_at(map, i);
      host_queue.push_back({segment, value.start});
      gc_queue.push_back({segment, OFFSET_W'(extent_last(value))});
      if (extent_last(value) < OFFSET_LAST) begin
        host_queue.push_back({segment, OFFSET_W'(extent_last(value) + 1)});
      end
    end
  endtask

  task automatic run_update(update_record_c record);
    update_queue.push_back(record);
    wait_idle();
  endtask

  // TESTS
  // SEGMENT CHOICE
  function automatic logic [SEGMENT_W-1:0] new_segment(int bank);
    logic [SEGMENT_W-1:0] segment;
    for (int attempt = 0; attempt < 100; attempt++) begin
      segment = SEGMENT_W'($urandom);
      segment[1:0] = 2'(bank);
      if (find_slot(segment) < 0 && !(incoming_valid && incoming_segment == segment)) begin
        break;
      end
    end
    return segment;
  endfunction

  function automatic segment_map_t cached_map(logic [SEGMENT_W-1:0] segment);
    int slot;
    slot = find_slot(segment);
    if (slot < 0) begin
      return '0;
    end
    return slot_map[segment[1:0]][slot];
  endfunction

  task automatic fill_now(logic [SEGMENT_W-1:0] segment, int slot, segment_map_t map, bit dirty);
    fill_queue.push_back(make_fill(segment, slot, map, dirty));
    wait_idle();
  endtask

  // An update that rewrites extent `index` in place with an unrelated PPA, so the count stays the same.
  function automatic update_record_c rewrite_extent(logic [SEGMENT_W-1:0] segment, int index);
    extent_t value;
    value = extent_at(cached_map(segment), index);
    return make_update(OP_WRITE, {segment, value.start}, int'(value.length_m1), random_ppa() | 34'h2_0000_0000, '0);
  endfunction

  // An update that splits extent `index` in two around one new LBA, adding two extents.
  function automatic update_record_c split_extent(logic [SEGMENT_W-1:0] segment, int index);
    extent_t value;
    value = extent_at(cached_map(segment), index);
    return make_update(OP_WRITE, {segment, value.start + OFFSET_W'(value.length_m1 / 2)}, 0,
                       random_ppa() | 34'h2_0000_0000, '0);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int window;
    longint lookups_before;
    longint window_start;
    window = 2400;

    fill_all(8, 60, 30);
    wait_idle();

    latency_exact = 1'b1;
    lookup_mode = 1;
    wait_cycles(40);

    window_start = cycle;
    lookups_before = stat_lookups[0] + stat_lookups[1];
    window_updates = 0;
    latency_window = 1'b1;
    update_next_tick = cycle + 1;
    update_mode = 1;
    wait_cycles(window);
    latency_window = 1'b0;
    update_mode = 0;

    $display("FIGURE workload_cycles %0d", window);
    $display("FIGURE workload_lookups %0d", stat_lookups[0] + stat_lookups[1] - lookups_before);
    $display("FIGURE workload_updates %0d", window_updates);
    $display("FIGURE groups_per_segment %0d", GROUPS);
    $display("FIGURE lookup_latency_max %0d", latency_max);

    lookup_mode = 0;
    wait_idle();
  endtask

  // UPDATE INTERVAL
  // A random update of at most 16 LBAs, which keeps the segment's extent count high
  function automatic update_record_c short_update(int bank, int slot);
    update_record_c record;
    record = random_update(bank, slot, 1'b0);
    if (record.request.length_m1 > 15) begin
      record.request.length_m1 = OFFSET_W'($urandom_range(15));
    end
    return record;
  endfunction

  task automatic queue_measured(update_record_c record, bit measured);
    record.measure = measured;
    update_queue.push_back(record);
  endtask

  task automatic test_update_interval();
    logic [SEGMENT_W-1:0] edit_segment;
    logic [SEGMENT_W-1:0] busy_segment;
    logic [SEGMENT_W-1:0] move_segments[$];
    logic [SEGMENT_W-1:0] stale_segment;
    logic [SEGMENT_W-1:0] chain_segment;
    logic [SEGMENT_W-1:0] random_segments[$];
    segment_map_t map;
    extent_t value;
    extent_t next;
    int order[$];
    int edit_first[8] = '{0, 0, 0, 0, 24, 28, 20, 26};
    int edit_second[8] = '{5, 22, 23, 37, 5, 9, 2, 13};
    int edit_third[3] = '{25, 13, 29};

    edit_segment = make_segment(0, 'h11);
    busy_segment = make_segment(2, 'h33);
    fill_queue.push_back(make_fill(edit_segment, 0, pattern_map(64, 256, 200, 34'h0_0010_0000, 1'b0), 1'b0));
    fill_queue.push_back(make_fill(busy_segment, 0, pattern_map(64, 256, 128, 34'h0_0030_0000, 1'b0), 1'b0));
    for (int i = 0; i < 8; i++) begin
      move_segments.push_back(make_segment(i % BANKS, 'h200 + i));
      fill_queue.push_back(make_fill(move_segments[i], 1 + i / BANKS,
                                     pattern_map(64, 256, 256, 34'h0_0100_0000 + 34'(i) * 34'h1_0000, 1'b1), 1'b0));
    end
    stale_segment = make_segment(3, 'h2FF);
    map = pattern_map(64, 256, 256, 34'h0_0200_0000, 1'b1);
    value = extent_at(map, 63);
    value.base = value.base + 1;
    map.image[63*EXTENT_W +: EXTENT_W] = value;
    fill_queue.push_back(make_fill(stale_segment, 4, map, 1'b0));
    wait_idle();

    // Edit in group 0 of a 64-extent segment
    for (int i = 0; i < EXTENTS_PER_GROUP; i++) begin
      queue_measured(rewrite_extent(edit_segment, i), i > 0);
    end
    wait_idle();
    map = cached_map(edit_segment);
    value = extent_at(map, 0);
    for (int i = 0; i < 3; i++) begin
      queue_measured(make_update(OP_TRIM, {edit_segment, value.start}, int'(value.length_m1), '0, '0), i > 0);
      queue_measured(make_update(OP_WRITE, {edit_segment, value.start}, int'(value.length_m1),
                                 34'h2_0000_0000 + 34'(i) * 34'h1000, '0), 1'b1);
    end
    wait_idle();
    sweep_segment(edit_segment);
    wait_idle();

    // GC_MOVE over every group
    foreach (move_segments[i]) begin
      queue_measured(make_update(OP_GC_MOVE, {move_segments[i], 14'd0}, OFFSET_LAST, 34'h1_0000_0000 + 34'(i) << 16,
                                 34'h0_0100_0000 + 34'(i) * 34'h1_0000), i > 0);
    end
    queue_measured(make_update(OP_GC_MOVE, {stale_segment, 14'd0}, OFFSET_LAST, 34'h1_8000_0000, 34'h0_0200_0000),
                   1'b1);
    wait_idle();
    foreach (move_segments[i]) begin
      sweep_segment(move_segments[i]);
    end
    sweep_segment(stale_segment);
    wait_idle();

    // Back-to-back updates to one segment, spread over its groups
    order = '{0, 63, 8, 56, 1, 62, 31, 32, 15, 16, 47, 48};
    foreach (order[i]) begin
      queue_measured(rewrite_extent(busy_segment, order[i]), i > 0);
    end
    wait_idle();

    // Chained pairs: the first moves the fences or edits a middle group, the second edits another group. After the
    // trim of two extents the second edit lands at position 3, just past the fence the old map had there.
    chain_segment = make_segment(1, 'h44);
    fill_now(chain_segment, 2, pattern_map(48, 256, 200, 34'h0_0050_0000, 1'b0), 1'b0);
    foreach (edit_first[i]) begin
      queue_measured(split_extent(chain_segment, edit_first[i]), 1'b0);
      queue_measured(rewrite_extent(chain_segment, edit_second[i]), 1'b0);
      wait_idle();
      map = cached_map(chain_segment);
      value = extent_at(map, edit_first[i]);
      next = extent_at(map, edit_first[i] + 1);
      queue_measured(make_update(OP_TRIM, {chain_segment, value.start}, extent_last(next) - int'(value.start), '0, '0),
                     1'b0);
      queue_measured(rewrite_extent(chain_segment, 4 * (edit_second[i] / 4) + 5), 1'b0);
      wait_idle();
      sweep_segment(chain_segment);
      wait_idle();
    end

    // Chains of three: a trim in group 0 moves the fences, an edit in a high group follows, and the third edit
    // lands at position 3 of a middle group, where only the fences after the trim place it correctly
    foreach (edit_third[i]) begin
      map = cached_map(chain_segment);
      value = extent_at(map, 0);
      next = extent_at(map, 1);
      queue_measured(make_update(OP_TRIM, {chain_segment, value.start}, extent_last(next) - int'(value.start), '0, '0),
                     1'b0);
      queue_measured(rewrite_extent(chain_segment, int'(map.count) - 2), 1'b0);
      queue_measured(rewrite_extent(chain_segment, edit_third[i]), 1'b0);
      wait_idle();
      sweep_segment(chain_segment);
      wait_idle();
    end

    // Random updates offered back to back, to one segment of 40 to 64 extents and then over three segments of one
    // bank
    for (int i = 0; i < 3; i++) begin
      random_segments.push_back(make_segment(3, 'h60 + i));
      fill_now(random_segments[i], 5 + i, random_map(40 + $urandom_range(24), 10), 1'b0);
    end
    for (int i = 0; i < 60; i++) begin
      queue_measured(short_update(3, 5), i > 0);
    end
    wait_idle(8000);
    for (int i = 0; i < 90; i++) begin
      queue_measured(short_update(3, 5 + $urandom_range(2)), i > 0);
    end
    wait_idle(8000);
    foreach (random_segments[i]) begin
      sweep_segment(random_segments[i]);
    end
    wait_idle();

    // Alternating between two segments on different banks
    for (int i = 0; i < 8; i++) begin
      queue_measured(rewrite_extent(i % 2 ? busy_segment : edit_segment, i), i > 0);
    end
    wait_idle();
    sweep_segment(busy_segment);
    sweep_segment(edit_segment);
    wait_idle();

    clean_all_dirty();
    $display("FIGURE update_interval_max %0d", update_interval_max);
    $display("FIGURE groups_per_segment %0d", GROUPS);
  endtask

  // RANDOM TRAFFIC
  task automatic random_fill();
    int bank;
    bank = $urandom_range(BANKS - 1);
    fill_queue.push_back(make_fill(new_segment(bank), $urandom_range(SLOTS - 1),
                                   random_map($urandom_range(0, 62), 30), $urandom_range(1)));
  endtask

  task automatic test_random();
    logic [15:0] done;
    int bank;

    fill_all(0, 58, 40);

    backpressure_percent = 25;
    flush_backpressure_percent = 30;
    lookup_gap_percent = 20;
    fill_gap_percent = 20;
    lookup_mode = 2;
    update_mode = 2;
    update_percent = 12;
    for (int i = 0; i < 40; i++) begin
      wait_cycles(250);
      if (fill_queue.size() == 0) begin
        random_fill();
      end
    end

    // Slot commands on one bank while lookups and updates run on the others
    while (fill_queue.size() > 0 || !fill_current_idle()) begin
      @(posedge clk);
    end
    for (int i = 0; i < 24; i++) begin
      bank = i % BANKS;
      update_avoid_bank = bank;
      while (bank_update_busy(bank)) begin
        @(posedge clk);
      end
      ring_command(i % 3 == 2 ? 2 : 1, bank, $urandom_range(SLOTS - 1), done);
    end
    update_avoid_bank = -1;
    lookup_mode = 0;
    update_mode = 0;
    wait_idle();

    backpressure_percent = 0;
    flush_backpressure_percent = 0;
    lookup_gap_percent = 0;
    for (int b = 0; b < BANKS; b++) begin
      sweep_segment(slot_segment(b, $urandom_range(SLOTS - 1)));
    end
    clean_all_dirty();
  endtask

  // FILLS, STATUS CODES AND COUNT EDGES
  // An update is accepted, then a fill of its slot is offered some cycles after. A long update splits extent 0
  // of a 62-extent segment, so it rewrites every group and holds the pin while the fill queries the slot.
  task automatic fill_race(int bank, int slot, bit victim_dirty, int delay, bit long_update = 1'b0);
    logic [SEGMENT_W-1:0] victim;
    logic [SEGMENT_W-1:0] incoming;
    segment_map_t prior;
    update_record_c record;
    fill_job_c job;
    extent_t value;
    bit flushed;
    int matched;

    victim = new_segment(bank);
    if (long_update) begin
      fill_now(victim, slot, pattern_map(62, 256, 200, 34'h0_0D00_0000, 1'b0), victim_dirty);
    end else begin
      fill_now(victim, slot, random_map(20, 0), victim_dirty);
    end
    prior = cached_map(victim);
    value = extent_at(prior, 3);
    if (long_update) begin
      record = split_extent(victim, 0);
    end else begin
      record = make_update(OP_WRITE, {victim, value.start}, 0, 34'h3_0000_0000, '0);
    end
    record.allow_miss = 1'b1;
    update_queue.push_back(record);
    while (record.accepted == 0) begin
      @(posedge clk);
    end
    wait_cycles(delay);

    incoming = new_segment(bank);
    job = make_fill(incoming, slot, random_map(12, 0), 1'b0);
    job.force_start = 1'b1;
    job.victim_alternative_valid = 1'b1;
    job.victim_alternative = prior;
    job.victim_alternative_optional = !victim_dirty;
    fill_queue.push_back(job);
    host_queue.push_back({victim, value.start});
    gc_queue.push_back({victim, value.start});
    wait_idle();

    flushed = 0;
    matched = -1;
    if (job.victim_flush != null) begin
      flushed = job.victim_flush.done;
      matched = job.victim_flush.matched;
    end
    if (record.actual == ST_OK) begin
      if (!flushed || matched != 0) begin
        fail($sformatf("fill race (delay %0d): update OK but the victim flush does not hold it", delay));
      end
    end else if (victim_dirty) begin
      if (!flushed || matched != 1) begin
        fail($sformatf("fill race (delay %0d): update MISS but the victim flush is not the old segment", delay));
      end
    end else if (flushed) begin
      fail($sformatf("fill race (delay %0d): update MISS on a clean victim, yet it was flushed", delay));
    end
    $display("fill race, %s victim in bank %0d slot %0d, fill %0d cycles after the %0s update: update %s",
             victim_dirty ? "dirty" : "clean", bank, slot, delay, long_update ? "long" : "short",
             record.actual == ST_OK ? "applied before the eviction" : "answered MISS");
    sweep_segment(victim);
    sweep_segment(incoming);
    wait_idle();
  endtask

  // Two updates of one segment, the second chained on the first, then a fill of their slot offered right after
  // the first response. The second update inherits the pin, so the fill must wait for its commit.
  task automatic fill_after_chain(int bank, int slot, bit victim_dirty);
    logic [SEGMENT_W-1:0] victim;
    logic [SEGMENT_W-1:0] incoming;
    update_record_c first;
    update_record_c second;
    fill_job_c job;

    victim = new_segment(bank);
    fill_now(victim, slot, pattern_map(56, 256, 200, 34'h0_0E00_0000, 1'b0), victim_dirty);
    first = rewrite_extent(victim, 53);
    second = split_extent(victim, 0);
    update_queue.push_back(first);
    update_queue.push_back(second);
    while (first.answered < 0) begin
      @(posedge clk);
    end

    incoming = new_segment(bank);
    job = make_fill(incoming, slot, random_map(12, 0), 1'b0);
    job.force_start = 1'b1;
    fill_queue.push_back(job);
    wait_idle();
    if (job.victim_flush == null || !job.victim_flush.done || job.victim_flush.matched != 0) begin
      fail($sformatf("fill after a chain in bank %0d slot %0d: the victim flush does not hold both updates", bank,
                     slot));
    end
    $display("fill after a chain, bank %0d slot %0d: second update answered %0d cycles after the first", bank, slot,
             second.answered - first.answered);

    // The last commit of the chain unpins, so a second fill of the slot proceeds
    fill_now(new_segment(bank), slot, random_map(8, 0), 1'b0);
    sweep_segment(victim);
    sweep_segment(incoming);
    sweep_segment(slot_segment(bank, slot));
    wait_idle();
  endtask

  // Extents of 200 LBAs every 256, each mapped to base plus its LBA, so one GC_MOVE can match them all
  function automatic segment_map_t linear_map(int count, logic [PPA_W-1:0] base);
    segment_map_t map;
    map = '0;
    map.count = COUNT_W'(count);
    for (int i = 0; i < count; i++) begin
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(i * 256, i * 256 + 199, base + PPA_W'(i * 256), 1'b1);
    end
    return map;
  endfunction

  // Update, invalidate, refill, update
  task automatic refill_after_update(int bank, int slot, int variant);
    logic [SEGMENT_W-1:0] segment;
    logic [LBA_W-1:0] first_lba;
    segment_map_t refill_map;
    update_record_c first;
    update_record_c second;
    fill_job_c job;
    logic [15:0] done;
    int second_index;

    segment = new_segment(bank);
    fill_now(segment, slot, pattern_map(40, 256, 200, 34'h0_0F00_0000, 1'b0), 1'b0);
    first = split_extent(segment, 10 + variant);
    first_lba = first.request.lba;
    run_update(first);
    if (first.status != ST_OK || first.actual != ST_OK) begin
      fail($sformatf("refill after update: first update answered %0d", first.actual));
    end
    ring_command(2, bank, slot, done);

    // Same group or later
    refill_map = pattern_map(24, 512, 300, 34'h1_1000_0000 + (PPA_W'(variant) << 20), 1'b0);
    second_index = variant[0] ? 17 : 6;
    second = make_update(variant[1] ? OP_TRIM : OP_WRITE, {segment, OFFSET_W'(second_index * 512 + 7)}, 2,
                         variant[1] ? '0 : 34'h2_6600_0000 + (PPA_W'(variant) << 12), '0);
    job = make_fill(segment, slot, refill_map, 1'b0);
    chained_fill = job;
    chained_update = second;
    fill_queue.push_back(job);
    wait_idle();
    if (second.status != ST_OK) begin
      fail($sformatf("refill after update: second update expected %0d", second.status));
    end
    $display("refill after update, bank %0d slot %0d: last beat cycle %0d, second update offered cycle %0d, accepted cycle %0d",
             bank, slot, job.last_cycle, second.offered, second.accepted);
    // The case needs the update offered in the first cycle after the last beat; a later offer no longer tests it.
    if (second.offered != job.last_cycle + 1) begin
      fail($sformatf("refill after update: second update offered in cycle %0d, not in the cycle after the last beat (%0d)",
                     second.offered, job.last_cycle));
    end

    host_queue.push_back(first_lba);
    gc_queue.push_back(first_lba);
    host_queue.push_back(second.request.lba);
    gc_queue.push_back({segment, OFFSET_W'(second_index * 512 + 10)});
    sweep_segment(segment);
    wait_idle();
    ring_command(1, bank, slot, done);
    wait_idle();
  endtask

  // Lookup ahead of a fill
  task automatic lookup_before_fill(int port, int ahead, int bank, int slot);
    logic [SEGMENT_W-1:0] victim;
    logic [SEGMENT_W-1:0] incoming;
    logic [LBA_W-1:0] lba;
    lookup_expect_c entry;
    fill_job_c job;
    extent_t value;

    entry = null;
    victim = new_segment(bank);
    fill_now(victim, slot, pattern_map(64, 256, 200, 34'h0_0C00_0000, 1'b0), 1'b0);
    wait_cycles(20);                                          // fill engine idle
    value = extent_at(cached_map(victim), 5 + 8 * ahead + 4 * port);
    lba = {victim, value.start + 14'd17};
    incoming = new_segment(bank);
    job = make_fill(incoming, slot, pattern_map(64, 256, 200, 34'h1_0C00_0000, 1'b0), 1'b0);

    @(negedge clk);
    if (port == 0) begin
      host_queue.push_back(lba);
    end else begin
      gc_queue.push_back(lba);
    end
    for (int step = 0; step < 200; step++) begin
      if (step == ahead) begin
        fill_queue.push_back(job);
      end
      if (entry == null && lookups_pending[port].size() > 0) begin
        entry = lookups_pending[port][0];
      end
      if (entry != null && job.header_cycle >= 0) begin
        break;
      end
      @(negedge clk);
    end
    wait_idle();
    if (entry == null) begin
      fail($sformatf("lookup %h before a fill was not accepted", lba));
    end else begin
      $display("lookup %0d cycles before a fill, %s port: accepted cycle %0d, header taken cycle %0d", ahead,
               port == 0 ? "host" : "GC", entry.accepted, job.header_cycle);
    end
    sweep_segment(victim);
    sweep_segment(incoming);
    wait_idle();
  endtask

  // Three quick answers fill the top's response register and the partition's two-entry queue while the response
  // port is held. The fourth update's commit then finds no room, and the fifth waits for its hand-over until the
  // fourth retires. The fifth is OK on another bank, STALE, or RANGE.
  task automatic held_responses(int variant);
    logic [SEGMENT_W-1:0] segment;
    logic [SEGMENT_W-1:0] other;
    update_record_c records[$];
    extent_t value;

    segment = new_segment(variant);
    other = new_segment((variant + 1) % BANKS);
    fill_now(segment, 15, pattern_map(20, 512, 300, 34'h0_1200_0000, 1'b0), 1'b0);
    fill_now(other, 15, pattern_map(12, 512, 300, 34'h0_1300_0000, 1'b0), 1'b0);
    value = extent_at(cached_map(segment), 2);
    update_response_hold = 1'b1;
    records.push_back(make_update(OP_WRITE, {new_segment(1), 14'd0}, 0, 34'h100, '0));
    records.push_back(make_update(OP_TRIM, {new_segment(2), 14'd5}, 3, '0, '0));
    records.push_back(make_update(4'd7, {segment, 14'd0}, 0, 34'h100, '0));
    records.push_back(split_extent(segment, 4));
    case (variant)
      0: records.push_back(split_extent(other, 3));
      1: records.push_back(make_update(OP_GC_MOVE, {segment, value.start}, 3, 34'h1_0000_0000, value.base + 1));
      default: records.push_back(make_update(OP_WRITE, {other, 14'd16000}, 500, 34'h100, '0));
    endcase
    foreach (records[i]) begin
      update_queue.push_back(records[i]);
    end
    while (records[4].accepted == 0) begin
      @(posedge clk);
    end
    wait_cycles(200);
    if (records[0].answered >= 0) begin
      fail("update answered while the response port was held");
    end
    update_response_hold = 1'b0;
    wait_idle();
    sweep_segment(segment);
    sweep_segment(other);
    wait_idle();
  endtask

  task automatic test_fill_edges();
    logic [SEGMENT_W-1:0] segment;
    logic [SEGMENT_W-1:0] other;
    segment_map_t map;
    extent_t value;
    extent_t next;
    update_record_c record;

    // Victims: clean, dirty from the header, dirty from an update, and dirty or not after a STALE
    segment = new_segment(1);
    fill_now(segment, 3, random_map(30, 10), 1'b0);
    fill_now(new_segment(1), 3, random_map(20, 10), 1'b1);
    sweep_segment(segment);
    fill_now(new_segment(1), 3, random_map(40, 10), 1'b0);
    segment = slot_segment(1, 3);
    run_update(split_extent(segment, 5));
    fill_now(new_segment(1), 3, random_map(10, 10), 1'b0);
    segment = slot_segment(1, 3);
    value = extent_at(cached_map(segment), 2);
    run_update(make_update(OP_GC_MOVE, {segment, value.start}, 0, 34'h1234, value.base + 1));
    fill_now(new_segment(1), 3, random_map(64, 10), 1'b1);
    sweep_segment(segment);
    sweep_segment(slot_segment(1, 3));
    wait_idle();

    // Fill of a slot between an update's metadata query and its lock
    for (int delay = 0; delay < 4; delay++) begin
      fill_race(2, 5, 1'b0, delay);
      fill_race(2, 6, 1'b1, delay);
    end

    // Fill of a slot pinned by a long update, on every slot
    for (int s = 0; s < SLOTS; s++) begin
      fill_race(s % BANKS, s, s[0], s % 8, 1'b1);
    end

    // Fill right after the first response of a chain, on every slot
    for (int s = 0; s < SLOTS; s++) begin
      fill_after_chain((s + 1) % BANKS, s, s[1]);
    end

    // GC_MOVE stale over part of its range
    segment = new_segment(3);
    fill_now(segment, 7, random_map(16, 0), 1'b0);
    map = cached_map(segment);
    value = extent_at(map, 4);
    next = extent_at(map, 5);
    run_update(make_update(OP_GC_MOVE, {segment, value.start}, int'(next.start) - int'(value.start),
                           34'h2_2222_0000, value.base));
    sweep_segment(segment);
    segment = new_segment(3);
    fill_now(segment, 8, pattern_map(2, 100, 100, 34'h5000, 1'b1), 1'b0);
    run_update(make_update(OP_GC_MOVE, {segment, 14'd50}, 199, 34'h2_3333_0000, 34'h5000 + 50));
    run_update(make_update(OP_GC_MOVE, {segment, 14'd50}, 99, 34'h2_3333_0000, 34'h5000 + 50));
    sweep_segment(segment);
    wait_idle();

    // GC_MOVE over two extents whose PPAs follow the LBA across a hole, at every extent position
    segment = new_segment(0);
    fill_now(segment, 4, linear_map(24, 34'h0_0600_0000), 1'b0);
    for (int i = 1; i < 10; i++) begin
      run_update(make_update(OP_GC_MOVE, {segment, OFFSET_W'((i - 1) * 256)}, 256 + 199, 34'h2_4444_0000,
                             34'h0_0600_0000 + PPA_W'((i - 1) * 256)));
    end
    run_update(make_update(OP_GC_MOVE, {segment, 14'd0}, 20 * 256 + 199, 34'h2_4444_0000, 34'h0_0600_0000));

    // GC_MOVE whose old PPA is wrong only above the offset bits
    for (int bit_index = OFFSET_W; bit_index < PPA_W; bit_index += 3) begin
      value = extent_at(cached_map(segment), 5 + bit_index % 4);
      run_update(make_update(OP_GC_MOVE, {segment, value.start + 14'd7}, 50, 34'h2_5555_0000,
                             (value.base + 34'd7) ^ (PPA_W'(1) << bit_index)));
    end
    value = extent_at(cached_map(segment), 11);
    run_update(make_update(OP_GC_MOVE, {segment, value.start + 14'd7}, 50, 34'h2_5555_0000, value.base + 34'd7));
    sweep_segment(segment);
    wait_idle();

    // FULL at 63 and 64 extents
    segment = new_segment(0);
    fill_now(segment, 9, pattern_map(63, 256, 100, 34'h0_7000_0000, 1'b0), 1'b1);
    run_update(split_extent(segment, 0));
    run_update(make_update(OP_TRIM, {segment, 14'd20}, 10, '0, '0));
    run_update(make_update(OP_WRITE, {segment, 14'd150}, 9, 34'h1_0000_0000, '0));
    sweep_segment(segment);
    run_update(make_update(OP_WRITE, {segment, 14'd400}, 9, 34'h1_0000_1000, '0));
    run_update(split_extent(segment, 40));
    run_update(make_update(OP_TRIM, {segment, 14'd600}, 0, '0, '0));
    value = extent_at(cached_map(segment), 5);
    run_update(make_update(OP_WRITE, {segment, OFFSET_W'(extent_last(value) + 1)}, 9,
                           value.base + PPA_W'(value.length_m1) + 1, '0));
    value = extent_at(cached_map(segment), 0);
    run_update(make_update(OP_GC_MOVE, {segment, value.start}, int'(value.length_m1), 34'h1_4000_0000, value.base));
    sweep_segment(segment);
    wait_idle();

    // MISS and RANGE
    run_update(make_update(OP_WRITE, {new_segment(2), 14'd0}, 0, 34'h100, '0));
    run_update(make_update(OP_GC_MOVE, {new_segment(2), 14'd0}, 0, 34'h100, 34'h77));
    run_update(make_update(OP_WRITE, {segment, 14'd16000}, 383, 34'h100, '0));
    run_update(make_update(OP_WRITE, {segment, 14'd16000}, 384, 34'h100, '0));
    run_update(make_update(OP_TRIM, {new_segment(2), 14'd16383}, 1, '0, '0));
    run_update(make_update(4'd0, {segment, 14'd0}, 0, 34'h100, '0));
    run_update(make_update(4'd4, {segment, 14'd0}, 0, 34'h100, '0));
    run_update(make_update(4'd15, {new_segment(1), 14'd0}, 0, 34'h100, '0));
    sweep_segment(segment);
    wait_idle();

    // Responses held back, so that a commit and then a hand-over wait for room in the answer queue
    for (int variant = 0; variant < 3; variant++) begin
      held_responses(variant);
    end

    // Chained updates on a segment that the first one empties
    segment = new_segment(3);
    fill_now(segment, 14, random_map(6, 0), 1'b1);
    update_queue.push_back(make_update(OP_TRIM, {segment, 14'd0}, OFFSET_LAST, '0, '0));
    update_queue.push_back(make_update(OP_WRITE, {segment, 14'd300}, 99, 34'h1_2345_0000, '0));
    update_queue.push_back(make_update(OP_TRIM, {segment, 14'd200}, 300, '0, '0));
    update_queue.push_back(make_update(OP_TRIM, {segment, 14'd9}, 0, '0, '0));
    update_queue.push_back(make_update(OP_GC_MOVE, {segment, 14'd9}, 0, 34'h1, 34'h2));
    update_queue.push_back(make_update(OP_WRITE, {segment, 14'd16383}, 0, 34'h1_2345_1000, '0));
    wait_idle();
    sweep_segment(segment);
    wait_idle();

    // Count from 56 to 58, across a group boundary
    segment = new_segment(1);
    fill_now(segment, 10, pattern_map(56, 256, 100, 34'h0_0900_0000, 1'b0), 1'b0);
    run_update(split_extent(segment, 3));
    sweep_segment(segment);
    run_update(split_extent(segment, 57));
    sweep_segment(segment);
    wait_idle();

    // Upper groups: a 40-extent segment grows to 64 through edits in its last groups
    segment = new_segment(2);
    fill_now(segment, 11, pattern_map(40, 256, 200, 34'h0_0A00_0000, 1'b0), 1'b0);
    for (int i = 0; i < 8; i++) begin
      run_update(split_extent(segment, 32 + 3 * i));
      sweep_segment(segment);
      wait_idle();
    end
    for (int i = 0; i < 5; i++) begin
      run_update(split_extent(segment, int'(cached_map(segment).count) - 1));
      sweep_segment(segment);
      wait_idle();
    end
    for (int i = 32; i < 64; i += 3) begin
      run_update(rewrite_extent(segment, i));
    end
    sweep_segment(segment);
    wait_idle();

    // Update after invalidate and refill
    for (int variant = 0; variant < 4; variant++) begin
      refill_after_update(variant, 12 + variant, variant);
    end

    // Lookup ahead of a fill
    for (int port = 0; port < 2; port++) begin
      for (int ahead = 0; ahead < 4; ahead++) begin
        lookup_before_fill(port, ahead, (ahead + port) % BANKS, 13);
      end
    end
    clean_all_dirty();
  endtask

  // CONFLICTS
  task automatic test_conflicts();
    logic [SEGMENT_W-1:0] target;
    logic [SEGMENT_W-1:0] dirty_victim;
    update_record_c record;
    fill_job_c job;
    extent_t value;
    int window;
    longint lookups_before;
    longint fill_start;

    fill_all(30, 64, 0);
    target = new_segment(1);
    fill_now(target, 2, pattern_map(64, 256, 200, 34'h0_0B00_0000, 1'b0), 1'b0);

    // Lookup stream on one macro pair during updates, and a lookup right after each response
    stream_segment = slot_segment(1, 0);
    stream_pair = 0;
    stream_active = 1'b1;
    lookup_mode = 4;
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      record = rewrite_extent(target, i * (GROUPS / 4) * EXTENTS_PER_GROUP);
      record.followup_valid = 1'b1;
      record.followup_lba = record.request.lba;
      update_queue.push_back(record);
      while (record.answered < 0) begin
        @(posedge clk);
      end
      if (record.answered - record.accepted > 400) begin
        fail($sformatf("update under a lookup stream took %0d cycles", record.answered - record.accepted));
      end
      wait_cycles(12);
    end
    value = extent_at(cached_map(target), 1);
    record = make_update(OP_TRIM, {target, value.start}, int'(value.length_m1), '0, '0);
    record.followup_valid = 1'b1;
    record.followup_lba = record.request.lba;
    update_queue.push_back(record);
    while (record.answered < 0) begin
      @(posedge clk);
    end

    // Fill under the same stream, within a bound
    job = make_fill(new_segment(1), 5, random_map(40, 0), 1'b0);
    fill_queue.push_back(job);
    fill_start = cycle;
    while (!job.done && cycle - fill_start < 1000) begin
      @(posedge clk);
    end
    if (!job.done || job.last_cycle - job.header_cycle > 150) begin
      fail($sformatf("fill under a lookup stream: header to last beat %0d cycles", job.last_cycle - job.header_cycle));
    end
    $display("fill under a lookup stream: header to last beat in %0d cycles", job.last_cycle - job.header_cycle);

    // Engine reads and a flush read in the same cycles
    dirty_victim = new_segment(2);
    job = make_fill(dirty_victim, 6, random_map(60, 0), 1'b1);
    fill_queue.push_back(job);
    while (!job.done) begin
      @(posedge clk);
    end
    record = rewrite_extent(target, 1);
    job = make_fill(new_segment(2), 6, random_map(30, 0), 1'b0);
    update_queue.push_back(record);
    fill_queue.push_back(job);
    wait_cycles(300);
    stream_active = 1'b0;
    lookup_mode = 0;
    wait_idle();
    sweep_segment(target);
    sweep_segment(job.segment);
    wait_idle();

    // Both ports on independently drawn banks
    window = 1000;
    lookup_mode = 3;
    wait_cycles(20);
    lookups_before = stat_lookups[0] + stat_lookups[1];
    wait_cycles(window);
    $display("FIGURE lookups_per_cycle_random %0.2f", real'(stat_lookups[0] + stat_lookups[1] - lookups_before) / window);
    lookup_mode = 0;
    wait_idle();
  endtask

  // WRITE-BACK MET BY AN UPDATE
  // The write-back of a dirty slot, by a ring clean or by a fill's eviction, is held after the data beats of groups
  // 0 to 3, and a WRITE that inserts an extent in group 0 of that segment is offered while it is held. The update
  // waits for the clean and applies after it, so the slot stays dirty, or meets an eviction and answers MISS.
  task automatic flush_pin_case(bit eviction, int bank, int slot);
    logic [SEGMENT_W-1:0] segment;
    segment_map_t prior;
    segment_map_t result;
    update_record_c record;
    flush_expect_c expected;
    fill_job_c job;
    fill_job_c later;
    logic [31:0] prior_status;
    logic [31:0] status;
    logic [15:0] done;
    longint deadline;
    longint released;
    int hold_beats;
    string name;

    name = eviction ? "eviction" : "ring clean";
    hold_beats = 4 / GROUPS_PER_BEAT;
    segment = new_segment(bank);
    fill_now(segment, slot, pattern_map(40, 256, 200, 34'h0_1400_0000, 1'b0), 1'b1);
    prior = cached_map(segment);
    record = make_update(OP_WRITE, {segment, 14'd460}, 9, 34'h2_7000_0000, '0);
    record.status = apply_update(prior, record.request, 1'b1, superblock_rule, result);
    if (record.status != ST_OK || result.count != 41 || extent_at(result, 2).start != 14'd460 || group_of(2) != 0) begin
      fail("flush_pin: the WRITE does not insert one extent in group 0");
    end
    flush_stall_since = -1;
    flush_hold_beats = hold_beats;
    job = null;

    fork
      begin
        if (eviction) begin
          job = make_fill(new_segment(bank), slot, pattern_map(30, 512, 100, 34'h1_5000_0000, 1'b0), 1'b1);
          fill_queue.push_back(job);
        end else begin
          expected = new();
          expected.segment = segment;
          expected.slot = slot;
          expected.maps.push_back(prior);
          expected.maps.push_back(result);
          flushes_expected.push_back(expected);
          command_pending_valid = 1'b1;
          ring_read(8'h28, prior_status);
          ring_write(8'h28, command_word(1, bank, slot));
          command_wait(1, bank, slot, prior_status, status);
        end
      end
      begin
        deadline = cycle + 4000;
        while (flush_stall_since < 0 && cycle < deadline) begin
          @(posedge clk);
        end
        if (flush_stall_since < 0) begin
          fail($sformatf("flush_pin %s: the write-back never stalled after %0d data beats", name, hold_beats));
        end else begin
          wait_cycles(4);
          update_queue.push_back(record);
          while (record.accepted == 0 && cycle < deadline) begin
            @(posedge clk);
          end
          wait_cycles(150);
        end
        released = cycle;
        flush_hold_beats = -1;
      end
    join
    wait_idle();

    // The corner: the WRITE was taken while the write-back of its own segment stood after group 3
    if (record.accepted == 0 || record.flush_beats_seen != hold_beats || !record.flush_held_seen
        || record.flush_segment_seen != segment) begin
      fail($sformatf("flush_pin %s: corner not reached, WRITE accepted cycle %0d with %0d flush beats sent (held %0d)",
                     name, record.accepted, record.flush_beats_seen, record.flush_held_seen));
    end
    if (eviction) begin
      expected = job.victim_flush;
    end
    if (expected == null || !expected.done || expected.matched < 0) begin
      fail($sformatf("flush_pin %s: no consistent write-back of segment %h", name, segment));
    end
    $display("flush_pin %s: bank %0d slot %0d write-back held after groups 0-%0d from cycle %0d to %0d, WRITE accepted cycle %0d, answered %0d in cycle %0d, write-back image %s",
             name, bank, slot, hold_beats * GROUPS_PER_BEAT - 1, flush_stall_since, released, record.accepted,
             record.actual, record.answered,
             expected == null || expected.matched < 0 ? "none" : expected.matched == 0 ? "old" : "new");
    if (record.answered >= 0 && record.answered < released) begin
      fail($sformatf("flush_pin %s: the WRITE was answered in cycle %0d while the write-back of its slot was held",
                     name, record.answered));
    end

    if (eviction) begin
      // The incoming segment must be untouched by the WRITE
      sweep_segment(segment);
      sweep_segment(job.segment);
      wait_idle();
      ring_command(1, bank, slot, done);
      wait_idle();
      return;
    end

    // A WRITE applied after the clean leaves the slot dirty, so the next eviction writes the new version back
    command_pending_valid = 1'b0;
    if (expected != null && expected.matched == 1) begin
      slot_dirty[bank][slot] = 0;
    end
    sweep_segment(segment);
    wait_idle();
    later = make_fill(new_segment(bank), slot, random_map(10, 0), 1'b0);
    fill_queue.push_back(later);
    wait_idle();
    if (record.actual == ST_OK && (expected == null || expected.matched == 0)) begin
      if (later.victim_flush == null || !later.victim_flush.done || later.victim_flush.matched != 0) begin
        fail($sformatf("flush_pin %s: the eviction after the clean did not write back the WRITE (update lost)", name));
      end else begin
        $display("flush_pin %s: the eviction after the clean wrote back the new version (%0d extents)", name,
                 result.count);
      end
    end
  endtask

  task automatic test_flush_pin();
    fill_all(4, 20, 0);
    flush_pin_case(1'b0, 1, 5);
    flush_pin_case(1'b1, 1, 5);
    flush_pin_case(1'b0, 2, 9);
    flush_pin_case(1'b1, 3, 5);
    clean_all_dirty();
  endtask

  // OVERLAPPING UPDATES TO ONE SEGMENT
  // Two splits of one segment, offered back to back, so that the second is accepted before the first is answered.
  // From 62 extents the first makes 64 and the second must answer FULL; from 60 both apply. In the fill variant a
  // fill of the slot is offered in the cycle of the first response, so that its header lands while the second
  // update is in flight; the fill must wait for it.
  task automatic overlap_case(int start_count, bit with_fill, int bank, int slot);
    logic [SEGMENT_W-1:0] segment;
    update_record_c first;
    update_record_c second;
    fill_job_c job;
    logic [15:0] done;

    segment = new_segment(bank);
    fill_now(segment, slot, pattern_map(start_count, 256, 200, 34'h0_1500_0000, 1'b0), 1'b0);
    first = split_extent(segment, start_count - 4);
    second = split_extent(segment, 2);
    job = null;
    if (with_fill) begin
      job = make_fill(new_segment(bank), slot, random_map(24, 0), 1'b1);
      job.force_start = 1'b1;
      fill_on_response = job;
      fill_after_update = first;
    end
    update_queue.push_back(first);
    update_queue.push_back(second);
    wait_idle();
    fill_on_response = null;
    fill_after_update = null;

    if (first.actual != first.status || second.actual != second.status) begin
      fail($sformatf("overlap_updates from %0d extents: answered %0d and %0d, expected %0d and %0d", start_count,
                     first.actual, second.actual, first.status, second.status));
    end
    if (start_count == 62 && second.status != ST_FULL) begin
      fail("overlap_updates: the reference model does not give FULL for the second split");
    end
    if (first.accepted == 0 || second.accepted == 0 || second.accepted - first.accepted > 8
        || first.answered < 0 || second.accepted >= first.answered) begin
      fail($sformatf("overlap_updates from %0d extents: corner not reached, accepted cycles %0d and %0d, first answered in cycle %0d",
                     start_count, first.accepted, second.accepted, first.answered));
    end
    if (with_fill) begin
      if (!(job.header_cycle >= first.answered && job.header_cycle < second.answered)) begin
        fail($sformatf("overlap_updates from %0d extents: corner not reached, fill header cycle %0d, answers in cycles %0d and %0d",
                       start_count, job.header_cycle, first.answered, second.answered));
      end
      if (job.victim_flush == null || !job.victim_flush.done || job.victim_flush.matched != 0) begin
        fail($sformatf("overlap_updates from %0d extents: the victim write-back does not hold both updates",
                       start_count));
      end
    end
    $display("overlap_updates from %0d extents%s: accepted cycles %0d and %0d, answered %0d and %0d in cycles %0d and %0d, fill header cycle %0d",
             start_count, with_fill ? " with a fill" : "", first.accepted, second.accepted, first.actual,
             second.actual, first.answered, second.answered, with_fill ? job.header_cycle : -1);

    sweep_segment(segment);
    if (with_fill) begin
      sweep_segment(job.segment);
    end
    wait_idle();
    ring_command(1, bank, slot, done);
    wait_idle();
  endtask

  task automatic test_overlap_updates();
    fill_all(4, 20, 0);
    overlap_case(62, 1'b0, 3, 3);
    overlap_case(62, 1'b1, 3, 3);
    overlap_case(60, 1'b0, 0, 3);
    overlap_case(60, 1'b1, 0, 3);
    for (int s = 0; s < 4; s++) begin
      overlap_case(62, 1'b1, s, 4 + s);
      overlap_case(60, 1'b1, (s + 1) % BANKS, 8 + s);
    end
    clean_all_dirty();
  endtask

  // REQUESTS RIGHT AFTER A FILL'S LAST BEAT
  // A lookup on each port, or an update, transfers `delay` cycles after the last beat of a fill of its segment.
  task automatic fill_last_beat_case(int delay, bit update_variant, int bank, int slot);
    logic [SEGMENT_W-1:0] segment;
    segment_map_t map;
    fill_job_c job;
    update_record_c record;
    extent_t value;
    extent_t other;
    longint deadline;

    segment = new_segment(bank);
    map = pattern_map(48, 256, 200, 34'h0_1600_0000 + (PPA_W'(delay) << 16), 1'b0);
    job = make_fill(segment, slot, map, 1'b0);
    value = extent_at(map, 4 + delay);
    other = extent_at(map, 40 - delay);
    record = null;
    if (update_variant) begin
      record = make_update(OP_WRITE, {segment, value.start + 14'd3}, 0, 34'h2_8000_0000 + PPA_W'(delay), '0);
      timed_update = record;
    end else begin
      timed_lookup_lba[0] = {segment, value.start + 14'd3};
      timed_lookup_lba[1] = {segment, other.start + 14'd7};
      probe_lba = timed_lookup_lba;
      probe_entry = '{null, null};
      probe_armed = '{1'b1, 1'b1};
      timed_lookup_valid = 1'b1;
    end
    timed_delay = delay;
    timed_fill = job;
    fill_queue.push_back(job);

    // The bench can be idle between the last beat and the timed requests, so wait for them first
    deadline = cycle + 4000;
    while (timed_fill != null && cycle < deadline) begin
      @(posedge clk);
    end
    wait_idle();
    probe_armed = '{1'b0, 1'b0};

    if (!job.done) begin
      fail($sformatf("fill_last_beat delay %0d: fill not done", delay));
      return;
    end
    if (update_variant) begin
      if (record.accepted != job.last_cycle + delay) begin
        fail($sformatf("fill_last_beat delay %0d: corner not reached, update accepted cycle %0d, last beat cycle %0d",
                       delay, record.accepted, job.last_cycle));
      end
      if (record.actual != ST_OK) begin
        fail($sformatf("fill_last_beat delay %0d: update accepted %0d cycles after the last beat answered %0d, expected OK",
                       delay, record.accepted - job.last_cycle, record.actual));
      end
      $display("fill_last_beat update, delay %0d: last beat cycle %0d, update accepted cycle %0d, answered %0d", delay,
               job.last_cycle, record.accepted, record.actual);
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (probe_entry[p] == null || probe_entry[p].accepted != job.last_cycle + delay) begin
          fail($sformatf("fill_last_beat delay %0d: corner not reached, %s lookup accepted cycle %0d, last beat cycle %0d",
                         delay, p == 0 ? "host" : "GC", probe_entry[p] == null ? -1 : probe_entry[p].accepted,
                         job.last_cycle));
        end else if (!probe_entry[p].answered || probe_entry[p].answer_hit !== 1'b1
                     || probe_entry[p].answer_ppa !== lookup(map, probe_lba[p][OFFSET_W-1:0])) begin
          fail($sformatf("fill_last_beat delay %0d: %s lookup %h accepted %0d cycles after the last beat answered hit %0d ppa %h, expected hit 1 ppa %h",
                         delay, p == 0 ? "host" : "GC", probe_lba[p], probe_entry[p].accepted - job.last_cycle,
                         probe_entry[p].answer_hit, probe_entry[p].answer_ppa, lookup(map, probe_lba[p][OFFSET_W-1:0])));
        end else begin
          $display("fill_last_beat lookup, delay %0d: last beat cycle %0d, %s lookup accepted cycle %0d, hit %0d ppa %h",
                   delay, job.last_cycle, p == 0 ? "host" : "GC", probe_entry[p].accepted, probe_entry[p].answer_hit,
                   probe_entry[p].answer_ppa);
        end
      end
    end
    sweep_segment(segment);
    wait_idle();
  endtask

  task automatic test_fill_last_beat();
    fill_all(4, 20, 0);
    for (int delay = 1; delay <= 6; delay++) begin
      fill_last_beat_case(delay, 1'b0, delay % BANKS, 6);
      fill_last_beat_case(delay, 1'b1, (delay + 1) % BANKS, 7);
    end
    clean_all_dirty();
  endtask

  // WRITE AT A GROUP BOUNDARY
  // A 64-extent segment in which the last extent of group g ends at offset 64 (g + 1) - 1 and the first of group
  // g + 1 starts there. The WRITE coalesces with one of them and trims the other, so the count stays at 64. In the
  // mirrored variant it merges with the extent to its right.
  function automatic segment_map_t boundary_map(int group, bit mirror);
    segment_map_t map;
    int last_index;
    int boundary;
    int spacing;
    int start;
    map = '0;
    map.count = COUNT_W'(SEGMENT_EXTENTS);
    last_index = (group + 1) * EXTENTS_PER_GROUP - 1;
    boundary = 64 * (group + 1);
    spacing = (boundary - 16) / last_index;
    for (int i = 0; i < last_index; i++) begin
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(i * spacing, i * spacing + 3, 34'h1_0000_0000 + PPA_W'(i << 8),
                                                      1'b0);
    end
    if (mirror) begin
      map.image[last_index*EXTENT_W +: EXTENT_W] = make_extent(boundary - 16, boundary - 1, 34'd5000, 1'b0);
      map.image[(last_index+1)*EXTENT_W +: EXTENT_W] = make_extent(boundary, boundary + 7, 34'd1008, 1'b0);
    end else begin
      map.image[last_index*EXTENT_W +: EXTENT_W] = make_extent(boundary - 8, boundary - 1, 34'd1000, 1'b0);
      map.image[(last_index+1)*EXTENT_W +: EXTENT_W] = make_extent(boundary, boundary + 15, 34'd5000, 1'b0);
    end
    for (int i = last_index + 2; i < SEGMENT_EXTENTS; i++) begin
      start = boundary + 16 + 32 * (i - last_index - 2);
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(start, start + 7, 34'h1_8000_0000 + PPA_W'(i << 8), 1'b0);
    end
    return map;
  endfunction

  task automatic group_boundary_case(int group, bit mirror, int bank, int slot);
    logic [SEGMENT_W-1:0] segment;
    segment_map_t map;
    segment_map_t result;
    update_record_c record;
    int last_index;
    int boundary;
    extent_t left;
    extent_t right;
    string problem;

    segment = new_segment(bank);
    map = boundary_map(group, mirror);
    problem = check_map(map);
    last_index = (group + 1) * EXTENTS_PER_GROUP - 1;
    boundary = 64 * (group + 1);
    if (problem != "" || group_of(last_index) != group || group_of(last_index + 1) != group + 1
        || extent_last(extent_at(map, last_index)) != boundary - 1 || extent_at(map, last_index + 1).start != boundary) begin
      fail($sformatf("group_boundary %0d: corner not reached, map %s", group, problem));
      return;
    end
    fill_now(segment, slot, map, 1'b0);
    if (mirror) begin
      record = make_update(OP_WRITE, {segment, OFFSET_W'(boundary - 8)}, 7, 34'd1000, '0);
    end else begin
      record = make_update(OP_WRITE, {segment, OFFSET_W'(boundary)}, 7, 34'd1008, '0);
    end
    run_update(record);
    void'(apply_update(map, record.request, 1'b1, superblock_rule, result));
    left = extent_at(result, last_index);
    right = extent_at(result, last_index + 1);
    if (record.status != ST_OK || result.count != SEGMENT_EXTENTS
        || (mirror ? (left.start != boundary - 16 || extent_last(left) != boundary - 9 || right.start != boundary - 8
                      || extent_last(right) != boundary + 7 || right.base != 34'd1000)
                   : (left.start != boundary - 8 || extent_last(left) != boundary + 7 || left.base != 34'd1000
                      || right.start != boundary + 8 || right.base != 34'd5008))) begin
      fail($sformatf("group_boundary %0d: reference model result %s", group, format_map(result)));
    end
    if (record.actual != ST_OK) begin
      fail($sformatf("group_boundary %0d%s: WRITE [%0d..%0d] answered %0d, expected OK with 64 extents", group,
                     mirror ? " mirrored" : "", record.request.lba[OFFSET_W-1:0],
                     record.request.lba[OFFSET_W-1:0] + record.request.length_m1, record.actual));
    end
    $display("group_boundary %0d%s: extents %0d and %0d meet at offset %0d, WRITE [%0d..%0d] to %0d answered %0d",
             group, mirror ? " mirrored" : "", last_index, last_index + 1, boundary, record.request.lba[OFFSET_W-1:0],
             record.request.lba[OFFSET_W-1:0] + record.request.length_m1, record.request.new_ppa, record.actual);
    sweep_segment(segment);
    wait_idle();
  endtask

  task automatic test_group_boundary();
    for (int group = 0; group < GROUPS - 1; group++) begin
      group_boundary_case(group, 1'b0, group % BANKS, 2);
      group_boundary_case(group, 1'b1, (group + 2) % BANKS, 3);
    end
    clean_all_dirty();
  endtask

  // MERGES AT A SUPERBLOCK BOUNDARY
  // A WRITE whose neighbour continues its PPAs into another superblock (PPA[33:20]) merges in A0 and stays apart in
  // B0, which turns OK into FULL in a full segment. Each case gives, for both steppings, the extent that holds the
  // WRITE's first LBA afterwards and the change in count. The flush of each slot at the end checks the bank's image.
  function automatic segment_map_t superblock_map(int count, int index, extent_list_t core);
    segment_map_t map;
    int below;
    int above;
    int low;
    int high;
    int start;

    map = '0;
    map.count = COUNT_W'(count);
    low = int'(core[0].start);
    high = extent_last(core[core.size()-1]) + 16;
    below = index > 0 ? (low - 8) / index : 0;
    above = count > index + core.size() ? (OFFSET_LAST + 1 - high) / (count - index - core.size()) : 0;
    for (int i = 0; i < index; i++) begin
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(i * below, i * below + 3, 34'h2_0000_0000 + PPA_W'(i << 12),
                                                      1'b0);
    end
    foreach (core[i]) begin
      map.image[(index+i)*EXTENT_W +: EXTENT_W] = core[i];
    end
    for (int i = index + core.size(); i < count; i++) begin
      start = high + above * (i - index - core.size());
      map.image[i*EXTENT_W +: EXTENT_W] = make_extent(start, start + 3, 34'h2_8000_0000 + PPA_W'(i << 12), 1'b0);
    end
    return map;
  endfunction

  int superblock_cases = 0;

  task automatic superblock_case(string name, int count, int index, extent_list_t core, int first, int last,
                                 logic [PPA_W-1:0] new_ppa, int a0_change, extent_t a0_extent, int b0_change,
                                 extent_t b0_extent);
    logic [SEGMENT_W-1:0] segment;
    segment_map_t map;
    update_record_c record;
    extent_t expected;
    extent_t found;
    extent_t value;
    logic [2:0] status;
    int change;
    int bank;
    int slot;
    string problem;

    bank = superblock_cases % BANKS;
    slot = superblock_cases / BANKS;
    superblock_cases++;
    segment = new_segment(bank);
    map = superblock_map(count, index, core);
    problem = check_map(map);
    if (problem != "" || (index > 0 && int'(core[0].start) < 8 * index)) begin
      fail($sformatf("superblock %s: corner not reached, map %s", name, problem));
      return;
    end
    fill_now(segment, slot, map, 1'b0);
    record = make_update(OP_WRITE, {segment, OFFSET_W'(first)}, last - first, new_ppa, '0);
    run_update(record);

    change = superblock_rule ? b0_change : a0_change;
    expected = superblock_rule ? b0_extent : a0_extent;
    status = count + change > SEGMENT_EXTENTS ? ST_FULL : ST_OK;
    found = '0;
    for (int i = 0; i < int'(record.post_map.count); i++) begin
      value = extent_at(record.post_map, i);
      if (int'(value.start) <= first && extent_last(value) >= first) begin
        found = value;
      end
    end
    if (record.status != status
        || (status == ST_OK && (int'(record.post_map.count) != count + change || found != expected))) begin
      fail($sformatf("superblock %s: reference model answers %0d with %s, expected %0d with %0d extents", name,
                     record.status, format_map(record.post_map), status, count + change));
    end
    if (record.actual != status) begin
      fail($sformatf("superblock %s: WRITE [%0d..%0d] to %h answered %0d, expected %0d", name, first, last, new_ppa,
                     record.actual, status));
    end
    $display("superblock %s: %0d extents, WRITE [%0d..%0d] to %h answered %0d, %0d extents after", name, count, first,
             last, new_ppa, record.actual, status == ST_OK ? count + change : count);
    sweep_segment(segment);
    wait_idle();
  endtask

  localparam logic [PPA_W-1:0] BOUNDARY_PPA = 34'h0_0030_0000;       // first PPA of superblock 3
  localparam logic [PPA_W-1:0] INSIDE_PPA = 34'h0_0045_6000;
  localparam logic [PPA_W-1:0] FAR_PPA = 34'h3_0000_0000;

  task automatic test_superblock();
    int groups[3] = '{0, GROUPS / 2 - 1, GROUPS - 2};
    int sizes[2] = '{SEGMENT_EXTENTS - 2, SEGMENT_EXTENTS};
    int fence;
    int last_index;

    // Neighbours inside one group
    foreach (sizes[n]) begin
      superblock_case($sformatf("left, %0d", sizes[n]), sizes[n], 9,
                      {make_extent(1000, 1099, BOUNDARY_PPA - 100, 1'b0), make_extent(1300, 1309, FAR_PPA, 1'b0)},
                      1100, 1163, BOUNDARY_PPA, 0, make_extent(1000, 1163, BOUNDARY_PPA - 100, 1'b0),
                      1, make_extent(1100, 1163, BOUNDARY_PPA, 1'b0));
      superblock_case($sformatf("right, %0d", sizes[n]), sizes[n], 9,
                      {make_extent(900, 909, FAR_PPA, 1'b0), make_extent(1200, 1299, BOUNDARY_PPA, 1'b0)},
                      1100, 1199, BOUNDARY_PPA - 100, 0, make_extent(1100, 1299, BOUNDARY_PPA - 100, 1'b0),
                      1, make_extent(1100, 1199, BOUNDARY_PPA - 100, 1'b0));
      superblock_case($sformatf("right split, %0d", sizes[n]), sizes[n], 9,
                      {make_extent(1100, 1299, BOUNDARY_PPA - 100, 1'b0), make_extent(1400, 1409, FAR_PPA, 1'b0)},
                      1100, 1199, BOUNDARY_PPA - 100, 0, make_extent(1100, 1299, BOUNDARY_PPA - 100, 1'b0),
                      1, make_extent(1100, 1199, BOUNDARY_PPA - 100, 1'b0));
    end
    superblock_case("left split, right inside", SEGMENT_EXTENTS - 2, 9,
                    {make_extent(1000, 1299, BOUNDARY_PPA - 200, 1'b0), make_extent(1400, 1409, FAR_PPA, 1'b0)},
                    1220, 1229, BOUNDARY_PPA + 20, 0, make_extent(1000, 1299, BOUNDARY_PPA - 200, 1'b0),
                    1, make_extent(1220, 1299, BOUNDARY_PPA + 20, 1'b0));
    superblock_case("new extent across the boundary", SEGMENT_EXTENTS - 2, 9,
                    {make_extent(1000, 1099, BOUNDARY_PPA - 150, 1'b0), make_extent(1200, 1299, BOUNDARY_PPA + 50, 1'b0)},
                    1100, 1199, BOUNDARY_PPA - 50, -1, make_extent(1000, 1299, BOUNDARY_PPA - 150, 1'b0),
                    0, make_extent(1000, 1199, BOUNDARY_PPA - 150, 1'b0));
    superblock_case("inside one superblock", SEGMENT_EXTENTS, 9,
                    {make_extent(1000, 1099, INSIDE_PPA, 1'b0), make_extent(1200, 1299, INSIDE_PPA + 200, 1'b0)},
                    1100, 1199, INSIDE_PPA + 100, -1, make_extent(1000, 1299, INSIDE_PPA, 1'b0),
                    -1, make_extent(1000, 1299, INSIDE_PPA, 1'b0));

    // Neighbours on either side of a group fence
    foreach (groups[g]) begin
      fence = 256 * (groups[g] + 1);
      last_index = (groups[g] + 1) * EXTENTS_PER_GROUP - 1;
      if (group_of(last_index) != groups[g] || group_of(last_index + 1) != groups[g] + 1) begin
        fail($sformatf("superblock fence %0d: corner not reached", groups[g]));
      end
      foreach (sizes[n]) begin
        superblock_case($sformatf("fence of group %0d, left, %0d", groups[g] + 1, sizes[n]), sizes[n], last_index,
                        {make_extent(fence - 8, fence - 1, BOUNDARY_PPA - 8, 1'b0), make_extent(fence, fence + 15, FAR_PPA, 1'b0)},
                        fence, fence + 7, BOUNDARY_PPA, 0, make_extent(fence - 8, fence + 7, BOUNDARY_PPA - 8, 1'b0),
                        1, make_extent(fence, fence + 7, BOUNDARY_PPA, 1'b0));
        superblock_case($sformatf("fence of group %0d, right, %0d", groups[g] + 1, sizes[n]), sizes[n], last_index,
                        {make_extent(fence - 16, fence - 1, FAR_PPA, 1'b0), make_extent(fence, fence + 7, BOUNDARY_PPA, 1'b0)},
                        fence - 8, fence - 1, BOUNDARY_PPA - 8, 0, make_extent(fence - 8, fence + 7, BOUNDARY_PPA - 8, 1'b0),
                        1, make_extent(fence - 8, fence - 1, BOUNDARY_PPA - 8, 1'b0));
      end
    end
    clean_all_dirty();
  endtask

  // HOST LOOKUPS BEHIND GC LOOKUPS
  // Host and GC lookups are offered from the same cycle, GC ones back to back. A lookup heads its port in the cycle
  // after its transfer or after the grant of the one before it, and its grant cycle is taken from its response,
  // LATENCY - 1 cycles later. The grant of every lookup is then checked against the reference model's grant rule.
  task automatic host_wait_phase(string name, logic [LBA_W-1:0] host_lbas[$], logic [LBA_W-1:0] gc_lbas[$],
                                 int wait_least);
    longint grant [2][$];
    longint head [2][$];
    longint gc_bids [BANKS][$];
    longint host_grants [BANKS][$];
    lookup_expect_c entry;
    longint expected;
    int bank;
    int longest;
    string waits;

    lookup_log[0].delete();
    lookup_log[1].delete();
    lookup_record = 1'b1;
    foreach (host_lbas[i]) begin
      host_queue.push_back(host_lbas[i]);
    end
    foreach (gc_lbas[i]) begin
      gc_queue.push_back(gc_lbas[i]);
    end
    wait_idle();
    lookup_record = 1'b0;

    for (int p = 0; p < 2; p++) begin
      foreach (lookup_log[p][i]) begin
        entry = lookup_log[p][i];
        if (entry.first_valid < 0) begin
          fail($sformatf("host_wait %s: %s lookup %h without a response", name, p == 0 ? "host" : "GC", entry.lba));
          return;
        end
        grant[p].push_back(entry.first_valid - (LATENCY - 1));
        head[p].push_back(i > 0 && grant[p][i-1] + 1 > entry.accepted + 1 ? grant[p][i-1] + 1 : entry.accepted + 1);
        bank = int'(entry.lba[OFFSET_W+1:OFFSET_W]);
        if (p == 0) begin
          host_grants[bank].push_back(grant[p][i]);
        end else begin
          for (longint c = head[p][i]; c <= grant[p][i]; c++) begin
            gc_bids[bank].push_back(c);
          end
        end
      end
    end

    longest = 0;
    waits = "";
    foreach (lookup_log[0][i]) begin
      bank = int'(lookup_log[0][i].lba[OFFSET_W+1:OFFSET_W]);
      expected = host_grant_cycle(head[0][i], gc_bids[bank], host_wait_rule);
      if (grant[0][i] != expected) begin
        fail($sformatf("host_wait %s: host lookup %h to bank %0d headed its port in cycle %0d, granted in cycle %0d, expected %0d",
                       name, lookup_log[0][i].lba, bank, head[0][i], grant[0][i], expected));
      end
      if (grant[0][i] - head[0][i] > longest) begin
        longest = int'(grant[0][i] - head[0][i]);
      end
      waits = {waits, $sformatf(" %0d", grant[0][i] - head[0][i])};
    end
    foreach (lookup_log[1][i]) begin
      bank = int'(lookup_log[1][i].lba[OFFSET_W+1:OFFSET_W]);
      expected = gc_grant_cycle(head[1][i], host_grants[bank]);
      if (grant[1][i] != expected) begin
        fail($sformatf("host_wait %s: GC lookup %h to bank %0d headed its port in cycle %0d, granted in cycle %0d, expected %0d",
                       name, lookup_log[1][i].lba, bank, head[1][i], grant[1][i], expected));
      end
    end
    if (longest < wait_least) begin
      fail($sformatf("host_wait %s: corner not reached, longest host wait %0d cycles", name, longest));
    end
    $display("host_wait %s: host lookups waited%s cycles at the port head", name, waits);
  endtask

  task automatic test_host_wait();
    logic [LBA_W-1:0] host_lbas[$];
    logic [LBA_W-1:0] gc_lbas[$];
    int other;

    fill_all(4, 20, 0);
    for (int bank = 0; bank < BANKS; bank++) begin
      other = (bank + 1 + bank % 2) % BANKS;

      // GC on one bank and host on another: neither waits
      host_lbas.delete();
      gc_lbas.delete();
      repeat (6) host_lbas.push_back(random_lookup_lba(other, 1'b0));
      repeat (12) gc_lbas.push_back(random_lookup_lba(bank, 1'b0));
      host_wait_phase($sformatf("bank %0d, host on bank %0d", bank, other), host_lbas, gc_lbas, 0);

      // Two host lookups to the GC bank, then one to another bank behind them
      host_lbas.delete();
      gc_lbas.delete();
      repeat (2) host_lbas.push_back(random_lookup_lba(bank, 1'b0));
      host_lbas.push_back(random_lookup_lba(other, 1'b0));
      repeat (28) gc_lbas.push_back(random_lookup_lba(bank, 1'b0));
      host_wait_phase($sformatf("bank %0d, GC stream", bank), host_lbas, gc_lbas, HOST_WAIT_CYCLES);

      // The GC stream moves to another bank in the cycle in which the host's wait count reaches the limit
      host_lbas.delete();
      gc_lbas.delete();
      host_lbas.push_back(random_lookup_lba(bank, 1'b0));
      repeat (HOST_WAIT_CYCLES) gc_lbas.push_back(random_lookup_lba(bank, 1'b0));
      repeat (4) gc_lbas.push_back(random_lookup_lba(other, 1'b0));
      host_wait_phase($sformatf("bank %0d, GC moves to bank %0d", bank, other), host_lbas, gc_lbas,
                      HOST_WAIT_CYCLES);
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // Reads the identity register; while a reset is in play, no answer or op 15 are allowed too.
  task automatic ring_check_identity(bit allow_drop, bit allow_not_ready);
    int answer_op;
    logic [31:0] data;
    ring_access(4'd1, 8'h00, '0, answer_op, data);
    if (answer_op == 9 && data == IDENTITY) begin
      return;
    end
    if (answer_op == -1 && allow_drop) begin
      return;
    end
    if (answer_op == 15 && allow_not_ready) begin
      return;
    end
    fail($sformatf("identity read answered with op %0d data %h", answer_op, data));
  endtask

  task automatic refill_some(int count);
    for (int i = 0; i < count; i++) begin
      fill_queue.push_back(make_fill(new_segment(i % BANKS), i / BANKS, random_map($urandom_range(4, 60), 10),
                                     $urandom_range(1)));
    end
  endtask

  task automatic traffic_on();
    lookup_mode = 2;
    update_mode = 2;
    update_percent = 15;
    backpressure_percent = 20;
    flush_backpressure_percent = 60;
  endtask

  task automatic traffic_off();
    lookup_mode = 0;
    update_mode = 0;
    backpressure_percent = 0;
    flush_backpressure_percent = 0;
  endtask

  task automatic test_resets();
    int answers_before;
    logic [SEGMENT_W-1:0] segment;

    fill_all(10, 60, 50);

    // Core reset alone in mid-traffic, with a flush under way
    traffic_on();
    wait_cycles(150);
    refill_some(3);
    repeat (2000) begin
      if (flush_active) begin
        break;
      end
      @(posedge clk);
    end
    wait_cycles(2);
    #(0.37);
    core_reset_pulse(40.0);
    refill_some(8);
    wait_cycles(400);
    traffic_off();
    wait_idle();

    // Ring reset alone in mid-traffic; the core keeps its map
    traffic_on();
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          ring_send_queue.push_back(make_frame(4'h5, 4'h1, 8'(i), $urandom));
          ring_check_identity(1'b1, 1'b0);
        end
      end
      begin
        wait_ring_cycles(25);
        #(2.1);
        ring_reset_pulse(40.0);
      end
    join
    traffic_off();
    wait_idle();
    wait_ring_cycles(3);
    ring_check_identity(1'b0, 1'b0);

    // Accesses in the first cycle after each reset ends
    refill_some(12);
    wait_idle();
    segment = slot_segment(0, 0);
    host_queue.push_back({segment, 14'd5});
    gc_queue.push_back({slot_segment(1, 0), 14'd5});
    update_queue.push_back(make_update(OP_WRITE, {slot_segment(2, 0), 14'd9}, 0, 34'h77, '0));
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    fill_queue.push_back(make_fill(new_segment(3), 2, random_map(20, 0), 1'b1));
    #(40.0);
    rst_n = 1'b1;
    wait_idle();
    sweep_segment(slot_segment(3, 2));
    wait_idle();
    ring_rst_n = 1'b0;
    #(40.0);
    answers_before = ring_answers;
    ring_send_queue.push_back(make_frame(RING_NODE_ID, 4'h1, 8'h00, 32'h0));
    ring_send_queue.push_back(make_frame(4'h7, 4'h2, 8'h10, 32'h0BAD_CAFE));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_cycles(40);
    if (ring_answers != answers_before
        && !(ring_answer[0][3:0] == 4'd9 && {ring_answer[5], ring_answer[4], ring_answer[3], ring_answer[2]} == IDENTITY)) begin
      fail($sformatf("read in the first ring cycle after ring reset answered %p", ring_answer));
    end
    ring_request_outstanding = 0;
    ring_pass_expected.delete();
    ring_check_identity(1'b0, 1'b0);

    // Minimum lengths, alone and together, in both orders
    for (int order = 0; order < 4; order++) begin
      refill_some(4);
      wait_idle();
      traffic_on();
      wait_cycles(60 + $urandom_range(40));
      #(real'($urandom_range(1000)) / 1000.0);
      case (order)
        0: core_reset_pulse(40.0);
        1: ring_reset_pulse(40.0);
        2: fork
             core_reset_pulse(40.0);
             ring_reset_pulse(40.0);
           join
        default: fork
             core_reset_pulse(40.0);
             begin
               #(17.3);
               ring_reset_pulse(40.0);
             end
           join
      endcase
      wait_cycles(100);
      traffic_off();
      wait_idle();
      wait_ring_cycles(4);
      ring_check_identity(1'b0, 1'b0);
    end

    // Reset asserted in the cycle of a handshake on every port
    for (int variant = 0; variant < 2; variant++) begin
      refill_some(8);
      wait_idle();
      traffic_on();
      flush_backpressure_percent = 0;
      backpressure_percent = 0;
      wait_cycles(30);
      while (!(host_req_valid && host_req_ready && gc_req_valid && gc_req_ready)) begin
        @(posedge clk);
      end
      #(variant == 0 ? 0.3 : period_ns - 0.05);
      core_reset_pulse(40.0);
      wait_cycles(60);
      traffic_off();
      wait_idle();
    end
    refill_some(4);
    wait_idle();
    update_queue.push_back(make_update(OP_WRITE, {slot_segment(0, 0), 14'd1}, 3, 34'h99, '0));
    fill_queue.push_back(make_fill(new_segment(1), 9, random_map(8, 0), 1'b1));
    while (!(upd_req_valid && upd_req_ready)) begin
      @(posedge clk);
    end
    #(0.4);
    core_reset_pulse(40.0);
    wait_idle();

    // Core reset, then lookups of formerly cached segments in the first cycle after it
    refill_some(16);
    wait_idle();
    for (int i = 0; i < 16; i++) begin
      host_queue.push_back({slot_segment(i % BANKS, i / BANKS), 14'd100});
      gc_queue.push_back({slot_segment((i + 1) % BANKS, i / BANKS), 14'd200});
    end
    rst_n = 1'b0;
    #(40.0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_idle();
  endtask

  // RING
  task automatic read_counters(output logic [31:0] values [11]);
    for (int i = 0; i < 11; i++) begin
      ring_read(8'(4 * i), values[i]);
    end
  endtask

  task automatic check_counter(string name, logic [31:0] prior, logic [31:0] later, longint expected);
    if (later - prior != 32'(expected)) begin
      fail($sformatf("register %s moved by %0d, expected %0d", name, later - prior, expected));
    end
  endtask

  function automatic logic [31:0] command_word(int op, int bank, int slot);
    return {22'd0, 2'(op), 2'd0, 2'(bank), 4'(slot)};
  endfunction

  // Writes a slot command and polls until the command count moves; returns the count.
  task automatic ring_command(int op, int bank, int slot, output logic [15:0] done_after);
    logic [31:0] status;
    logic [31:0] prior;
    flush_expect_c expected;

    ring_read(8'h28, prior);
    command_pending_valid = 1'b1;
    if (op == 1 && slot_valid[bank][slot] && slot_dirty[bank][slot] != 0) begin
      expected = new();
      expected.segment = slot_segment(bank, slot);
      expected.slot = slot;
      expected.maps.push_back(slot_map[bank][slot]);
      expected.optional = slot_dirty[bank][slot] == 2;
      flushes_expected.push_back(expected);
    end
    if (op == 2 && slot_valid[bank][slot]) begin
      slot_invalidating[bank][slot] = 1'b1;
      refresh_pending(slot_segment(bank, slot), 1'b1);
    end
    ring_write(8'h28, command_word(op, bank, slot));
    command_wait(op, bank, slot, prior, status);
    if (op == 1) begin
      slot_dirty[bank][slot] = 0;
    end
    if (op == 2) begin
      slot_valid[bank][slot] = 1'b0;
      slot_invalidating[bank][slot] = 1'b0;
    end
    command_pending_valid = 1'b0;
    done_after = status[15:0];
  endtask

  // Answers inside a stream of pass-through frames. The stream starts 0 to 5 cycles after the request, once without
  // and once with a pause inside it, so the answer meets the stream at every byte position and waits for a frame
  // boundary while the bytes behind it queue in the buffer.
  task automatic answers_in_stream();
    ring_frame_c frame;
    int answers_before;
    longint deadline;
    logic [31:0] data;

    for (int offset = 0; offset < 2 * RING_FRAME_BYTES; offset++) begin
      answers_before = ring_answers;
      frame = offset[0] ? make_frame(RING_NODE_ID, 4'd2, 8'h44, $urandom) : make_frame(RING_NODE_ID, 4'd1, 8'h00, '0);
      frame.gap_after = offset % RING_FRAME_BYTES;
      ring_send_queue.push_back(frame);
      for (int i = 0; i < 3 + offset % 3; i++) begin
        frame = make_frame(4'h6, 4'(i), 8'(offset), $urandom);
        frame.gap_after = (i == 1 && offset >= RING_FRAME_BYTES) ? 2 : 0;
        ring_send_queue.push_back(frame);
      end
      deadline = ring_cycle + 200;
      while ((ring_answers == answers_before || ring_send_queue.size() > 0 || ring_sending != null
              || ring_pass_expected.size() > 0) && ring_cycle < deadline) begin
        @(posedge ring_clk);
      end
      data = {ring_answer[5], ring_answer[4], ring_answer[3], ring_answer[2]};
      if (ring_answers != answers_before + 1) begin
        fail($sformatf("request inside a pass-through stream, offset %0d: %0d answers", offset,
                       ring_answers - answers_before));
      end else if (offset[0] ? (ring_answer[0] != {RING_NODE_ID, 4'd10} || ring_answer[1] != 8'h44 || data != 0)
                             : (ring_answer[0] != {RING_NODE_ID, 4'd9} || ring_answer[1] != 8'h00 || data != IDENTITY)) begin
        fail($sformatf("answer inside a pass-through stream, offset %0d: %p", offset, ring_answer));
      end
      if (ring_pass_expected.size() != 0) begin
        fail($sformatf("%0d pass-through frames lost around an answer", ring_pass_expected.size()));
      end
      wait_ring_cycles(8);
    end
  endtask

  // Polls the command register until the done count moves by one and the engine is idle again.
  task automatic command_wait(int op, int bank, int slot, logic [31:0] prior, output logic [31:0] status);
    int polls;
    polls = 0;
    // Polled as firmware does: the first read with busy 0 must show the command counted
    do begin
      ring_read(8'h28, status);
      polls++;
    end while (status[31] && polls < 40);
    if (status[15:0] != prior[15:0] + 16'd1 || status[31]) begin
      fail($sformatf("slot command %0d on bank %0d slot %0d: status %h, before %h", op, bank, slot, status, prior));
    end
  endtask

  // A command written while a fill holds its victim write-back waits for the fill, then runs.
  task automatic command_during_fill(int op);
    logic [15:0] done;
    fill_job_c job;
    longint command_cycle;

    fill_now(new_segment(2), 9, random_map(20, 0), 1'b1);
    fill_now(new_segment(op == 1 ? 3 : 2), 10, random_map(14, 0), 1'b1);
    flush_backpressure_percent = 100;
    job = make_fill(new_segment(2), 9, random_map(25, 0), 1'b0);
    fill_queue.push_back(job);
    while (!flush_tvalid) begin
      @(posedge clk);
    end
    fork
      begin
        wait_cycles(600);
        flush_backpressure_percent = 0;
      end
      begin
        ring_command(op, op == 1 ? 3 : 2, 10, done);
        command_cycle = cycle;
      end
    join
    if (!job.done || job.last_cycle > command_cycle) begin
      fail($sformatf("slot command %0d seen done before the fill it met", op));
    end
    sweep_segment(job.segment);
    sweep_segment(slot_segment(op == 1 ? 3 : 2, 10));
    wait_idle();
  endtask

  // A command that meets a chain of updates on its slot waits for the last commit. The updates that the top
  // holds behind the command's lock apply after it, so a clean writes back the map after some prefix of the chain
  // and an invalidate turns the rest into MISS.
  task automatic command_on_chain(int op, int bank, int slot, int delay);
    logic [SEGMENT_W-1:0] segment;
    logic [31:0] prior;
    logic [31:0] status;
    update_record_c chain[$];
    flush_expect_c expected;
    segment_map_t map;
    segment_map_t result;
    extent_t value;
    logic [15:0] done;
    int missed;

    segment = new_segment(bank);
    fill_now(segment, slot, pattern_map(64, 256, 200, 34'h0_1100_0000, 1'b0), 1'b0);
    ring_read(8'h28, prior);
    map = cached_map(segment);
    value = extent_at(map, 0);
    expected = new();
    expected.segment = segment;
    expected.slot = slot;
    for (int i = 0; i < 10; i++) begin
      chain.push_back(make_update(OP_WRITE, {segment, value.start}, int'(value.length_m1),
                                  34'h2_1000_0000 + PPA_W'(i) * 34'h1000, '0));
      chain[i].allow_miss = op == 2;
      void'(apply_update(map, chain[i].request, 1'b1, superblock_rule, result));
      map = result;
      expected.maps.push_back(map);
      update_queue.push_back(chain[i]);
    end
    command_pending_valid = 1'b1;
    if (op == 1) begin
      flushes_expected.push_back(expected);
    end else begin
      slot_invalidating[bank][slot] = 1'b1;
    end
    while (chain[0].accepted == 0) begin
      @(posedge clk);
    end
    wait_cycles(delay);
    ring_write(8'h28, command_word(op, bank, slot));
    command_wait(op, bank, slot, prior, status);
    wait_idle();

    missed = 0;
    foreach (chain[i]) begin
      if (chain[i].actual == ST_MISS) begin
        missed++;
      end else if (missed > 0) begin
        fail($sformatf("update %0d of a chain applied after one answered MISS", i));
      end
    end
    if (op == 1) begin
      if (!expected.done || expected.matched < 0) begin
        fail("clean of a slot under a chain of updates gave no write-back");
      end
      slot_dirty[bank][slot] = expected.matched == chain.size() - 1 ? 0 : 1;
    end else begin
      slot_valid[bank][slot] = 1'b0;
      slot_invalidating[bank][slot] = 1'b0;
    end
    command_pending_valid = 1'b0;
    $display("slot command %0d under a chain of %0d updates: write-back after %0d, %0d answered MISS", op,
             chain.size(), op == 1 ? expected.matched + 1 : -1, missed);
    sweep_segment(segment);
    wait_idle();

    // A second clean writes back the updates that came after the first, and nothing when none did
    if (op == 1) begin
      ring_command(1, bank, slot, done);
      wait_idle();
    end
  endtask

  // Writes back every dirty slot through ring clean commands, so each updated extent list is compared.
  task automatic clean_all_dirty();
    logic [15:0] done;
    wait_idle();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid[b][s] && slot_dirty[b][s] != 0) begin
          ring_command(1, b, s, done);
        end
      end
    end
    wait_idle();
  endtask

  // A clean whose write-back ends at every offset from the ring reads that poll it. The first read with busy 0
  // must show the command counted.
  task automatic test_command_poll();
    logic [31:0] value;
    logic [15:0] count_before;
    logic [SEGMENT_W-1:0] segment;
    flush_expect_c expected;
    longint deadline;
    int polls;

    for (int delay = 0; delay < 200; delay++) begin
      segment = new_segment(1);
      fill_now(segment, 6, random_map(20 + delay % 30, 10), 1'b1);
      ring_read(8'h28, value);
      count_before = value[15:0];
      command_pending_valid = 1'b1;
      expected = new();
      expected.segment = segment;
      expected.slot = 6;
      expected.maps.push_back(slot_map[1][6]);
      flushes_expected.push_back(expected);
      flush_backpressure_percent = 100;
      ring_write(8'h28, command_word(1, 1, 6));
      deadline = cycle + 2000;
      while (!flush_tvalid && cycle < deadline) begin
        @(posedge clk);
      end
      if (!flush_tvalid) begin
        fail($sformatf("clean at delay %0d started no write-back", delay));
      end
      fork
        begin
          wait_cycles(delay);
          flush_backpressure_percent = 0;
        end
        begin
          polls = 0;
          do begin
            ring_read(8'h28, value);
            polls++;
          end while (value[31] && polls < 60);
        end
      join
      if (value[31] || value[15:0] != count_before + 16'd1) begin
        fail($sformatf("clean with its write-back held %0d cycles: 0x28 reads %h after %0d polls, count before %h",
                       delay, value, polls, count_before));
      end
      slot_dirty[1][6] = 0;
      command_pending_valid = 1'b0;
      wait_idle();
    end
  endtask

  // Updates to one segment offered back to back chain in the update partition, so one of its two locks always
  // names the segment. Lookups to it, and the lookups queued behind them, must still wait only for the updates
  // already accepted, never for the whole chain.
  task automatic test_lock_chain();
    logic [SEGMENT_W-1:0] segment;
    logic [SEGMENT_W-1:0] neighbour;
    logic [LBA_W-1:0] lba;
    int bound;

    segment = new_segment(2);
    fill_now(segment, 3, random_map(30 + $urandom_range(30), 10), 1'b0);
    neighbour = new_segment(2);
    fill_now(neighbour, 9, random_map(20, 10), 1'b0);
    for (int i = 0; i < 200; i++) begin
      update_queue.push_back(random_update(2, 3, 1'b0));
    end
    wait_cycles(100);
    wait_watch = 1'b1;
    wait_max = 0;
    lookup_gap_percent = 80;
    for (int i = 0; i < 300; i++) begin
      lba = {segment, pick_offset(cached_map(segment))};
      if (i % 4 == 3) begin
        lba = {neighbour, pick_offset(cached_map(neighbour))};
      end
      if (i % 2 == 0) begin
        host_queue.push_back(lba);
      end else begin
        gc_queue.push_back(lba);
      end
    end
    wait_idle(40000);
    lookup_gap_percent = 0;
    wait_watch = 1'b0;

    // Two locked updates ahead of the lookup, each at most one update interval, and the port's earlier lookup
    // waiting for the same two
    bound = LATENCY + 2 * 2 * 3 * GROUPS;
    $display("FIGURE lock_chain_wait_max %0d", wait_max);
    if (wait_max > bound) begin
      fail($sformatf("lookup behind a chain of updates waited %0d cycles, bound %0d", wait_max, bound));
    end
  endtask

  // Lookups to one segment on both ports in every cycle, and updates to it one at a time. A lookup waiting at the head
  // of its port may keep an update in the top's port register only for a bounded time. In the second phase the GC
  // stream moves to another segment of the bank and takes the bank from the host lookups. The streams stay well under
  // stall_age_limit, because A0 grants the bank to GC and the host's first lookup waits for the whole GC stream.
  task automatic test_update_hold();
    logic [SEGMENT_W-1:0] segment;
    logic [SEGMENT_W-1:0] neighbour;
    logic [SEGMENT_W-1:0] gc_segment;
    update_record_c record;
    longint deadline;
    int latency;
    int longest;
    int bound;
    string latencies;

    segment = new_segment(2);
    fill_now(segment, 4, random_map(30 + $urandom_range(30), 10), 1'b0);
    neighbour = new_segment(2);
    fill_now(neighbour, 10, random_map(30 + $urandom_range(30), 10), 1'b0);
    lookup_gap_percent = 0;
    longest = 0;

    for (int phase = 0; phase < 2; phase++) begin
      gc_segment = phase == 0 ? segment : neighbour;

      // Lookup streams
      for (int i = 0; i < 2000; i++) begin
        host_queue.push_back({segment, pick_offset(cached_map(segment))});
        gc_queue.push_back({gc_segment, pick_offset(cached_map(gc_segment))});
      end
      wait_cycles(200);

      // Updates, each after the previous response
      latencies = "";
      for (int i = 0; i < 6; i++) begin
        record = random_update(2, find_slot(segment), 1'b0);
        update_queue.push_back(record);
        deadline = cycle + 10000;
        while (record.answered < 0 && cycle < deadline) begin
          @(posedge clk);
        end
        if (record.answered < 0) begin
          fail($sformatf("update %s lba %h not answered", opcode_name(record.request.opcode), record.request.lba));
          break;
        end
        latency = int'(record.answered - record.accepted);
        latencies = {latencies, $sformatf(" %0d", latency)};
        if (latency > longest) begin
          longest = latency;
        end
      end
      $display("update_hold %s: updates answered%s cycles after their transfer, %0d host and %0d GC lookups unsent",
               phase == 0 ? "both ports on the segment" : "GC on another segment", latencies, host_queue.size(),
               gc_queue.size());
      wait_idle(10000);
    end

    // A 12-cycle hold, two update intervals of its own, and 7 cycles behind lookups for each group read and write
    bound = 12 + 2 * 3 * GROUPS + 2 * GROUPS * (STARVE_CYCLES + 3);
    $display("FIGURE update_hold_wait_max %0d", longest);
    if (longest > bound) begin
      fail($sformatf("update behind lookups to its segment answered after %0d cycles, bound %0d", longest, bound));
    end
  endtask


  task automatic test_ring();
    logic [31:0] prior [11];
    logic [31:0] later [11];
    logic [31:0] value;
    logic [15:0] done;
    logic [SEGMENT_W-1:0] segment;
    extent_t extent;
    int answer_op;
    int stale_count;
    longint flushes_before;
    longint fills_before;
    int lookups_host;
    int lookups_gc;
    logic [7:0] unused [6];
    longint stats_before [6];

    // Identity, unused addresses and read-only registers
    ring_read(8'h00, value);
    if (value != IDENTITY) begin
      fail($sformatf("identity %h", value));
    end
    unused = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC, 8'h01};
    foreach (unused[i]) begin
      ring_read(unused[i], value);
      if (value != 0) begin
        fail($sformatf("unused register %h reads %h", unused[i], value));
      end
    end
    ring_write(8'h40, 32'hFFFF_FFFF);
    ring_read(8'h40, value);
    if (value != 0) begin
      fail($sformatf("register 40 reads %h after a write", value));
    end

    fill_all(10, 50, 0);
    read_counters(prior);
    stats_before = '{stat_updates_ok, stat_updates_stale, stat_updates_other, stat_fills, stat_flushes, 0};
    ring_write(8'h00, 32'h1234_5678);
    ring_write(8'h04, 32'h0);
    ring_write(8'h18, 32'h0);

    // Counters
    lookups_host = 0;
    lookups_gc = 0;
    for (int i = 0; i < 37; i++) begin
      host_queue.push_back(random_lookup_lba(i % BANKS, 1'b0));
      lookups_host++;
    end
    for (int i = 0; i < 23; i++) begin
      gc_queue.push_back(random_lookup_lba(i % BANKS, 1'b0));
      lookups_gc++;
    end
    segment = slot_segment(2, 4);
    extent = extent_at(cached_map(segment), 1);
    run_update(make_update(OP_WRITE, {segment, extent.start}, 0, 34'h4444, '0));
    run_update(make_update(OP_TRIM, {segment, extent.start}, 0, '0, '0));
    run_update(make_update(OP_GC_MOVE, {segment, 14'd3}, 0, 34'h1, 34'h2_0000_0000));
    extent = extent_at(cached_map(segment), 5);
    run_update(make_update(OP_GC_MOVE, {segment, extent.start}, 0, 34'h5555, extent.base + 3));
    run_update(make_update(OP_WRITE, {new_segment(1), 14'd0}, 0, 34'h1, '0));
    run_update(make_update(OP_WRITE, {segment, 14'd16383}, 1, 34'h1, '0));
    run_update(make_update(4'd9, {segment, 14'd0}, 0, 34'h1, '0));
    fill_now(new_segment(2), 4, random_map(9, 0), 1'b0);
    fill_now(new_segment(3), 4, random_map(9, 0), 1'b1);
    fill_now(new_segment(3), 4, random_map(9, 0), 1'b1);
    wait_idle();
    read_counters(later);
    check_counter("host lookups", prior[1], later[1], lookups_host);
    check_counter("GC lookups", prior[2], later[2], lookups_gc);
    check_counter("updates OK", prior[3], later[3], stat_updates_ok - stats_before[0]);
    check_counter("updates STALE", prior[4], later[4], stat_updates_stale - stats_before[1]);
    check_counter("updates FULL, MISS or RANGE", prior[5], later[5], stat_updates_other - stats_before[2]);
    check_counter("fills", prior[6], later[6], stat_fills - stats_before[3]);
    check_counter("flushes", prior[7], later[7], stat_flushes - stats_before[4]);
    if (stat_updates_stale == stats_before[1]) begin
      fail("counter case has no STALE update");
    end
    if (later[8] != stat_last_stale_lba[31:0] || later[9][1:0] != stat_last_stale_lba[33:32]
        || later[9][31:28] != stat_last_stale_opcode) begin
      fail($sformatf("last STALE registers %h %h", later[8], later[9]));
    end
    if (later[0] != IDENTITY) begin
      fail("identity changed after a write");
    end

    // Dropped ops and pass-through frames
    ring_send_queue.push_back(make_frame(RING_NODE_ID, 4'd5, 8'h00, 32'h0));
    ring_send_queue.push_back(make_frame(RING_NODE_ID, 4'd9, 8'h00, 32'h0));
    ring_send_queue.push_back(make_frame(RING_NODE_ID, 4'd0, 8'h28, command_word(2, 0, 0)));
    for (int node = 0; node < 16; node++) begin
      if (node != RING_NODE_ID) begin
        ring_send_queue.push_back(make_frame(4'(node), 4'($urandom_range(15)), 8'($urandom), $urandom));
      end
    end
    ring_gap_after = 0;
    wait_ring_cycles(150);
    for (int i = 0; i < 6; i++) begin
      ring_send_queue.push_back(make_frame(4'h3, 4'd1, 8'(i), $urandom));
      ring_read(8'h00, value);
    end
    wait_ring_cycles(20);
    if (ring_pass_expected.size() != 0) begin
      fail($sformatf("%0d pass-through frames lost", ring_pass_expected.size()));
    end
    host_queue.push_back({slot_segment(0, 0), 14'd0});
    wait_idle();
    answers_in_stream();

    // Clean and invalidate
    fill_now(new_segment(0), 5, random_map(33, 10), 1'b1);
    flushes_before = stat_flushes;
    ring_command(1, 0, 5, done);
    wait_idle();
    if (stat_flushes != flushes_before + 1) begin
      fail("clean of a dirty slot gave no flush");
    end
    ring_command(1, 0, 5, done);
    wait_idle();
    if (stat_flushes != flushes_before + 1) begin
      fail("clean of a clean slot gave a flush");
    end
    fill_now(new_segment(0), 5, random_map(12, 10), 1'b1);
    if (stat_flushes != flushes_before + 1) begin
      fail("fill over a cleaned slot flushed it");
    end
    segment = slot_segment(0, 5);
    ring_command(2, 0, 5, done);
    sweep_segment(segment);
    wait_idle();
    fill_now(new_segment(0), 5, random_map(12, 10), 1'b0);
    if (stat_flushes != flushes_before + 1) begin
      fail("invalidated dirty slot was flushed");
    end
    ring_command(1, 3, 15, done);
    ring_command(2, 3, 14, done);
    sweep_segment(slot_segment(3, 13));
    wait_idle();

    // A command written while one is busy is dropped
    fill_now(new_segment(1), 7, random_map(50, 10), 1'b1);
    segment = slot_segment(1, 8);
    flush_backpressure_percent = 100;
    ring_read(8'h28, value);
    done = value[15:0];
    command_pending_valid = 1'b1;
    begin
      flush_expect_c expected;
      expected = new();
      expected.segment = slot_segment(1, 7);
      expected.slot = 7;
      expected.maps.push_back(slot_map[1][7]);
      flushes_expected.push_back(expected);
    end
    ring_write(8'h28, command_word(1, 1, 7));
    ring_write(8'h28, command_word(2, 1, 8));
    ring_read(8'h28, value);
    if (!value[31]) begin
      fail("slot command not busy while its flush is held");
    end
    flush_backpressure_percent = 0;
    wait_ring_cycles(30);
    ring_read(8'h28, value);
    if (value[31] || value[15:0] != done + 16'd1) begin
      fail($sformatf("slot command status %h after a dropped command, count before %h", value, done));
    end
    slot_dirty[1][7] = 0;
    command_pending_valid = 1'b0;
    sweep_segment(segment);
    wait_idle();

    // Commands that wait for a fill, and commands on a slot pinned by a chain of updates
    command_during_fill(1);
    command_during_fill(2);
    for (int delay = 0; delay < 4; delay++) begin
      command_on_chain(1 + delay % 2, delay % BANKS, 11 + delay, 20 * delay);
    end

    // Not ready while the core is in reset
    rst_n = 1'b0;
    wait_ring_cycles(4);
    ring_access(4'd1, 8'h00, '0, answer_op, value);
    if (answer_op != 15) begin
      fail($sformatf("read in core reset answered with op %0d", answer_op));
    end
    ring_access(4'd2, 8'h28, command_word(1, 2, 2), answer_op, value);
    if (answer_op != 15) begin
      fail($sformatf("write in core reset answered with op %0d", answer_op));
    end
    ring_send_queue.push_back(make_frame(4'h1, 4'd2, 8'h28, 32'h3));
    wait_ring_cycles(12);
    rst_n = 1'b1;
    wait_ring_cycles(6);
    ring_check_identity(1'b0, 1'b0);
    ring_read(8'h28, value);
    if (value[31]) begin
      fail("slot command busy after a write in core reset");
    end
    wait_cycles(20);
    if (flush_active) begin
      fail("write in core reset started a flush");
    end
  endtask

  // A reset of one side during a command transfer must neither repeat nor create the command
  task automatic ring_reset_case(bit core_side, int op, int offset);
    logic [31:0] prior;
    logic [31:0] later;
    logic [31:0] again;
    flush_expect_c expected;
    int bank;
    int slot;
    longint flushes_before;
    int executed;

    bank = offset % BANKS;
    slot = 12 + offset % 4;
    fill_now(new_segment(bank), slot, random_map(6, 0), op == 1);
    ring_read(8'h28, prior);
    flushes_before = stat_flushes;

    command_pending_valid = 1'b1;
    if (op == 1) begin
      expected = new();
      expected.segment = slot_segment(bank, slot);
      expected.slot = slot;
      expected.maps.push_back(slot_map[bank][slot]);
      expected.optional = 1'b1;
      flushes_expected.push_back(expected);
    end else begin
      slot_invalidating[bank][slot] = 1'b1;
    end
    ring_send_queue.push_back(make_frame(RING_NODE_ID, 4'd2, 8'h28, command_word(op, bank, slot)));
    wait_ring_cycles(offset + 1);
    #(1.3);
    if (core_side) begin
      core_reset_pulse(40.0);
    end else begin
      ring_reset_pulse(40.0);
    end
    wait_ring_cycles(40);
    ring_request_outstanding = 0;
    ring_late_answer_allowed = 1'b0;
    wait_idle();

    ring_read(8'h28, later);
    wait_ring_cycles(30);
    ring_read(8'h28, again);
    if (again != later) begin
      fail($sformatf("slot command status moved from %h to %h with nothing written", later, again));
    end
    executed = int'(later[15:0] - prior[15:0]);
    if (core_side) begin
      if (!(later[15:0] == 0 || executed == 0 || executed == 1) || later[31]) begin
        fail($sformatf("core reset at ring cycle %0d of a command: count %h, before %h", offset, later, prior));
      end
    end else begin
      if (executed > 1 || later[31]) begin
        fail($sformatf("ring reset at ring cycle %0d of a command: count %h, before %h", offset, later, prior));
      end
      if (op == 1 && executed != int'(stat_flushes - flushes_before)) begin
        fail($sformatf("ring reset at ring cycle %0d: count moved by %0d, %0d flushes", offset, executed,
                       stat_flushes - flushes_before));
      end
      if (op == 1) begin
        slot_dirty[bank][slot] = executed ? 0 : 1;
        flushes_expected.delete();
      end else begin
        slot_invalidating[bank][slot] = 1'b0;
        slot_valid[bank][slot] = executed == 0;
        sweep_segment(slot_segment(bank, slot));
        wait_idle();
      end
    end
    if (stat_flushes - flushes_before > 1) begin
      fail($sformatf("command repeated: %0d flushes", stat_flushes - flushes_before));
    end
    command_pending_valid = 1'b0;
  endtask

  task automatic test_ring_resets();
    fill_all(4, 20, 0);
    for (int offset = 0; offset < 16; offset++) begin
      ring_reset_case(1'b0, 1, offset);
      ring_reset_case(1'b0, 2, offset);
      ring_reset_case(1'b1, 1, offset);
    end
  endtask

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at a fraction of a core period so that the phase between the clocks drifts.
  initial begin
    #3.37;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // WATCHDOG
  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog at %0t, cycle %0d", $realtime, cycle);
    $error("watchdog");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    superblock_rule = SUPERBLOCK_RULE || $test$plusargs("b0");
    host_wait_rule = HOST_WAIT_RULE || $test$plusargs("b0");
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns EPG %0d", test_name, seed, period_ns, EXTENTS_PER_GROUP);

    // Start from a clean model, since the bench's own variables may start random too
    core_reset_model();
    stat_lookups = '{0, 0};
    stat_updates_ok = 0;
    stat_updates_stale = 0;
    stat_updates_other = 0;
    stat_fills = 0;
    stat_flushes = 0;
    reset_both(60.0);

    case (test_name)
      "workload": test_workload();
      "update_interval": test_update_interval();
      "random": test_random();
      "fill_edges": test_fill_edges();
      "conflicts": test_conflicts();
      "resets": test_resets();
      "ring": begin
        test_ring();
        test_command_poll();
      end
      "ring_resets": test_ring_resets();
      "flush_pin": test_flush_pin();
      "overlap_updates": test_overlap_updates();
      "fill_last_beat": test_fill_last_beat();
      "group_boundary": test_group_boundary();
      "superblock": test_superblock();
      "host_wait": test_host_wait();
      "command_poll": test_command_poll();
      "lock_chain": test_lock_chain();
      "update_hold": test_update_hold();
      "ordering": begin
        test_flush_pin();
        test_overlap_updates();
        test_fill_last_beat();
        test_group_boundary();
        test_lock_chain();
        test_update_hold();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    finish_run();
  end

  // Both resets fall shortly after time 0, so the asynchronous assertion acts on a random start state.
  task automatic reset_both(real length_ns);
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(4);
    wait_ring_cycles(3);
  endtask

  task automatic finish_run();
    if (flushes_expected.size() > 0) begin
      foreach (flushes_expected[i]) begin
        if (!flushes_expected[i].optional) begin
          fail($sformatf("flush of segment %h never seen", flushes_expected[i].segment));
        end
      end
    end
    $display("cycles %0d, host lookups %0d, GC lookups %0d, updates OK %0d STALE %0d other %0d, fills %0d, flushes %0d",
             cycle, stat_lookups[0], stat_lookups[1], stat_updates_ok, stat_updates_stale, stat_updates_other,
             stat_fills, stat_flushes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("bench found %0d mismatches", errors);
    end
    $finish;
  endtask

endmodule
