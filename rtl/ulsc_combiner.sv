// ============================================================================
// ulsc_combiner.sv  Antenna power sum, shift and saturation
// ============================================================================

module ulsc_combiner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [4:0]   beat_index,
  input  logic [159:0] beat_data,
  input  logic [2:0]   power_shift,
  output logic         power_valid,
  output logic [4:0]   power_index,
  output logic [15:0]  power
);

  localparam int COMPONENTS = 16;

  // ==========================================================================
  // Squares (E1)
  // ==========================================================================

  // bit 1 of a square is always zero and is not stored
  logic                        square_valid;
  logic [4:0]                  square_index;
  logic [COMPONENTS-1:0][17:0] square;
  logic                        square_clk;
  logic [2:0]                  power_shift_copy;

  ulsc_clock_gate u_gate_square (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_square
    logic [18:0] component;
    logic [18:0] product;

    assign component = {{9{beat_data[10*c+9]}}, beat_data[10*c +: 10]};
    assign product   = component * component;

    always_ff @(posedge square_clk) begin
      square[c] <= {product[18:2], product[0]};
    end
  end

  // POWER_SHIFT is sampled with each beat at E1, so that the shifter's paths start nearby
  always_ff @(posedge square_clk) begin
    square_index <= beat_index;
    power_shift_copy <= power_shift;
  end

  // ==========================================================================
  // Sum, shift and saturation (E2)
  // ==========================================================================

  logic [22:0] total;
  logic [22:0] shifted;
  logic        power_clk;

  always_comb begin
    total = 23'd0;
    for (int c = 0; c < COMPONENTS; c++) begin
      total = total + 23'({square[c][17:1], 1'b0, square[c][0]});
    end
  end

  assign shifted = total >> power_shift_copy;

  ulsc_clock_gate u_gate_power (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power_index <= square_index;
    power       <= (shifted[22:16] != 7'd0) ? 16'hFFFF : shifted[15:0];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      square_valid <= 1'b0;
      power_valid  <= 1'b0;
    end else begin
      square_valid <= beat_valid;
      power_valid  <= square_valid;
    end
  end

endmodule
