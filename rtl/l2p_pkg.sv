// Sizes, formats and codes shared by every level of the map engine.
package l2p_pkg;

  // SIZING
  localparam int EXTENTS_PER_GROUP = 4;
  localparam int SEGMENT_EXTENTS = 64;
  localparam int GROUPS = SEGMENT_EXTENTS / EXTENTS_PER_GROUP;
  localparam int GROUP_IDX_W = $clog2(GROUPS);
  localparam int EXTENT_W = 64;
  localparam int GROUP_W = EXTENT_W * EXTENTS_PER_GROUP;
  localparam int BANKS = 4;
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int COUNT_W = 7;                          // 0 to 64 extents
  localparam int SRAM_WORDS = 64;
  localparam int SRAM_ADDR_W = 6;
  localparam int SRAM_DATA_W = 256;

  // ADDRESSES
  localparam int LBA_W = 34;
  localparam int PPA_W = 34;
  localparam int OFFSET_W = 14;
  localparam int SEGMENT_W = LBA_W - OFFSET_W;         // 20
  localparam int TAG_W = SEGMENT_W - 2;                // 18, bank is segment[1:0]
  localparam int FENCES_W = GROUPS * OFFSET_W;
  localparam logic [PPA_W-1:0] PPA_UNMAPPED = 34'h3_FFFF_FFFF;

  // Superblock number used by the B0 coalesce rule
  localparam int SUPERBLOCK_LSB = 20;

  // STREAMS
  localparam int BEAT_W = 512;
  localparam int DATA_BEATS = 8;
  localparam int GROUPS_PER_BEAT = BEAT_W / GROUP_W;

  // EXTENT FIELDS
  typedef struct packed {
    logic             firmware;                        // carried for firmware
    logic             valid;
    logic [PPA_W-1:0] base;
    logic [OFFSET_W-1:0] length_m1;
    logic [OFFSET_W-1:0] start;
  } extent_t;

  // UPDATE REQUEST
  localparam int UPD_REQ_W = 120;

  typedef struct packed {
    logic [3:0]          opcode;
    logic [PPA_W-1:0]    old_ppa;
    logic [PPA_W-1:0]    new_ppa;
    logic [OFFSET_W-1:0] length_m1;
    logic [LBA_W-1:0]    lba;
  } upd_req_t;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_TRIM = 4'd2;
  localparam logic [3:0] OP_GC_MOVE = 4'd3;

  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_STALE = 3'd1;
  localparam logic [2:0] ST_FULL = 3'd2;
  localparam logic [2:0] ST_MISS = 3'd3;
  localparam logic [2:0] ST_RANGE = 3'd4;

  // ENGINES ON THE GROUP BUSES
  localparam logic [1:0] ENG_UPDATE = 2'd0;
  localparam logic [1:0] ENG_FILL = 2'd1;
  localparam logic [1:0] ENG_FLUSH = 2'd2;

  // SLOT METADATA OPERATIONS
  localparam logic [1:0] META_COMMIT = 2'd0;
  localparam logic [1:0] META_FILL = 2'd1;
  localparam logic [1:0] META_INVALIDATE = 2'd2;
  localparam logic [1:0] META_CLEAN = 2'd3;

  // Cycles an engine access may wait for its macro pair before lookups are held off
  localparam int STARVE_CYCLES = 4;

  // Cycles between setting a segment lock and the first SRAM write under it
  localparam int LOCK_DRAIN_CYCLES = 6;

  // RING
  localparam logic [3:0] RING_NODE_ID = 4'h2;
  localparam int RING_FRAME_BYTES = 6;

endpackage
