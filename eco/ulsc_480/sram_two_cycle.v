// ============================================================================
// sram_two_cycle.v  512-deep SRAM models with two-cycle reads
// ============================================================================

// The kit's model shows read data right after the read edge, so a read
// register that loads one edge early still takes the right word. These models
// drive the inverted word until the edge after the read, and an access at that
// edge spoils the read, so both faults reach the outputs in simulation.

// ============================================================================
// Array and read timing
// ============================================================================

module sram_two_cycle_core #(
  parameter DATA_WIDTH    = 64,
  parameter ADDRESS_WIDTH = 9
) (
  input  wire                     clk,
  input  wire                     men,
  input  wire                     wen,
  input  wire                     ren,
  input  wire [ADDRESS_WIDTH-1:0] address,
  input  wire [DATA_WIDTH-1:0]    din,
  input  wire [DATA_WIDTH-1:0]    bit_mask,
  output wire [DATA_WIDTH-1:0]    dout
);

  reg [DATA_WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];
  reg [DATA_WIDTH-1:0] dout_register;
  reg [DATA_WIDTH-1:0] read_word;
  reg                  settling;

  wire                  write  = men & wen;
  wire                  read   = men & ren;
  wire [DATA_WIDTH-1:0] merged = (memory[address] & ~bit_mask) | (din & bit_mask);

  // write, with write-through when REN is also high
  always @(posedge clk) begin
    if (write) begin
      memory[address] <= merged;
    end
  end

  // read word valid from the second edge
  always @(posedge clk) begin
    if (read) begin
      read_word     <= write ? merged : memory[address];
      dout_register <= ~(write ? merged : memory[address]);
      settling      <= 1'b1;
    end else if (settling) begin
      dout_register <= men ? ~read_word : read_word;
      settling      <= 1'b0;
    end
  end

  assign dout = dout_register;

endmodule

// ============================================================================
// Macros
// ============================================================================

// The BIST port takes over when A_BIST_EN is high, as in the kit's model
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_two_cycle_core #(
    .DATA_WIDTH    (64),
    .ADDRESS_WIDTH (9)
  ) u_core (
    .clk      (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men      (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen      (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren      (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din      (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bit_mask (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout     (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_two_cycle_core #(
    .DATA_WIDTH    (32),
    .ADDRESS_WIDTH (9)
  ) u_core (
    .clk      (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men      (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen      (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren      (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din      (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bit_mask (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout     (A_DOUT)
  );

endmodule
