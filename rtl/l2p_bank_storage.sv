// Group storage of one bank in four SRAM macros, shared by lookups and engine accesses.
module l2p_bank_storage
  import l2p_pkg::*;
#(
  localparam int MACROS = SLOTS * SEGMENT_EXTENTS * EXTENT_W / (SRAM_WORDS * SRAM_DATA_W),
  localparam int LANE_MACROS = GROUP_W / SRAM_DATA_W,  // macros that hold one group
  localparam int LANES = MACROS / LANE_MACROS
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // LOOKUP
  input  logic [LANES-1:0]                   lookup_lane,
  input  logic [SRAM_ADDR_W-1:0]             lookup_address,

  // ENGINE
  input  logic [LANES-1:0]                   engine_lane,
  input  logic                               engine_write,
  input  logic [SRAM_ADDR_W-1:0]             engine_address,
  input  logic [GROUP_W-1:0]                 engine_data,

  // READ DATA
  output logic [MACROS-1:0][SRAM_DATA_W-1:0] read_data
);

  logic [MACROS-1:0]                   macro_enable;
  logic [MACROS-1:0]                   macro_write;
  logic [MACROS-1:0][SRAM_ADDR_W-1:0]  macro_address;

  // LANE ARBITRATION
  // A lookup takes its lane outright, and the engine access in the same lane waits.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_enable[m] = lookup_lane[m / LANE_MACROS] || engine_lane[m / LANE_MACROS];
      macro_write[m] = engine_lane[m / LANE_MACROS] && engine_write && !lookup_lane[m / LANE_MACROS];
      macro_address[m] = lookup_lane[m / LANE_MACROS] ? lookup_address : engine_address;
    end
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    l2p_sram u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (engine_data[(m % LANE_MACROS)*SRAM_DATA_W +: SRAM_DATA_W]),
      .read_data  (read_data[m])
    );
  end

  // CHECKS
  lane_single: assert property (@(posedge clk) disable iff (!rst_n) (lookup_lane & (lookup_lane - 1'b1)) == '0);

endmodule
