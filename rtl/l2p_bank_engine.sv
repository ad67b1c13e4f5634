// Engine reads and writes of one bank, with the return register and write acknowledges.
module l2p_bank_engine
  import l2p_pkg::*;
#(
  localparam int MACROS = SLOTS * SEGMENT_EXTENTS * EXTENT_W / (SRAM_WORDS * SRAM_DATA_W),
  localparam int LANE_MACROS = GROUP_W / SRAM_DATA_W,  // macros that hold one group
  localparam int LANES = MACROS / LANE_MACROS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ACCESS
  input  logic                               eng_valid,
  output logic                               eng_ready,
  input  logic                               eng_write,
  input  logic [1:0]                         eng_id,
  input  logic [SLOT_W-1:0]                  eng_slot,
  input  logic [GROUP_IDX_W-1:0]             eng_group,
  input  logic [GROUP_W-1:0]                 wbus_data,
  output logic                               eng_starve,

  // WRITE ACKNOWLEDGE
  output logic                               wack_valid,
  output logic [1:0]                         wack_id,

  // READ RETURN
  output logic                               rd_valid,
  output logic [1:0]                         rd_id,
  output logic [GROUP_IDX_W-1:0]             rd_group,
  output logic [GROUP_W-1:0]                 rd_data,
  input  logic                               rd_grant,

  // STORAGE
  input  logic [LANES-1:0]                   lookup_lane,
  output logic [LANES-1:0]                   engine_lane,
  output logic                               engine_write,
  output logic [SRAM_ADDR_W-1:0]             engine_address,
  output logic [GROUP_W-1:0]                 engine_data,
  input  logic [MACROS-1:0][SRAM_DATA_W-1:0] read_data
);

  localparam int LANE_W = $clog2(LANES);
  localparam int ENTRIES = 2;
  localparam int WAIT_W = $clog2(STARVE_CYCLES + 1);

  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_write;
  logic [ENTRIES-1:0][1:0]             entry_id;
  logic [ENTRIES-1:0][SLOT_W-1:0]      entry_slot;
  logic [ENTRIES-1:0][GROUP_IDX_W-1:0] entry_group;
  logic [ENTRIES-1:0][GROUP_W-1:0]     entry_data;
  logic [ENTRIES-1:0]                  entry_clk;
  logic [ENTRIES-1:0]                  entry_valid_next;
  logic                                head_pointer;
  logic                                tail_pointer;

  logic                                accept;
  logic                                head_valid;
  logic                                head_write;
  logic [1:0]                          head_id;
  logic [SLOT_W-1:0]                   head_slot;
  logic [GROUP_IDX_W-1:0]              head_group;
  logic [LANE_W-1:0]                   head_lane;
  logic                                blocked;
  logic [1:0]                          return_load;    // return entries taken or promised
  logic                                room;
  logic                                issue;

  logic [WAIT_W-1:0]                   wait_count;
  logic [WAIT_W-1:0]                   wait_count_next;

  logic                                capture_valid;
  logic [LANE_W-1:0]                   capture_lane;
  logic [1:0]                          capture_id;
  logic [GROUP_IDX_W-1:0]              capture_group;
  logic [GROUP_W-1:0]                  capture_data;

  logic                                back_valid;
  logic [1:0]                          back_id;
  logic [GROUP_IDX_W-1:0]              back_group;
  logic [GROUP_W-1:0]                  back_data;
  logic                                front_free;
  logic                                load_front;
  logic                                load_back;
  logic                                front_clk;
  logic                                back_clk;

  // ACCESS QUEUE
  assign accept = eng_valid && eng_ready;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    l2p_icg u_data_gate (
      .clk         (clk),
      .enable      (accept && eng_write && (tail_pointer == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [GROUP_W-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= wbus_data;
    end

    assign entry_data[e] = data;

    always_ff @(posedge clk) begin
      if (accept && (tail_pointer == 1'(e))) begin
        entry_write[e] <= eng_write;
        entry_id[e] <= eng_id;
        entry_slot[e] <= eng_slot;
        entry_group[e] <= eng_group;
      end
    end
  end

  // HEAD ISSUE
  // The room check counts a pop granted in this cycle, so reads can issue back to back with two entries.
  always_comb begin
    head_valid = entry_valid[head_pointer];
    head_write = entry_write[head_pointer];
    head_id = entry_id[head_pointer];
    head_slot = entry_slot[head_pointer];
    head_group = entry_group[head_pointer];
    head_lane = head_group[LANE_W-1:0];
    blocked = lookup_lane[head_lane];
    return_load = 2'(rd_valid) + 2'(back_valid) + 2'(capture_valid);
    room = (return_load <= 2'd1) || (return_load == 2'd2 && rd_grant);
    issue = head_valid && !blocked && (head_write || room);
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (issue) begin
      entry_valid_next[head_pointer] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[tail_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
      eng_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      head_pointer <= head_pointer ^ issue;
      tail_pointer <= tail_pointer ^ accept;
      eng_ready <= !(&entry_valid_next);
    end
  end

  // STORAGE REQUEST
  // A read that finds no room still enables its macros, which keeps the return register check off the macro pins.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      engine_lane[l] = head_valid && (head_lane == LANE_W'(l));
    end
    engine_write = head_write;
    engine_address = {head_slot, head_group[GROUP_IDX_W-1:LANE_W]};
    engine_data = entry_data[head_pointer];
  end

  // STARVATION
  always_comb begin
    wait_count_next = wait_count;
    if (issue || !head_valid) begin
      wait_count_next = '0;
    end else if (blocked && wait_count != WAIT_W'(STARVE_CYCLES)) begin
      wait_count_next = wait_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      eng_starve <= 1'b0;
    end else begin
      wait_count <= wait_count_next;
      eng_starve <= wait_count_next == WAIT_W'(STARVE_CYCLES);
    end
  end

  // WRITE ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wack_valid <= 1'b0;
    end else begin
      wack_valid <= issue && head_write;
    end
  end

  always_ff @(posedge clk) begin
    wack_id <= head_id;
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue && !head_write;
    end
  end

  always_ff @(posedge clk) begin
    capture_lane <= head_lane;
    capture_id <= head_id;
    capture_group <= head_group;
  end

  always_comb begin
    capture_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (capture_lane == LANE_W'(l)) begin
        for (int m = 0; m < LANE_MACROS; m++) begin
          capture_data[m*SRAM_DATA_W +: SRAM_DATA_W] = read_data[l*LANE_MACROS + m];
        end
      end
    end
  end

  // RETURN REGISTER
  // The front entry drives the read bus, and rd_grant only moves data between entries.
  always_comb begin
    front_free = !rd_valid || rd_grant;
    load_front = front_free && (back_valid || capture_valid);
    load_back = capture_valid && (back_valid ? rd_grant : (rd_valid && !rd_grant));
  end

  l2p_icg u_front_gate (
    .clk         (clk),
    .enable      (load_front),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  l2p_icg u_back_gate (
    .clk         (clk),
    .enable      (load_back),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (back_valid) begin
      rd_id <= back_id;
      rd_group <= back_group;
      rd_data <= back_data;
    end else begin
      rd_id <= capture_id;
      rd_group <= capture_group;
      rd_data <= capture_data;
    end
  end

  always_ff @(posedge back_clk) begin
    back_id <= capture_id;
    back_group <= capture_group;
    back_data <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      rd_valid <= !front_free || back_valid || capture_valid;
      back_valid <= back_valid ? (!rd_grant || capture_valid) : load_back;
    end
  end

  // CHECKS
  queue_room: assert property (@(posedge clk) disable iff (!rst_n) accept |-> !entry_valid[tail_pointer]);
  grant_valid: assert property (@(posedge clk) disable iff (!rst_n) rd_grant |-> rd_valid);
  return_room: assert property (@(posedge clk) disable iff (!rst_n) capture_valid |-> !(rd_valid && back_valid && !rd_grant));

endmodule
