// ============================================================================
// ulsc_peak.sv  Peak, noise floor and threshold
// ============================================================================

module ulsc_peak #(
  parameter int SEARCH_SPAN = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         partial_valid,
  input  logic [127:0] partial_max,
  input  logic [39:0]  partial_lane,
  input  logic [143:0] partial_sum,
  input  logic [3:0]   peak_fraction,
  input  logic [5:0]   noise_fraction,
  output logic         threshold_valid,
  output logic [19:0]  threshold,
  output logic [15:0]  peak,
  output logic [4:0]   peak_lane,
  output logic [15:0]  noise
);

  localparam int BANKS       = 8;
  localparam int NOISE_SCALE = (2048 + SEARCH_SPAN) / (2 * SEARCH_SPAN);

  // ==========================================================================
  // Peak and scaled lane sum (E7)
  // ==========================================================================

  // key = {maximum, inverted lane}, so the earlier lane wins a tie
  logic [BANKS-1:0][20:0] key;
  logic [BANKS-1:0]       winner;
  logic [15:0]            peak_next;
  logic [4:0]             lane_next;
  logic [20:0]            total;
  logic [26:0]            scaled;
  logic                   level_valid;
  logic [16:0]            level;
  logic [3:0]             peak_fraction_copy;
  logic [5:0]             noise_fraction_copy;
  logic                   peak_clk;

  for (genvar i = 0; i < BANKS; i++) begin : g_key
    assign key[i] = {partial_max[16*i +: 16], ~partial_lane[5*i +: 5]};
  end

  // all pairs at once, one compare deep; keys differ, so one key wins
  logic [BANKS-1:0][BANKS-1:0] beats;

  always_comb begin
    beats = '1;
    for (int i = 0; i < BANKS; i++) begin
      for (int j = i + 1; j < BANKS; j++) begin
        beats[i][j] = key[i] > key[j];
        beats[j][i] = ~beats[i][j];
      end
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_winner
    assign winner[i] = &beats[i];
  end

  always_comb begin
    peak_next = 16'd0;
    lane_next = 5'd0;
    for (int i = 0; i < BANKS; i++) begin
      peak_next = peak_next | (partial_max[16*i +: 16] & {16{winner[i]}});
      lane_next = lane_next | (partial_lane[5*i +: 5] & {5{winner[i]}});
    end
  end

  always_comb begin
    total = 21'd0;
    for (int i = 0; i < BANKS; i++) begin
      total = total + 21'(partial_sum[18*i +: 18]);
    end
  end

  assign scaled = 27'(total) * 27'(NOISE_SCALE);

  ulsc_clock_gate u_gate_peak (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  // CONTROL fractions are sampled here at E7, so that the E8 paths start nearby
  always_ff @(posedge peak_clk) begin
    peak                <= peak_next;
    peak_lane           <= lane_next;
    level               <= 17'(scaled >> 10);
    peak_fraction_copy  <= peak_fraction;
    noise_fraction_copy <= noise_fraction;
  end

  // ==========================================================================
  // Noise floor and threshold (E8)
  // ==========================================================================

  logic [15:0] noise_next;
  logic [19:0] peak_scaled;
  logic [19:0] noise_scaled;
  logic        threshold_clk;

  assign noise_next   = level[16] ? 16'hFFFF : level[15:0];
  assign peak_scaled  = 20'((20'(peak) * 20'(peak_fraction_copy)) >> 4);
  assign noise_scaled = 20'((22'(noise_next) * 22'(noise_fraction_copy)) >> 2);

  ulsc_clock_gate u_gate_threshold (
    .clk       (clk),
    .enable    (level_valid),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    noise     <= noise_next;
    threshold <= (noise_scaled > peak_scaled) ? noise_scaled : peak_scaled;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      level_valid     <= 1'b0;
      threshold_valid <= 1'b0;
    end else begin
      level_valid     <= partial_valid;
      threshold_valid <= level_valid;
    end
  end

endmodule
