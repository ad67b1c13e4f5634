// Core-side ring registers: event counters, last stale update and slot commands.
module l2p_ring_regs (
  input  logic        clk,
  input  logic        core_rst_n,                      // synchronized core reset

  // HELD REQUEST
  input  logic        strobe,
  input  logic        req_write,
  input  logic [7:0]  req_address,
  input  logic [31:0] req_data,
  output logic [31:0] read_data,

  // SLOT COMMAND
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [1:0]  cmd_bank,
  output logic [3:0]  cmd_slot,
  input  logic        cmd_busy,
  input  logic        cmd_done,

  // EVENTS
  input  logic        ev_host_lookup,
  input  logic        ev_gc_lookup,
  input  logic        ev_upd_ok,
  input  logic        ev_upd_stale,
  input  logic        ev_upd_other,
  input  logic        ev_fill_done,
  input  logic        ev_flush_done,
  input  logic [33:0] ev_stale_lba,
  input  logic [3:0]  ev_stale_opcode
);

  localparam int COUNTERS = 7;
  localparam logic [31:0] IDENTITY = 32'h4C32_5001;
  localparam logic [7:0] ADDR_IDENTITY = 8'h00;
  localparam logic [7:0] ADDR_STALE_LOW = 8'h20;
  localparam logic [7:0] ADDR_STALE_HIGH = 8'h24;
  localparam logic [7:0] ADDR_COMMAND = 8'h28;
  localparam logic [1:0] CMD_CLEAN = 2'd1;
  localparam logic [1:0] CMD_INVALIDATE = 2'd2;

  // EVENT COUNTERS
  logic [COUNTERS-1:0] events;
  logic [31:0]         counters [COUNTERS];            // at 0x04 upward, in the order of events

  assign events = {
    ev_flush_done,
    ev_fill_done,
    ev_upd_other,
    ev_upd_stale,
    ev_upd_ok,
    ev_gc_lookup,
    ev_host_lookup
  };

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_rst_n) begin
        counters[i] <= 32'd0;
      end else if (events[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // LAST STALE UPDATE
  logic [33:0] stale_lba;
  logic [3:0]  stale_opcode;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stale_lba <= 34'd0;
      stale_opcode <= 4'd0;
    end else if (ev_upd_stale) begin
      stale_lba <= ev_stale_lba;
      stale_opcode <= ev_stale_opcode;
    end
  end

  // SLOT COMMAND
  logic [15:0] done_count;
  logic        command_write;
  logic        command_known;
  logic        command_busy;

  assign command_write = strobe && req_write && (req_address == ADDR_COMMAND);
  assign command_known = (req_data[9:8] == CMD_CLEAN) || (req_data[9:8] == CMD_INVALIDATE);

  // A command taken here reaches the engine a cycle later, so it reads busy from this cycle on
  assign command_busy = cmd_busy || cmd_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= 2'd0;
      cmd_bank <= 2'd0;
      cmd_slot <= 4'd0;
    end else begin
      cmd_valid <= command_write && command_known && !command_busy;
      if (command_write) begin
        cmd_op <= req_data[9:8];
        cmd_bank <= req_data[5:4];
        cmd_slot <= req_data[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      done_count <= 16'd0;
    end else if (cmd_done) begin
      done_count <= done_count + 16'd1;
    end
  end

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (req_address == ADDR_IDENTITY) begin
      register_value = IDENTITY;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (req_address == 8'(4 * (i + 1))) begin
        register_value = counters[i];
      end
    end
    if (req_address == ADDR_STALE_LOW) begin
      register_value = stale_lba[31:0];
    end
    if (req_address == ADDR_STALE_HIGH) begin
      register_value = {stale_opcode, 26'd0, stale_lba[33:32]};
    end
    if (req_address == ADDR_COMMAND) begin
      register_value = {command_busy, 15'd0, done_count};
    end
  end

  // Held without reset until the next request, because the ring side may still be sampling it
  always_ff @(posedge clk) begin
    if (strobe && !req_write) begin
      read_data <= register_value;
    end
  end

endmodule
