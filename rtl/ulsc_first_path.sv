// ============================================================================
// ulsc_first_path.sv  First path and parabolic interpolation
// ============================================================================

module ulsc_first_path #(
  parameter int SEARCH_SPAN = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         above_valid,
  input  logic [31:0]  above,
  output logic         first_valid,
  output logic [4:0]   first_lane,
  input  logic         neighbours_valid,
  input  logic [15:0]  neighbour_low,
  input  logic [15:0]  neighbour_mid,
  input  logic [15:0]  neighbour_high,
  output logic         path_valid,
  output logic [6:0]   position,
  output logic         no_path
);

  // ==========================================================================
  // Earliest lane above the threshold (E10)
  // ==========================================================================

  logic [4:0] lane_next;
  logic       found;
  logic       first_clk;

  always_comb begin
    lane_next = 5'd0;
    for (int l = SEARCH_SPAN - 1; l >= 0; l--) begin
      if (above[l]) begin
        lane_next = 5'(l);
      end
    end
  end

  ulsc_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (above_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_lane <= lane_next;
    found      <= above[SEARCH_SPAN-1:0] != '0;
  end

  // ==========================================================================
  // Numerator and denominator (E12)
  // ==========================================================================

  logic signed [16:0] slope_next;
  logic        [15:0] slope_size;
  logic               slope_negative;
  logic signed [17:0] curvature;
  logic               interp_valid;
  logic               interp_clk;

  assign slope_next = $signed({1'b0, neighbour_high}) - $signed({1'b0, neighbour_low});

  ulsc_clock_gate u_gate_interp (
    .clk       (clk),
    .enable    (neighbours_valid),
    .scan_en   (scan_en),
    .gated_clk (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    slope_size     <= 16'(slope_next[16] ? -slope_next : slope_next);
    slope_negative <= slope_next[16];
    curvature      <= $signed({1'b0, neighbour_mid, 1'b0}) - $signed({2'b0, neighbour_low}) - $signed({2'b0, neighbour_high});
  end

  // ==========================================================================
  // Position (E13)
  // ==========================================================================

  logic        end_lane;
  logic        concave;
  logic [17:0] slope_scaled;
  logic [18:0] curvature_triple;
  logic        near;
  logic        middle;
  logic [2:0]  offset;
  logic        position_clk;

  // no path leaves first_lane at 0, an end lane, so the position is 0
  assign end_lane         = (first_lane == 5'd0) | (first_lane == 5'(SEARCH_SPAN - 1));
  assign concave          = ~curvature[17] & (curvature != 18'sd0);
  assign slope_scaled     = {slope_size, 2'b00};
  assign curvature_triple = 19'(curvature[16:0]) + {1'b0, curvature[16:0], 1'b0};
  assign near             = slope_scaled < 18'(curvature[16:0]);
  assign middle           = 19'(slope_scaled) < curvature_triple;

  always_comb begin
    if (end_lane | ~concave | near) begin
      offset = 3'sd0;
    end else if (middle) begin
      offset = slope_negative ? -3'sd1 : 3'sd1;
    end else begin
      offset = slope_negative ? -3'sd2 : 3'sd2;
    end
  end

  ulsc_clock_gate u_gate_position (
    .clk       (clk),
    .enable    (interp_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= {first_lane, 2'b00} + {{4{offset[2]}}, offset};
    no_path  <= ~found;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      first_valid  <= 1'b0;
      interp_valid <= 1'b0;
      path_valid   <= 1'b0;
    end else begin
      first_valid  <= above_valid;
      interp_valid <= neighbours_valid;
      path_valid   <= interp_valid;
    end
  end

endmodule
