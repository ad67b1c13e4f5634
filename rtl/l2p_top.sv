// Map engine top with the lookup and update ports, slot engines, group buses and register ring.
module l2p_top
  import l2p_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // HOST LOOKUP
  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic [LBA_W-1:0]      host_req_lba,
  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic [PPA_W-1:0]      host_rsp_ppa,
  output logic                  host_rsp_hit,

  // GC LOOKUP
  input  logic                  gc_req_valid,
  output logic                  gc_req_ready,
  input  logic [LBA_W-1:0]      gc_req_lba,
  output logic                  gc_rsp_valid,
  input  logic                  gc_rsp_ready,
  output logic [PPA_W-1:0]      gc_rsp_ppa,
  output logic                  gc_rsp_hit,

  // UPDATE
  input  logic                  upd_req_valid,
  output logic                  upd_req_ready,
  input  logic [UPD_REQ_W-1:0]  upd_req_data,
  output logic                  upd_rsp_valid,
  input  logic                  upd_rsp_ready,
  output logic [2:0]            upd_rsp_status,

  // FILL AND FLUSH
  input  logic                  fill_tvalid,
  output logic                  fill_tready,
  input  logic [BEAT_W-1:0]     fill_tdata,
  input  logic                  fill_tlast,
  output logic                  flush_tvalid,
  input  logic                  flush_tready,
  output logic [BEAT_W-1:0]     flush_tdata,
  output logic                  flush_tlast,

  // RING
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  // SCAN
  input  logic                  scan_en,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out
);

  localparam int LOOKUP_LOCKS = 5;
  localparam int UPDATE_LOCKS = 3;

  logic core_rst_n;

  // Bank side
  logic [BANKS-1:0]                   lk_valid;
  logic [BANKS-1:0]                   lk_port;
  logic [BANKS-1:0][TAG_W-1:0]        lk_tag;
  logic [BANKS-1:0][OFFSET_W-1:0]     lk_offset;
  logic [BANKS-1:0]                   lk_rsp_valid;
  logic [BANKS-1:0]                   lk_rsp_port;
  logic [BANKS-1:0]                   lk_rsp_hit;
  logic [BANKS-1:0][PPA_W-1:0]        lk_rsp_ppa;
  logic [BANKS-1:0]                   bank_md_valid;
  logic                               bank_md_by_slot;
  logic                               bank_md_pin;
  logic [TAG_W-1:0]                   bank_md_tag;
  logic [SLOT_W-1:0]                  bank_md_slot;
  logic [BANKS-1:0]                   bank_md_rsp_valid;
  logic [BANKS-1:0]                   bank_md_rsp_hit;
  logic [BANKS-1:0][SLOT_W-1:0]       bank_md_rsp_slot;
  logic [BANKS-1:0][TAG_W-1:0]        bank_md_rsp_tag;
  logic [BANKS-1:0][COUNT_W-1:0]      bank_md_rsp_count;
  logic [BANKS-1:0][FENCES_W-1:0]     bank_md_rsp_fences;
  logic [BANKS-1:0]                   bank_md_rsp_dirty;
  logic [BANKS-1:0]                   bank_md_rsp_pinned;
  logic [BANKS-1:0]                   meta_valid;
  logic [1:0]                         meta_op;
  logic [SLOT_W-1:0]                  meta_slot;
  logic [TAG_W-1:0]                   meta_tag;
  logic [COUNT_W-1:0]                 meta_count;
  logic [FENCES_W-1:0]                meta_fences;
  logic                               meta_dirty;
  logic                               meta_unpin;
  logic [BANKS-1:0]                   bank_eng_valid;
  logic [BANKS-1:0]                   bank_eng_ready;
  logic [BANKS-1:0]                   bank_eng_write;
  logic [BANKS-1:0][1:0]              bank_eng_id;
  logic [BANKS-1:0][SLOT_W-1:0]       bank_eng_slot;
  logic [BANKS-1:0][GROUP_IDX_W-1:0]  bank_eng_group;
  logic [GROUP_W-1:0]                 wbus_data;
  logic [BANKS-1:0]                   bank_wack_valid;
  logic [BANKS-1:0][1:0]              bank_wack_id;
  logic [BANKS-1:0]                   bank_rd_valid;
  logic [BANKS-1:0][1:0]              bank_rd_id;
  logic [BANKS-1:0][GROUP_IDX_W-1:0]  bank_rd_group;
  logic [BANKS-1:0][GROUP_W-1:0]      bank_rd_data;
  logic [BANKS-1:0]                   bank_rd_grant;
  logic [BANKS-1:0]                   bank_starve;

  // Update partition side
  logic                               part_req_valid;
  logic                               part_req_ready;
  logic [UPD_REQ_W-1:0]               part_req_data;
  logic                               part_rsp_valid;
  logic                               part_rsp_ready;
  logic [2:0]                         part_rsp_status;
  logic [1:0]                         update_lock_valid;
  logic [1:0][SEGMENT_W-1:0]          update_lock_segment;
  logic                               upd_md_valid;
  logic [1:0]                         upd_md_bank;
  logic [TAG_W-1:0]                   upd_md_tag;
  logic                               upd_md_rsp_valid;
  logic                               upd_md_rsp_hit;
  logic [SLOT_W-1:0]                  upd_md_rsp_slot;
  logic [COUNT_W-1:0]                 upd_md_rsp_count;
  logic [FENCES_W-1:0]                upd_md_rsp_fences;
  logic                               upd_eng_valid;
  logic                               upd_eng_ready;
  logic                               upd_eng_write;
  logic [1:0]                         upd_eng_bank;
  logic [SLOT_W-1:0]                  upd_eng_slot;
  logic [GROUP_IDX_W-1:0]             upd_eng_group;
  logic [GROUP_W-1:0]                 upd_eng_wdata;
  logic                               upd_rd_valid;
  logic                               upd_wack_valid;
  logic                               cm_valid;
  logic                               cm_ready;
  logic [1:0]                         cm_bank;
  logic [SLOT_W-1:0]                  cm_slot;
  logic [COUNT_W-1:0]                 cm_count;
  logic [FENCES_W-1:0]                cm_fences;
  logic                               cm_unpin;
  logic                               event_valid;
  logic [2:0]                         event_status;
  logic [3:0]                         event_opcode;
  logic [LBA_W-1:0]                   event_lba;

  // Lookup ports
  logic                               host_head_valid;
  logic [LBA_W-1:0]                   host_head_lba;
  logic                               host_grant;
  logic                               host_accepted;
  logic                               host_result_valid;
  logic                               gc_head_valid;
  logic [LBA_W-1:0]                   gc_head_lba;
  logic                               gc_grant;
  logic                               host_locked;
  logic                               gc_locked;
  logic                               gc_accepted;
  logic                               gc_result_valid;
  logic                               result_hit_host;
  logic                               result_hit_gc;
  logic [PPA_W-1:0]                   result_ppa_host;
  logic [PPA_W-1:0]                   result_ppa_gc;
  logic [LOOKUP_LOCKS-1:0]            lookup_lock_valid;
  logic [LOOKUP_LOCKS-1:0][SEGMENT_W-1:0] lookup_lock_segment;
  logic [UPDATE_LOCKS-1:0]            engine_lock_valid;
  logic [UPDATE_LOCKS-1:0][SEGMENT_W-1:0] engine_lock_segment;

  // Slot engines
  logic                               fill_idle;
  logic                               fill_done;
  logic                               fill_lock_new_valid;
  logic [SEGMENT_W-1:0]               fill_lock_new_segment;
  logic [SEGMENT_W-1:0]               fill_lock_new_segment_next;
  logic                               fill_lock_victim_valid;
  logic [SEGMENT_W-1:0]               fill_lock_victim_segment;
  logic [SEGMENT_W-1:0]               fill_lock_victim_segment_next;
  logic                               fill_md_request;
  logic [1:0]                         fill_md_bank;
  logic [SLOT_W-1:0]                  fill_md_slot;
  logic                               fill_meta_request;
  logic [1:0]                         fill_meta_op;
  logic [TAG_W-1:0]                   fill_meta_tag;
  logic [COUNT_W-1:0]                 fill_meta_count;
  logic [FENCES_W-1:0]                fill_meta_fences;
  logic                               fill_meta_dirty;
  logic                               fill_flush_start;
  logic [SEGMENT_W-1:0]               fill_flush_segment;
  logic [COUNT_W-1:0]                 fill_flush_count;
  logic                               fill_eng_valid;
  logic                               fill_eng_ready;
  logic [GROUP_IDX_W-1:0]             fill_eng_group;
  logic [GROUP_W-1:0]                 fill_eng_wdata;
  logic                               fill_wack_valid;
  logic                               command_valid;
  logic [1:0]                         command_op;
  logic [1:0]                         command_bank;
  logic [SLOT_W-1:0]                  command_slot;
  logic                               command_busy;
  logic                               command_done;
  logic                               command_lock_valid;
  logic [SEGMENT_W-1:0]               command_lock_segment;
  logic [SEGMENT_W-1:0]               command_lock_segment_next;
  logic [UPDATE_LOCKS-1:0][SEGMENT_W-1:0] engine_lock_segment_next;
  logic                               command_md_request;
  logic [1:0]                         command_md_bank;
  logic [SLOT_W-1:0]                  command_md_slot;
  logic                               command_meta_request;
  logic [1:0]                         command_meta_op;
  logic                               command_flush_start;
  logic [COUNT_W-1:0]                 command_flush_count;
  logic                               engine_md_request;
  logic [1:0]                         engine_md_bank;
  logic [SLOT_W-1:0]                  engine_md_slot;
  logic                               engine_md_issued;
  logic                               engine_md_rsp_valid;
  logic                               engine_md_rsp_hit;
  logic [TAG_W-1:0]                   engine_md_rsp_tag;
  logic [COUNT_W-1:0]                 engine_md_rsp_count;
  logic                               engine_md_rsp_dirty;
  logic                               engine_md_rsp_pinned;
  logic                               engine_meta_request;
  logic [1:0]                         engine_meta_op;
  logic [1:0]                         engine_meta_bank;
  logic [SLOT_W-1:0]                  engine_meta_slot;
  logic                               engine_meta_issued;
  logic                               flush_start;
  logic [1:0]                         flush_start_bank;
  logic [SLOT_W-1:0]                  flush_start_slot;
  logic [SEGMENT_W-1:0]               flush_start_segment;
  logic [COUNT_W-1:0]                 flush_start_count;
  logic                               flush_done;
  logic                               flush_eng_valid;
  logic                               flush_eng_ready;
  logic [1:0]                         flush_eng_bank;
  logic [SLOT_W-1:0]                  flush_eng_slot;
  logic [GROUP_IDX_W-1:0]             flush_eng_group;
  logic                               flush_rd_take;
  logic                               flush_rd_valid;
  logic [GROUP_IDX_W-1:0]             rd_group;
  logic [GROUP_W-1:0]                 rd_data;

  // Ring events
  logic                               ev_host_lookup;
  logic                               ev_gc_lookup;
  logic                               ev_upd_ok;
  logic                               ev_upd_stale;
  logic                               ev_upd_other;
  logic [LBA_W-1:0]                   ev_stale_lba;
  logic [3:0]                         ev_stale_opcode;

  // CORE RESET
  l2p_rst_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  // LOOKUP PORTS
  l2p_top_lookup_port u_host_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .test_enable  (scan_en),
    .req_valid    (host_req_valid),
    .req_ready    (host_req_ready),
    .req_lba      (host_req_lba),
    .rsp_valid    (host_rsp_valid),
    .rsp_ready    (host_rsp_ready),
    .rsp_ppa      (host_rsp_ppa),
    .rsp_hit      (host_rsp_hit),
    .accepted     (host_accepted),
    .head_valid   (host_head_valid),
    .head_lba     (host_head_lba),
    .head_grant   (host_grant),
    .result_valid (host_result_valid),
    .result_hit   (result_hit_host),
    .result_ppa   (result_ppa_host)
  );

  l2p_top_lookup_port u_gc_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .test_enable  (scan_en),
    .req_valid    (gc_req_valid),
    .req_ready    (gc_req_ready),
    .req_lba      (gc_req_lba),
    .rsp_valid    (gc_rsp_valid),
    .rsp_ready    (gc_rsp_ready),
    .rsp_ppa      (gc_rsp_ppa),
    .rsp_hit      (gc_rsp_hit),
    .accepted     (gc_accepted),
    .head_valid   (gc_head_valid),
    .head_lba     (gc_head_lba),
    .head_grant   (gc_grant),
    .result_valid (gc_result_valid),
    .result_hit   (result_hit_gc),
    .result_ppa   (result_ppa_gc)
  );

  // LOCK TABLE
  assign engine_lock_valid = {command_lock_valid, fill_lock_victim_valid, fill_lock_new_valid};
  assign engine_lock_segment = {command_lock_segment, fill_lock_victim_segment, fill_lock_new_segment};
  assign engine_lock_segment_next = {command_lock_segment_next, fill_lock_victim_segment_next, fill_lock_new_segment_next};
  assign lookup_lock_valid = {engine_lock_valid, update_lock_valid};
  assign lookup_lock_segment = {engine_lock_segment, update_lock_segment};

  // REQUEST CROSSBAR
  l2p_top_request_xbar #(
    .LOCKS (LOOKUP_LOCKS)
  ) u_request_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .host_valid   (host_head_valid),
    .host_lba     (host_head_lba),
    .host_grant   (host_grant),
    .gc_valid     (gc_head_valid),
    .gc_lba       (gc_head_lba),
    .gc_grant     (gc_grant),
    .host_locked  (host_locked),
    .gc_locked    (gc_locked),
    .lock_valid   (lookup_lock_valid),
    .lock_segment (lookup_lock_segment),
    .bank_starve  (bank_starve),
    .lk_valid     (lk_valid),
    .lk_port      (lk_port),
    .lk_tag       (lk_tag),
    .lk_offset    (lk_offset)
  );

  // RESPONSE CROSSBAR
  // Each port has at most one lookup granted per cycle and the bank latency
  // is fixed, so at most one bank answers each port in a cycle.
  always_comb begin
    host_result_valid = 1'b0;
    gc_result_valid = 1'b0;
    result_hit_host = 1'b0;
    result_hit_gc = 1'b0;
    result_ppa_host = '0;
    result_ppa_gc = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (lk_rsp_valid[k] && !lk_rsp_port[k]) begin
        host_result_valid = 1'b1;
        result_hit_host |= lk_rsp_hit[k];
        result_ppa_host |= lk_rsp_ppa[k];
      end
      if (lk_rsp_valid[k] && lk_rsp_port[k]) begin
        gc_result_valid = 1'b1;
        result_hit_gc |= lk_rsp_hit[k];
        result_ppa_gc |= lk_rsp_ppa[k];
      end
    end
  end

  // UPDATE PORT
  l2p_top_update_port #(
    .LOCKS (UPDATE_LOCKS)
  ) u_update_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (rst_n),
    .test_enable     (scan_en),
    .upd_req_valid   (upd_req_valid),
    .upd_req_ready   (upd_req_ready),
    .upd_req_data    (upd_req_data),
    .upd_rsp_valid   (upd_rsp_valid),
    .upd_rsp_ready   (upd_rsp_ready),
    .upd_rsp_status  (upd_rsp_status),
    .lock_valid      (engine_lock_valid),
    .lock_segment_next (engine_lock_segment_next),
    .lookup_valid    ({gc_head_valid, host_head_valid}),
    .lookup_grant    ({gc_grant, host_grant}),
    .lookup_locked   ({gc_locked, host_locked}),
    .lookup_segment  ({gc_head_lba[LBA_W-1:OFFSET_W], host_head_lba[LBA_W-1:OFFSET_W]}),
    .part_req_valid  (part_req_valid),
    .part_req_ready  (part_req_ready),
    .part_req_data   (part_req_data),
    .part_rsp_valid  (part_rsp_valid),
    .part_rsp_ready  (part_rsp_ready),
    .part_rsp_status (part_rsp_status)
  );

  // METADATA QUERIES
  assign engine_md_request = fill_md_request || command_md_request;
  assign engine_md_bank = fill_md_request ? fill_md_bank : command_md_bank;
  assign engine_md_slot = fill_md_request ? fill_md_slot : command_md_slot;

  l2p_top_md_router u_md_router (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .upd_md_valid         (upd_md_valid),
    .upd_md_bank          (upd_md_bank),
    .upd_md_tag           (upd_md_tag),
    .upd_md_rsp_valid     (upd_md_rsp_valid),
    .upd_md_rsp_hit       (upd_md_rsp_hit),
    .upd_md_rsp_slot      (upd_md_rsp_slot),
    .upd_md_rsp_count     (upd_md_rsp_count),
    .upd_md_rsp_fences    (upd_md_rsp_fences),
    .engine_md_request    (engine_md_request),
    .engine_md_bank       (engine_md_bank),
    .engine_md_slot       (engine_md_slot),
    .engine_md_issued     (engine_md_issued),
    .engine_md_rsp_valid  (engine_md_rsp_valid),
    .engine_md_rsp_hit    (engine_md_rsp_hit),
    .engine_md_rsp_tag    (engine_md_rsp_tag),
    .engine_md_rsp_count  (engine_md_rsp_count),
    .engine_md_rsp_dirty  (engine_md_rsp_dirty),
    .engine_md_rsp_pinned (engine_md_rsp_pinned),
    .bank_md_valid        (bank_md_valid),
    .bank_md_by_slot      (bank_md_by_slot),
    .bank_md_pin          (bank_md_pin),
    .bank_md_tag          (bank_md_tag),
    .bank_md_slot         (bank_md_slot),
    .bank_md_rsp_valid    (bank_md_rsp_valid),
    .bank_md_rsp_hit      (bank_md_rsp_hit),
    .bank_md_rsp_slot     (bank_md_rsp_slot),
    .bank_md_rsp_tag      (bank_md_rsp_tag),
    .bank_md_rsp_count    (bank_md_rsp_count),
    .bank_md_rsp_fences   (bank_md_rsp_fences),
    .bank_md_rsp_dirty    (bank_md_rsp_dirty),
    .bank_md_rsp_pinned   (bank_md_rsp_pinned)
  );

  // METADATA WRITES
  assign engine_meta_request = fill_meta_request || command_meta_request;
  assign engine_meta_op = fill_meta_request ? fill_meta_op : command_meta_op;
  assign engine_meta_bank = fill_meta_request ? fill_md_bank : command_md_bank;
  assign engine_meta_slot = fill_meta_request ? fill_md_slot : command_md_slot;

  l2p_top_meta_arbiter u_meta_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .cm_valid            (cm_valid),
    .cm_ready            (cm_ready),
    .cm_bank             (cm_bank),
    .cm_slot             (cm_slot),
    .cm_count            (cm_count),
    .cm_fences           (cm_fences),
    .cm_unpin            (cm_unpin),
    .engine_meta_request (engine_meta_request),
    .engine_meta_op      (engine_meta_op),
    .engine_meta_bank    (engine_meta_bank),
    .engine_meta_slot    (engine_meta_slot),
    .engine_meta_tag     (fill_meta_tag),
    .engine_meta_count   (fill_meta_count),
    .engine_meta_fences  (fill_meta_fences),
    .engine_meta_dirty   (fill_meta_dirty),
    .engine_meta_issued  (engine_meta_issued),
    .meta_valid          (meta_valid),
    .meta_op             (meta_op),
    .meta_slot           (meta_slot),
    .meta_tag            (meta_tag),
    .meta_count          (meta_count),
    .meta_fences         (meta_fences),
    .meta_dirty          (meta_dirty),
    .meta_unpin          (meta_unpin)
  );

  // FILL ENGINE
  l2p_top_fill u_fill (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .port_rst_n          (rst_n),
    .test_enable         (scan_en),
    .fill_tvalid         (fill_tvalid),
    .fill_tready         (fill_tready),
    .fill_tdata          (fill_tdata),
    .command_active      (command_busy || command_valid),
    .idle                (fill_idle),
    .done                (fill_done),
    .lock_new_valid      (fill_lock_new_valid),
    .lock_new_segment    (fill_lock_new_segment),
    .lock_new_segment_next    (fill_lock_new_segment_next),
    .lock_victim_valid   (fill_lock_victim_valid),
    .lock_victim_segment (fill_lock_victim_segment),
    .lock_victim_segment_next (fill_lock_victim_segment_next),
    .md_request          (fill_md_request),
    .md_bank             (fill_md_bank),
    .md_slot             (fill_md_slot),
    .md_issued           (engine_md_issued),
    .md_rsp_valid        (engine_md_rsp_valid),
    .md_rsp_hit          (engine_md_rsp_hit),
    .md_rsp_tag          (engine_md_rsp_tag),
    .md_rsp_count        (engine_md_rsp_count),
    .md_rsp_dirty        (engine_md_rsp_dirty),
    .md_rsp_pinned       (engine_md_rsp_pinned),
    .meta_request        (fill_meta_request),
    .meta_op             (fill_meta_op),
    .meta_tag            (fill_meta_tag),
    .meta_count          (fill_meta_count),
    .meta_fences         (fill_meta_fences),
    .meta_dirty          (fill_meta_dirty),
    .meta_issued         (engine_meta_issued),
    .flush_start         (fill_flush_start),
    .flush_segment       (fill_flush_segment),
    .flush_count         (fill_flush_count),
    .flush_done          (flush_done),
    .eng_valid           (fill_eng_valid),
    .eng_ready           (fill_eng_ready),
    .eng_group           (fill_eng_group),
    .eng_wdata           (fill_eng_wdata),
    .wack_valid          (fill_wack_valid)
  );

  // SLOT COMMAND ENGINE
  l2p_top_slot_command u_slot_command (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (command_valid),
    .cmd_op        (command_op),
    .cmd_bank      (command_bank),
    .cmd_slot      (command_slot),
    .busy          (command_busy),
    .done          (command_done),
    .fill_idle     (fill_idle),
    .lock_valid    (command_lock_valid),
    .lock_segment  (command_lock_segment),
    .lock_segment_next (command_lock_segment_next),
    .md_request    (command_md_request),
    .md_bank       (command_md_bank),
    .md_slot       (command_md_slot),
    .md_issued     (engine_md_issued),
    .md_rsp_valid  (engine_md_rsp_valid),
    .md_rsp_hit    (engine_md_rsp_hit),
    .md_rsp_tag    (engine_md_rsp_tag),
    .md_rsp_count  (engine_md_rsp_count),
    .md_rsp_dirty  (engine_md_rsp_dirty),
    .md_rsp_pinned (engine_md_rsp_pinned),
    .meta_request  (command_meta_request),
    .meta_op       (command_meta_op),
    .meta_issued   (engine_meta_issued),
    .flush_start   (command_flush_start),
    .flush_count   (command_flush_count),
    .flush_done    (flush_done)
  );

  // FLUSH ENGINE
  // A write-back always streams a dirty slot, so the header's dirty bit is 1.
  assign flush_start = fill_flush_start || command_flush_start;
  assign flush_start_bank = fill_flush_start ? fill_md_bank : command_md_bank;
  assign flush_start_slot = fill_flush_start ? fill_md_slot : command_md_slot;
  assign flush_start_segment = fill_flush_start ? fill_flush_segment : command_lock_segment;
  assign flush_start_count = fill_flush_start ? fill_flush_count : command_flush_count;

  l2p_top_flush u_flush (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .start         (flush_start),
    .start_bank    (flush_start_bank),
    .start_slot    (flush_start_slot),
    .start_segment (flush_start_segment),
    .start_count   (flush_start_count),
    .start_dirty   (1'b1),
    .done          (flush_done),
    .eng_valid     (flush_eng_valid),
    .eng_ready     (flush_eng_ready),
    .eng_bank      (flush_eng_bank),
    .eng_slot      (flush_eng_slot),
    .eng_group     (flush_eng_group),
    .rd_take       (flush_rd_take),
    .rd_valid      (flush_rd_valid),
    .rd_group      (rd_group),
    .rd_data       (rd_data),
    .flush_tvalid  (flush_tvalid),
    .flush_tready  (flush_tready),
    .flush_tdata   (flush_tdata),
    .flush_tlast   (flush_tlast)
  );

  // ENGINE ACCESS AND GROUP BUSES
  l2p_top_engine_arbiter u_engine_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .upd_eng_valid   (upd_eng_valid),
    .upd_eng_ready   (upd_eng_ready),
    .upd_eng_write   (upd_eng_write),
    .upd_eng_bank    (upd_eng_bank),
    .upd_eng_slot    (upd_eng_slot),
    .upd_eng_group   (upd_eng_group),
    .upd_eng_wdata   (upd_eng_wdata),
    .upd_rd_valid    (upd_rd_valid),
    .upd_wack_valid  (upd_wack_valid),
    .fill_eng_valid  (fill_eng_valid),
    .fill_eng_ready  (fill_eng_ready),
    .fill_eng_bank   (fill_md_bank),
    .fill_eng_slot   (fill_md_slot),
    .fill_eng_group  (fill_eng_group),
    .fill_eng_wdata  (fill_eng_wdata),
    .fill_wack_valid (fill_wack_valid),
    .flush_eng_valid (flush_eng_valid),
    .flush_eng_ready (flush_eng_ready),
    .flush_eng_bank  (flush_eng_bank),
    .flush_eng_slot  (flush_eng_slot),
    .flush_eng_group (flush_eng_group),
    .flush_rd_take   (flush_rd_take),
    .flush_rd_valid  (flush_rd_valid),
    .rd_group        (rd_group),
    .rd_data         (rd_data),
    .bank_eng_valid  (bank_eng_valid),
    .bank_eng_ready  (bank_eng_ready),
    .bank_eng_write  (bank_eng_write),
    .bank_eng_id     (bank_eng_id),
    .bank_eng_slot   (bank_eng_slot),
    .bank_eng_group  (bank_eng_group),
    .wbus_data       (wbus_data),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_id      (bank_rd_id),
    .bank_rd_group   (bank_rd_group),
    .bank_rd_data    (bank_rd_data),
    .bank_rd_grant   (bank_rd_grant),
    .bank_wack_valid (bank_wack_valid),
    .bank_wack_id    (bank_wack_id)
  );

  // BANKS
  l2p_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .lk_valid      (lk_valid[0]),
    .lk_port       (lk_port[0]),
    .lk_tag        (lk_tag[0]),
    .lk_offset     (lk_offset[0]),
    .lk_rsp_valid  (lk_rsp_valid[0]),
    .lk_rsp_port   (lk_rsp_port[0]),
    .lk_rsp_hit    (lk_rsp_hit[0]),
    .lk_rsp_ppa    (lk_rsp_ppa[0]),
    .md_valid      (bank_md_valid[0]),
    .md_by_slot    (bank_md_by_slot),
    .md_pin        (bank_md_pin),
    .md_tag        (bank_md_tag),
    .md_slot       (bank_md_slot),
    .md_rsp_valid  (bank_md_rsp_valid[0]),
    .md_rsp_hit    (bank_md_rsp_hit[0]),
    .md_rsp_slot   (bank_md_rsp_slot[0]),
    .md_rsp_tag    (bank_md_rsp_tag[0]),
    .md_rsp_count  (bank_md_rsp_count[0]),
    .md_rsp_fences (bank_md_rsp_fences[0]),
    .md_rsp_dirty  (bank_md_rsp_dirty[0]),
    .md_rsp_pinned (bank_md_rsp_pinned[0]),
    .meta_valid    (meta_valid[0]),
    .meta_op       (meta_op),
    .meta_slot     (meta_slot),
    .meta_tag      (meta_tag),
    .meta_count    (meta_count),
    .meta_fences   (meta_fences),
    .meta_dirty    (meta_dirty),
    .meta_unpin    (meta_unpin),
    .eng_valid     (bank_eng_valid[0]),
    .eng_ready     (bank_eng_ready[0]),
    .eng_write     (bank_eng_write[0]),
    .eng_id        (bank_eng_id[0]),
    .eng_slot      (bank_eng_slot[0]),
    .eng_group     (bank_eng_group[0]),
    .wbus_data     (wbus_data),
    .wack_valid    (bank_wack_valid[0]),
    .wack_id       (bank_wack_id[0]),
    .rd_valid      (bank_rd_valid[0]),
    .rd_id         (bank_rd_id[0]),
    .rd_group      (bank_rd_group[0]),
    .rd_data       (bank_rd_data[0]),
    .rd_grant      (bank_rd_grant[0]),
    .eng_starve    (bank_starve[0])
  );

  l2p_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .lk_valid      (lk_valid[1]),
    .lk_port       (lk_port[1]),
    .lk_tag        (lk_tag[1]),
    .lk_offset     (lk_offset[1]),
    .lk_rsp_valid  (lk_rsp_valid[1]),
    .lk_rsp_port   (lk_rsp_port[1]),
    .lk_rsp_hit    (lk_rsp_hit[1]),
    .lk_rsp_ppa    (lk_rsp_ppa[1]),
    .md_valid      (bank_md_valid[1]),
    .md_by_slot    (bank_md_by_slot),
    .md_pin        (bank_md_pin),
    .md_tag        (bank_md_tag),
    .md_slot       (bank_md_slot),
    .md_rsp_valid  (bank_md_rsp_valid[1]),
    .md_rsp_hit    (bank_md_rsp_hit[1]),
    .md_rsp_slot   (bank_md_rsp_slot[1]),
    .md_rsp_tag    (bank_md_rsp_tag[1]),
    .md_rsp_count  (bank_md_rsp_count[1]),
    .md_rsp_fences (bank_md_rsp_fences[1]),
    .md_rsp_dirty  (bank_md_rsp_dirty[1]),
    .md_rsp_pinned (bank_md_rsp_pinned[1]),
    .meta_valid    (meta_valid[1]),
    .meta_op       (meta_op),
    .meta_slot     (meta_slot),
    .meta_tag      (meta_tag),
    .meta_count    (meta_count),
    .meta_fences   (meta_fences),
    .meta_dirty    (meta_dirty),
    .meta_unpin    (meta_unpin),
    .eng_valid     (bank_eng_valid[1]),
    .eng_ready     (bank_eng_ready[1]),
    .eng_write     (bank_eng_write[1]),
    .eng_id        (bank_eng_id[1]),
    .eng_slot      (bank_eng_slot[1]),
    .eng_group     (bank_eng_group[1]),
    .wbus_data     (wbus_data),
    .wack_valid    (bank_wack_valid[1]),
    .wack_id       (bank_wack_id[1]),
    .rd_valid      (bank_rd_valid[1]),
    .rd_id         (bank_rd_id[1]),
    .rd_group      (bank_rd_group[1]),
    .rd_data       (bank_rd_data[1]),
    .rd_grant      (bank_rd_grant[1]),
    .eng_starve    (bank_starve[1])
  );

  l2p_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .lk_valid      (lk_valid[2]),
    .lk_port       (lk_port[2]),
    .lk_tag        (lk_tag[2]),
    .lk_offset     (lk_offset[2]),
    .lk_rsp_valid  (lk_rsp_valid[2]),
    .lk_rsp_port   (lk_rsp_port[2]),
    .lk_rsp_hit    (lk_rsp_hit[2]),
    .lk_rsp_ppa    (lk_rsp_ppa[2]),
    .md_valid      (bank_md_valid[2]),
    .md_by_slot    (bank_md_by_slot),
    .md_pin        (bank_md_pin),
    .md_tag        (bank_md_tag),
    .md_slot       (bank_md_slot),
    .md_rsp_valid  (bank_md_rsp_valid[2]),
    .md_rsp_hit    (bank_md_rsp_hit[2]),
    .md_rsp_slot   (bank_md_rsp_slot[2]),
    .md_rsp_tag    (bank_md_rsp_tag[2]),
    .md_rsp_count  (bank_md_rsp_count[2]),
    .md_rsp_fences (bank_md_rsp_fences[2]),
    .md_rsp_dirty  (bank_md_rsp_dirty[2]),
    .md_rsp_pinned (bank_md_rsp_pinned[2]),
    .meta_valid    (meta_valid[2]),
    .meta_op       (meta_op),
    .meta_slot     (meta_slot),
    .meta_tag      (meta_tag),
    .meta_count    (meta_count),
    .meta_fences   (meta_fences),
    .meta_dirty    (meta_dirty),
    .meta_unpin    (meta_unpin),
    .eng_valid     (bank_eng_valid[2]),
    .eng_ready     (bank_eng_ready[2]),
    .eng_write     (bank_eng_write[2]),
    .eng_id        (bank_eng_id[2]),
    .eng_slot      (bank_eng_slot[2]),
    .eng_group     (bank_eng_group[2]),
    .wbus_data     (wbus_data),
    .wack_valid    (bank_wack_valid[2]),
    .wack_id       (bank_wack_id[2]),
    .rd_valid      (bank_rd_valid[2]),
    .rd_id         (bank_rd_id[2]),
    .rd_group      (bank_rd_group[2]),
    .rd_data       (bank_rd_data[2]),
    .rd_grant      (bank_rd_grant[2]),
    .eng_starve    (bank_starve[2])
  );

  l2p_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .lk_valid      (lk_valid[3]),
    .lk_port       (lk_port[3]),
    .lk_tag        (lk_tag[3]),
    .lk_offset     (lk_offset[3]),
    .lk_rsp_valid  (lk_rsp_valid[3]),
    .lk_rsp_port   (lk_rsp_port[3]),
    .lk_rsp_hit    (lk_rsp_hit[3]),
    .lk_rsp_ppa    (lk_rsp_ppa[3]),
    .md_valid      (bank_md_valid[3]),
    .md_by_slot    (bank_md_by_slot),
    .md_pin        (bank_md_pin),
    .md_tag        (bank_md_tag),
    .md_slot       (bank_md_slot),
    .md_rsp_valid  (bank_md_rsp_valid[3]),
    .md_rsp_hit    (bank_md_rsp_hit[3]),
    .md_rsp_slot   (bank_md_rsp_slot[3]),
    .md_rsp_tag    (bank_md_rsp_tag[3]),
    .md_rsp_count  (bank_md_rsp_count[3]),
    .md_rsp_fences (bank_md_rsp_fences[3]),
    .md_rsp_dirty  (bank_md_rsp_dirty[3]),
    .md_rsp_pinned (bank_md_rsp_pinned[3]),
    .meta_valid    (meta_valid[3]),
    .meta_op       (meta_op),
    .meta_slot     (meta_slot),
    .meta_tag      (meta_tag),
    .meta_count    (meta_count),
    .meta_fences   (meta_fences),
    .meta_dirty    (meta_dirty),
    .meta_unpin    (meta_unpin),
    .eng_valid     (bank_eng_valid[3]),
    .eng_ready     (bank_eng_ready[3]),
    .eng_write     (bank_eng_write[3]),
    .eng_id        (bank_eng_id[3]),
    .eng_slot      (bank_eng_slot[3]),
    .eng_group     (bank_eng_group[3]),
    .wbus_data     (wbus_data),
    .wack_valid    (bank_wack_valid[3]),
    .wack_id       (bank_wack_id[3]),
    .rd_valid      (bank_rd_valid[3]),
    .rd_id         (bank_rd_id[3]),
    .rd_group      (bank_rd_group[3]),
    .rd_data       (bank_rd_data[3]),
    .rd_grant      (bank_rd_grant[3]),
    .eng_starve    (bank_starve[3])
  );

  // UPDATE PARTITION
  l2p_update u_update (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .req_valid     (part_req_valid),
    .req_ready     (part_req_ready),
    .req_data      (part_req_data),
    .rsp_valid     (part_rsp_valid),
    .rsp_ready     (part_rsp_ready),
    .rsp_status    (part_rsp_status),
    .lock_valid    (update_lock_valid),
    .lock_segment  (update_lock_segment),
    .md_valid      (upd_md_valid),
    .md_bank       (upd_md_bank),
    .md_tag        (upd_md_tag),
    .md_rsp_valid  (upd_md_rsp_valid),
    .md_rsp_hit    (upd_md_rsp_hit),
    .md_rsp_slot   (upd_md_rsp_slot),
    .md_rsp_count  (upd_md_rsp_count),
    .md_rsp_fences (upd_md_rsp_fences),
    .eng_valid     (upd_eng_valid),
    .eng_ready     (upd_eng_ready),
    .eng_write     (upd_eng_write),
    .eng_bank      (upd_eng_bank),
    .eng_slot      (upd_eng_slot),
    .eng_group     (upd_eng_group),
    .eng_wdata     (upd_eng_wdata),
    .rd_valid      (upd_rd_valid),
    .rd_group      (rd_group),
    .rd_data       (rd_data),
    .wack_valid    (upd_wack_valid),
    .cm_valid      (cm_valid),
    .cm_ready      (cm_ready),
    .cm_bank       (cm_bank),
    .cm_slot       (cm_slot),
    .cm_count      (cm_count),
    .cm_fences     (cm_fences),
    .cm_unpin      (cm_unpin),
    .event_valid   (event_valid),
    .event_status  (event_status),
    .event_opcode  (event_opcode),
    .event_lba     (event_lba)
  );

  // RING EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_host_lookup <= 1'b0;
      ev_gc_lookup <= 1'b0;
      ev_upd_ok <= 1'b0;
      ev_upd_stale <= 1'b0;
      ev_upd_other <= 1'b0;
    end else begin
      ev_host_lookup <= host_accepted;
      ev_gc_lookup <= gc_accepted;
      ev_upd_ok <= event_valid && (event_status == ST_OK);
      ev_upd_stale <= event_valid && (event_status == ST_STALE);
      ev_upd_other <= event_valid && (event_status != ST_OK) && (event_status != ST_STALE);
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && (event_status == ST_STALE)) begin
      ev_stale_lba <= event_lba;
      ev_stale_opcode <= event_opcode;
    end
  end

  // RING NODE
  l2p_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in_ring    (scan_in[23]),
    .scan_out_ring   (scan_out[23]),
    .scan_in_core    (scan_in[22]),
    .scan_out_core   (scan_out[22]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cmd_valid       (command_valid),
    .cmd_op          (command_op),
    .cmd_bank        (command_bank),
    .cmd_slot        (command_slot),
    .cmd_busy        (command_busy),
    .cmd_done        (command_done),
    .ev_host_lookup  (ev_host_lookup),
    .ev_gc_lookup    (ev_gc_lookup),
    .ev_upd_ok       (ev_upd_ok),
    .ev_upd_stale    (ev_upd_stale),
    .ev_upd_other    (ev_upd_other),
    .ev_fill_done    (fill_done),
    .ev_flush_done   (flush_done),
    .ev_stale_lba    (ev_stale_lba),
    .ev_stale_opcode (ev_stale_opcode)
  );

  // TOP CORE CHAINS
  // Chains 20 and 21 carry only the top's own flops, which are stitched
  // into them after synthesis.
  assign scan_out[21:20] = '0;

endmodule
