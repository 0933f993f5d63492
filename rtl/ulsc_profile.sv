// ============================================================================
// ulsc_profile.sv  Profile slices, bank schedule and OAM reads
// ============================================================================

module ulsc_profile #(
  parameter int SEARCH_SPAN = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         power_valid,
  input  logic [4:0]   power_index,
  input  logic [15:0]  power,
  input  logic         window_end,
  input  logic         window_good,
  input  logic [7:0]   window_user,
  input  logic [2:0]   alpha,
  input  logic         init_active,
  input  logic [7:0]   init_address,
  output logic         partial_valid,
  output logic [127:0] partial_max,
  output logic [39:0]  partial_lane,
  output logic [143:0] partial_sum,
  input  logic         threshold_valid,
  input  logic [19:0]  threshold,
  output logic         above_valid,
  output logic [31:0]  above,
  input  logic         first_valid,
  input  logic [4:0]   first_lane,
  output logic         neighbours_valid,
  output logic [15:0]  neighbour_low,
  output logic [15:0]  neighbour_mid,
  output logic [15:0]  neighbour_high,
  input  logic         oam_request,
  input  logic         oam_write,
  input  logic [2:0]   oam_bank,
  input  logic [7:0]   oam_address,
  input  logic         oam_word_select,
  input  logic [31:0]  oam_wdata,
  input  logic [3:0]   oam_wstrb,
  output logic         oam_done,
  output logic [31:0]  oam_rdata
);

  localparam int BANKS    = 8;
  localparam int CHANNELS = 2;

  // ==========================================================================
  // Power broadcast (E3)
  // ==========================================================================

  logic        broadcast_valid;
  logic [4:0]  broadcast_index;
  logic [15:0] broadcast_power;
  logic        broadcast_clk;

  ulsc_clock_gate u_gate_broadcast (
    .clk       (clk),
    .enable    (power_valid),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= power_valid;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    broadcast_index <= power_index;
    broadcast_power <= power;
  end

  // ==========================================================================
  // Window pipeline (E1 to E6)
  // ==========================================================================

  logic       window_start;
  logic       read_pending;
  logic       old_pending;
  logic       window_pending;
  logic       update_pending;
  logic       write_pending;
  logic [7:0] user_address;
  logic       user_clk;

  assign window_start = window_end & window_good;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      read_pending   <= 1'b0;
      old_pending    <= 1'b0;
      window_pending <= 1'b0;
      update_pending <= 1'b0;
      write_pending  <= 1'b0;
      partial_valid  <= 1'b0;
    end else begin
      read_pending   <= window_start;
      old_pending    <= read_pending;
      window_pending <= old_pending;
      update_pending <= window_pending;
      write_pending  <= update_pending;
      partial_valid  <= write_pending;
    end
  end

  ulsc_clock_gate u_gate_user (
    .clk       (clk),
    .enable    (window_start),
    .scan_en   (scan_en),
    .gated_clk (user_clk)
  );

  always_ff @(posedge user_clk) begin
    user_address <= window_user;
  end

  // ==========================================================================
  // Bank schedule
  // ==========================================================================

  logic        pipeline_access;
  logic        oam_hold;
  logic        oam_go;
  logic        oam_issued;
  logic        oam_captured;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [31:0] bank_wdata;
  logic [7:0]  bank_byte_mask;

  assign pipeline_access = read_pending | write_pending;

  // OAM write to the user in flight waits for its E6 write-back
  assign oam_hold = oam_write & (old_pending | window_pending | update_pending) & (oam_address == user_address);
  assign oam_go   = oam_request & ~oam_issued & ~oam_captured & ~oam_done & ~init_active & ~pipeline_access & ~oam_hold;

  // OAM read: macro, slice register, channel register
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      oam_issued   <= 1'b0;
      oam_captured <= 1'b0;
      oam_done     <= 1'b0;
    end else begin
      oam_issued   <= oam_go & ~oam_write;
      oam_captured <= oam_issued;
      oam_done     <= (oam_go & oam_write) | oam_captured;
    end
  end

  assign bank_write   = init_active | write_pending | (~read_pending & oam_write);
  assign bank_address = init_active ? init_address : (pipeline_access ? user_address : oam_address);
  assign bank_wdata   = init_active ? 32'd0 : oam_wdata;

  // bit i writes byte i of the entry
  always_comb begin
    if (init_active | write_pending) begin
      bank_byte_mask = 8'hFF;
    end else if (oam_word_select) begin
      bank_byte_mask = {oam_wstrb, 4'h0};
    end else begin
      bank_byte_mask = {4'h0, oam_wstrb};
    end
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [BANKS-1:0][15:0] slice_max;
  logic [BANKS-1:0][1:0]  slice_field;
  logic [BANKS-1:0][17:0] slice_sum;
  logic [BANKS-1:0][3:0]  slice_above;
  logic [BANKS-1:0][15:0] slice_neighbour;
  logic [BANKS-1:0][31:0] slice_oam_rdata;

  // Dither register, one copy in each channel so that no dither bit crosses
  // the corridor. Both copies start from the same seed and advance at E5 of
  // every good window. They stay on the free clock so that a reset held from
  // power-up still loads them at the next edge.
  localparam logic [31:0] DITHER_RESET = 32'h9E3779B9;

  logic [CHANNELS-1:0][31:0] dither_state;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_dither
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        dither_state[c] <= DITHER_RESET;
      end else if (update_pending) begin
        dither_state[c] <= {dither_state[c][30:0], dither_state[c][31] ^ dither_state[c][21] ^ dither_state[c][1] ^ dither_state[c][0]};
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    logic bank_enable;
    logic oam_capture;

    assign bank_enable = init_active | pipeline_access | (oam_go & (oam_bank == 3'(b)));
    assign oam_capture = oam_issued & (oam_bank == 3'(b));

    ulsc_profile_slice #(
      .BANK        (b),
      .SEARCH_SPAN (SEARCH_SPAN)
    ) u_slice (
      .clk              (clk),
      .scan_en          (scan_en),
      .sample_valid     (broadcast_valid),
      .sample_index     (broadcast_index),
      .sample           (broadcast_power),
      .old_load         (old_pending),
      .update_load      (update_pending),
      .alpha            (alpha),
      .dither_state     (dither_state[b / 4]),
      .bank_enable      (bank_enable),
      .bank_write       (bank_write),
      .bank_address     (bank_address),
      .bank_write_lanes (write_pending),
      .bank_wdata       (bank_wdata),
      .bank_byte_mask   (bank_byte_mask),
      .partial_load     (write_pending),
      .partial_max      (slice_max[b]),
      .partial_field    (slice_field[b]),
      .partial_sum      (slice_sum[b]),
      .compare_load     (threshold_valid),
      .threshold        (threshold),
      .above            (slice_above[b]),
      .first_lane       (first_lane),
      .neighbour        (slice_neighbour[b]),
      .oam_capture      (oam_capture),
      .oam_word_select  (oam_word_select),
      .oam_rdata        (slice_oam_rdata[b])
    );

    assign partial_max[16*b +: 16] = slice_max[b];
    assign partial_lane[5*b +: 5]  = {slice_field[b], 3'(b)};
    assign partial_sum[18*b +: 18] = slice_sum[b];

    for (genvar k = 0; k < 4; k++) begin : g_above
      assign above[8*k + b] = slice_above[b][k];
    end
  end

  // ==========================================================================
  // OAM read data
  // ==========================================================================

  // Each channel reduces its own four slices into a register of its own, so
  // one word per channel leaves it
  logic [CHANNELS-1:0][31:0] channel_rdata;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        channel_load;
    logic        channel_clk;
    logic [31:0] channel_word;
    logic [31:0] channel_register;

    assign channel_load = oam_captured & (oam_bank[2] == 1'(c));

    always_comb begin
      channel_word = '0;
      for (int b = 4 * c; b < 4 * c + 4; b++) begin
        channel_word = channel_word | (slice_oam_rdata[b] & {32{oam_bank[1:0] == 2'(b)}});
      end
    end

    ulsc_clock_gate u_gate_channel (
      .clk       (clk),
      .enable    (channel_load),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_register <= channel_word;
    end

    assign channel_rdata[c] = channel_register;
  end

  assign oam_rdata = oam_bank[2] ? channel_rdata[1] : channel_rdata[0];

  // ==========================================================================
  // Compares (E9) and neighbour fetch (E11)
  // ==========================================================================

  logic [2:0]  bank_low;
  logic [2:0]  bank_high;
  logic        neighbour_clk;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      above_valid      <= 1'b0;
      neighbours_valid <= 1'b0;
    end else begin
      above_valid      <= threshold_valid;
      neighbours_valid <= first_valid;
    end
  end

  assign bank_low  = first_lane[2:0] - 3'd1;
  assign bank_high = first_lane[2:0] + 3'd1;

  ulsc_clock_gate u_gate_neighbour (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (neighbour_clk)
  );

  // lanes -1 and SEARCH_SPAN do not exist
  always_ff @(posedge neighbour_clk) begin
    neighbour_low  <= (first_lane == 5'd0) ? 16'd0 : slice_neighbour[bank_low];
    neighbour_mid  <= slice_neighbour[first_lane[2:0]];
    neighbour_high <= (first_lane == 5'(SEARCH_SPAN - 1)) ? 16'd0 : slice_neighbour[bank_high];
  end

endmodule
