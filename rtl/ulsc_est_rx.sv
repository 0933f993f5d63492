// ============================================================================
// ulsc_est_rx.sv  Estimate input register and window checks
// ============================================================================

module ulsc_est_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_busy,
  input  logic         s_est_tvalid,
  output logic         s_est_tready,
  input  logic [159:0] s_est_tdata,
  input  logic [8:0]   s_est_tuser,
  input  logic         s_est_tlast,
  output logic         beat_valid,
  output logic [4:0]   beat_index,
  output logic [159:0] beat_data,
  output logic         window_end,
  output logic         window_good,
  output logic [7:0]   window_user,
  output logic         range_drop,
  output logic         frame_error
);

  localparam logic [4:0] LAST_BEAT = 5'd31;
  localparam logic [2:0] CELL_MAX  = 3'd5;
  localparam logic [2:0] SLOT_MAX  = 3'd4;

  logic       accept;
  logic       taken;
  logic       last;
  logic       synced;
  logic [4:0] beat_count;
  logic       overlong;
  logic       user_changed;
  logic [8:0] first_user;
  logic       same_user;
  logic       framed;
  logic       in_range;
  logic [2:0] cell_number;
  logic [2:0] slot_number;
  logic [4:0] cell_slot;

  assign accept = s_est_tvalid & s_est_tready;
  assign taken  = accept & synced;
  assign last   = taken & s_est_tlast;

  // ready
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      s_est_tready <= 1'b0;
    end else begin
      s_est_tready <= ~core_busy;
    end
  end

  // input register
  assign cell_number = s_est_tuser[8:6];
  assign slot_number = s_est_tuser[5:3];
  assign cell_slot   = {cell_number, 2'b00} + {2'b00, cell_number} + {2'b00, slot_number};

  // loaded every cycle, qualified by beat_valid and window_end
  always_ff @(posedge clk) begin
    beat_data   <= s_est_tdata;
    beat_index  <= beat_count;
    window_user <= {cell_slot, s_est_tuser[2:0]};
  end

  always_ff @(posedge clk) begin
    if (accept & (beat_count == 5'd0)) begin
      first_user <= s_est_tuser;
    end
  end

  // window checks
  assign same_user = s_est_tuser == first_user;
  assign framed    = (beat_count == LAST_BEAT) & ~overlong & ~user_changed & same_user;
  assign in_range  = (cell_number <= CELL_MAX) & (slot_number <= SLOT_MAX);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      synced       <= 1'b0;
      beat_count   <= 5'd0;
      overlong     <= 1'b0;
      user_changed <= 1'b0;
    end else if (accept & ~synced) begin
      synced       <= s_est_tlast;
    end else if (last) begin
      beat_count   <= 5'd0;
      overlong     <= 1'b0;
      user_changed <= 1'b0;
    end else if (taken) begin
      beat_count   <= beat_count + 5'd1;
      overlong     <= overlong | (beat_count == LAST_BEAT);
      user_changed <= user_changed | ((beat_count != 5'd0) & ~same_user);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat_valid  <= 1'b0;
      window_end  <= 1'b0;
      window_good <= 1'b0;
      range_drop  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat_valid  <= taken;
      window_end  <= last;
      window_good <= last & framed & in_range;
      range_drop  <= last & framed & ~in_range;
      frame_error <= last & ~framed;
    end
  end

endmodule
