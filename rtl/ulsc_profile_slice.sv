// ============================================================================
// ulsc_profile_slice.sv  Profile bank with its lanes
// ============================================================================

module ulsc_profile_slice #(
  parameter  int BANK        = 0,
  parameter  int SEARCH_SPAN = 32,
  localparam int LANES       = (SEARCH_SPAN - BANK + 7) / 8
) (
  input  logic         clk,
  input  logic         scan_en,

  // power broadcast
  input  logic         sample_valid,
  input  logic [4:0]   sample_index,
  input  logic [15:0]  sample,

  // lane update
  input  logic         old_load,
  input  logic         update_load,
  input  logic [2:0]   alpha,
  input  logic [31:0]  dither_state,

  // bank port
  input  logic         bank_enable,
  input  logic         bank_write,
  input  logic [7:0]   bank_address,
  input  logic         bank_write_lanes,
  input  logic [31:0]  bank_wdata,
  input  logic [7:0]   bank_byte_mask,

  // partial maximum and sum
  input  logic         partial_load,
  output logic [15:0]  partial_max,
  output logic [1:0]   partial_field,
  output logic [17:0]  partial_sum,

  // threshold compares
  input  logic         compare_load,
  input  logic [19:0]  threshold,
  output logic [3:0]   above,

  // neighbour fetch
  input  logic [4:0]   first_lane,
  output logic [15:0]  neighbour,

  // OAM read
  input  logic         oam_capture,
  input  logic         oam_word_select,
  output logic [31:0]  oam_rdata
);

  localparam int          FIELDS       = 4;

  logic [63:0]             rdata;
  logic [63:0]             lane_wdata;
  logic [63:0]             write_data;
  logic [63:0]             write_mask;
  logic [2:0]              align;
  logic [2:0]              align_next;
  logic [FIELDS-1:0][15:0] new_value;
  logic                    old_clk;
  logic                    update_clk;
  logic                    partial_clk;
  logic                    compare_clk;
  logic                    oam_clk;

  // lanes
  for (genvar k = 0; k < FIELDS; k++) begin : g_lane
    localparam int LANE = BANK + 8 * k;

    if (k < LANES) begin : g_live
      logic        window_enable;
      logic        window_clk;
      logic [15:0] window_value;
      logic [15:0] old_value;
      logic [6:0]  dither_bits;
      logic [6:0]  dither;
      logic [15:0] update_value;
      logic [22:0] term_old;
      logic [22:0] term_sample;
      logic [22:0] term_minus;
      logic [22:0] save_sum;
      logic [21:0] save_carry;
      logic        above_value;

      // window register, loaded at its beat
      assign window_enable = sample_valid & (sample_index == 5'(LANE));

      ulsc_clock_gate u_gate_window (
        .clk       (clk),
        .enable    (window_enable),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
      );

      always_ff @(posedge window_clk) begin
        window_value <= sample;
      end

      // state rotated right by the lane number
      assign dither_bits = 7'({dither_state, dither_state} >> LANE);

      // old profile, and the dither already scaled by 2^(7 - alpha)
      always_ff @(posedge old_clk) begin
        old_value <= rdata[16*k +: 16];
        dither    <= 7'(dither_bits << align_next);
      end

      // The sum old x 2^7 + (sample + dither - old) x 2^(7 - alpha) holds the new lane
      // in bits 22:7, so no shifter follows the adder. The spare carry bit adds the 1
      // that completes the negation of old.
      assign term_old    = {old_value, dither};
      assign term_sample = 23'(window_value) << align;
      assign term_minus  = ~(23'(old_value) << align);
      assign save_sum    = term_old ^ term_sample ^ term_minus;
      assign save_carry  = (term_old[21:0] & term_sample[21:0]) | (term_old[21:0] & term_minus[21:0]) | (term_sample[21:0] & term_minus[21:0]);

      always_ff @(posedge update_clk) begin
        update_value <= 16'((save_sum + {save_carry, 1'b1}) >> 7);
      end

      // threshold compare
      always_ff @(posedge compare_clk) begin
        above_value <= {4'd0, update_value} > threshold;
      end

      assign new_value[k]           = update_value;
      assign lane_wdata[16*k +: 16] = update_value;
      assign above[k]               = above_value;
    end else begin : g_absent
      assign new_value[k]           = '0;
      assign lane_wdata[16*k +: 16] = '0;
      assign above[k]               = 1'b0;
    end
  end

  // 7 - ALPHA, sampled at E3 with the old profile so that the update starts nearby
  assign align_next = ~alpha;

  always_ff @(posedge old_clk) begin
    align <= align_next;
  end

  // read and update registers, once a window
  ulsc_clock_gate u_gate_old (
    .clk       (clk),
    .enable    (old_load),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  ulsc_clock_gate u_gate_update (
    .clk       (clk),
    .enable    (update_load),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  ulsc_clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (compare_load),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  // bank, with the OAM word on both halves and the strobes in the byte mask
  assign write_data = bank_write_lanes ? lane_wdata : {bank_wdata, bank_wdata};

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign write_mask[8*i +: 8] = {8{bank_byte_mask[i]}};
  end

  ulsc_sram_256x64 u_bank (
    .clk     (clk),
    .enable  (bank_enable),
    .write   (bank_write),
    .address (bank_address),
    .wdata   (write_data),
    .wmask   (write_mask),
    .rdata   (rdata)
  );

  // OAM read register
  ulsc_clock_gate u_gate_oam (
    .clk       (clk),
    .enable    (oam_capture),
    .scan_en   (scan_en),
    .gated_clk (oam_clk)
  );

  logic [63:0] oam_entry;

  always_ff @(posedge oam_clk) begin
    oam_entry <= rdata;
  end

  assign oam_rdata = oam_word_select ? oam_entry[63:32] : oam_entry[31:0];

  // partial maximum, earliest field on a tie
  logic        pick_1;
  logic        pick_3;
  logic        pick_high;
  logic [15:0] max_low;
  logic [15:0] max_high;
  logic [17:0] sum_next;

  assign pick_1    = new_value[1] > new_value[0];
  assign pick_3    = new_value[3] > new_value[2];
  assign max_low   = pick_1 ? new_value[1] : new_value[0];
  assign max_high  = pick_3 ? new_value[3] : new_value[2];
  assign pick_high = max_high > max_low;
  assign sum_next  = 18'(new_value[0]) + 18'(new_value[1]) + 18'(new_value[2]) + 18'(new_value[3]);

  ulsc_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (partial_load),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_max   <= pick_high ? max_high : max_low;
    partial_field <= pick_high ? {1'b1, pick_3} : {1'b0, pick_1};
    partial_sum   <= sum_next;
  end

  // neighbour fetch: at most one of lanes f-1, f, f+1 is in this bank
  logic [4:0] lane_low;
  logic [4:0] lane_high;
  logic [1:0] neighbour_field;

  assign lane_low  = first_lane - 5'd1;
  assign lane_high = first_lane + 5'd1;

  always_comb begin
    if (first_lane[2:0] == 3'(BANK)) begin
      neighbour_field = first_lane[4:3];
    end else if (lane_low[2:0] == 3'(BANK)) begin
      neighbour_field = lane_low[4:3];
    end else begin
      neighbour_field = 2'(lane_high >> 3);
    end
  end

  assign neighbour = new_value[neighbour_field];

endmodule
