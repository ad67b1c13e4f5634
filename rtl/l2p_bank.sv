// Bank partition: sixteen cached segments of one bank, their lookups and their engine accesses.
module l2p_bank
  import l2p_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  // LOOKUP
  input  logic                     lk_valid,
  input  logic                     lk_port,
  input  logic [TAG_W-1:0]         lk_tag,
  input  logic [OFFSET_W-1:0]      lk_offset,
  output logic                     lk_rsp_valid,
  output logic                     lk_rsp_port,
  output logic                     lk_rsp_hit,
  output logic [PPA_W-1:0]         lk_rsp_ppa,

  // METADATA QUERY
  input  logic                     md_valid,
  input  logic                     md_by_slot,
  input  logic                     md_pin,
  input  logic [TAG_W-1:0]         md_tag,
  input  logic [SLOT_W-1:0]        md_slot,
  output logic                     md_rsp_valid,
  output logic                     md_rsp_hit,
  output logic [SLOT_W-1:0]        md_rsp_slot,
  output logic [TAG_W-1:0]         md_rsp_tag,
  output logic [COUNT_W-1:0]       md_rsp_count,
  output logic [FENCES_W-1:0]      md_rsp_fences,
  output logic                     md_rsp_dirty,
  output logic                     md_rsp_pinned,

  // METADATA WRITE
  input  logic                     meta_valid,
  input  logic [1:0]               meta_op,
  input  logic [SLOT_W-1:0]        meta_slot,
  input  logic [TAG_W-1:0]         meta_tag,
  input  logic [COUNT_W-1:0]       meta_count,
  input  logic [FENCES_W-1:0]      meta_fences,
  input  logic                     meta_dirty,
  input  logic                     meta_unpin,

  // ENGINE ACCESS
  input  logic                     eng_valid,
  output logic                     eng_ready,
  input  logic                     eng_write,
  input  logic [1:0]               eng_id,
  input  logic [SLOT_W-1:0]        eng_slot,
  input  logic [GROUP_IDX_W-1:0]   eng_group,
  input  logic [GROUP_W-1:0]       wbus_data,
  output logic                     wack_valid,
  output logic [1:0]               wack_id,
  output logic                     rd_valid,
  output logic [1:0]               rd_id,
  output logic [GROUP_IDX_W-1:0]   rd_group,
  output logic [GROUP_W-1:0]       rd_data,
  input  logic                     rd_grant,
  output logic                     eng_starve
);

  localparam int MACROS = SLOTS * SEGMENT_EXTENTS * EXTENT_W / (SRAM_WORDS * SRAM_DATA_W);
  localparam int LANE_MACROS = GROUP_W / SRAM_DATA_W;  // macros that hold one group
  localparam int LANES = MACROS / LANE_MACROS;

  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0][TAG_W-1:0]        slot_tag;
  logic [SLOTS-1:0][COUNT_W-1:0]      slot_count;
  logic [SLOTS-1:0][FENCES_W-1:0]     slot_fences;

  logic [LANES-1:0]                   lookup_lane;
  logic [SRAM_ADDR_W-1:0]             lookup_address;
  logic [LANES-1:0]                   engine_lane;
  logic                               engine_write;
  logic [SRAM_ADDR_W-1:0]             engine_address;
  logic [GROUP_W-1:0]                 engine_data;
  logic [MACROS-1:0][SRAM_DATA_W-1:0] read_data;

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

  // SLOT METADATA
  l2p_bank_slots u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .md_valid      (md_valid),
    .md_by_slot    (md_by_slot),
    .md_pin        (md_pin),
    .md_tag        (md_tag),
    .md_slot       (md_slot),
    .md_rsp_valid  (md_rsp_valid),
    .md_rsp_hit    (md_rsp_hit),
    .md_rsp_slot   (md_rsp_slot),
    .md_rsp_tag    (md_rsp_tag),
    .md_rsp_count  (md_rsp_count),
    .md_rsp_fences (md_rsp_fences),
    .md_rsp_dirty  (md_rsp_dirty),
    .md_rsp_pinned (md_rsp_pinned),
    .meta_valid    (meta_valid),
    .meta_op       (meta_op),
    .meta_slot     (meta_slot),
    .meta_tag      (meta_tag),
    .meta_count    (meta_count),
    .meta_fences   (meta_fences),
    .meta_dirty    (meta_dirty),
    .meta_unpin    (meta_unpin),
    .slot_valid    (slot_valid),
    .slot_tag      (slot_tag),
    .slot_count    (slot_count),
    .slot_fences   (slot_fences)
  );

  // LOOKUP PIPELINE
  l2p_bank_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_port        (lk_port),
    .lk_tag         (lk_tag),
    .lk_offset      (lk_offset),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_port    (lk_rsp_port),
    .lk_rsp_hit     (lk_rsp_hit),
    .lk_rsp_ppa     (lk_rsp_ppa),
    .slot_valid     (slot_valid),
    .slot_tag       (slot_tag),
    .slot_count     (slot_count),
    .slot_fences    (slot_fences),
    .lookup_lane    (lookup_lane),
    .lookup_address (lookup_address),
    .read_data      (read_data)
  );

  // ENGINE ACCESSES
  l2p_bank_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .eng_valid      (eng_valid),
    .eng_ready      (eng_ready),
    .eng_write      (eng_write),
    .eng_id         (eng_id),
    .eng_slot       (eng_slot),
    .eng_group      (eng_group),
    .wbus_data      (wbus_data),
    .eng_starve     (eng_starve),
    .wack_valid     (wack_valid),
    .wack_id        (wack_id),
    .rd_valid       (rd_valid),
    .rd_id          (rd_id),
    .rd_group       (rd_group),
    .rd_data        (rd_data),
    .rd_grant       (rd_grant),
    .lookup_lane    (lookup_lane),
    .engine_lane    (engine_lane),
    .engine_write   (engine_write),
    .engine_address (engine_address),
    .engine_data    (engine_data),
    .read_data      (read_data)
  );

  // STORAGE
  l2p_bank_storage u_storage (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_lane    (lookup_lane),
    .lookup_address (lookup_address),
    .engine_lane    (engine_lane),
    .engine_write   (engine_write),
    .engine_address (engine_address),
    .engine_data    (engine_data),
    .read_data      (read_data)
  );

endmodule
