// ============================================================================
// ulsc_lp_bind.sv  Narrowed loads and bank write pins against frozen RTL
// ============================================================================

// Each module's checks are armed at the first edge at which its reset input is
// high, and then run at every edge at which that input is low. A start state
// from before the first reset is therefore never judged. The frozen registers
// copied here have no reset, so their copies load at every edge, in reset too.
// The counters hold the number of edges at which each check ran.

// ============================================================================
// Input registers of u_est_rx
// ============================================================================

module ulsc_lp_bind_est_rx (
  input logic         clk,
  input logic         reset,
  input logic [159:0] s_est_tdata,
  input logic [8:0]   s_est_tuser,
  input logic [4:0]   beat_count,
  input logic [4:0]   cell_slot,
  input logic         beat_valid,
  input logic         window_end,
  input logic         window_good,
  input logic [159:0] beat_data,
  input logic [4:0]   beat_index,
  input logic [7:0]   window_user
);

  logic [159:0] beat_data_frozen;
  logic [4:0]   beat_index_frozen;
  logic [7:0]   window_user_frozen;
  logic         armed       = 1'b0;
  int unsigned  beat_checks = 0;
  int unsigned  user_checks = 0;

  // Frozen input registers
  always_ff @(posedge clk) begin
    beat_data_frozen   <= s_est_tdata;
    beat_index_frozen  <= beat_count;
    window_user_frozen <= {cell_slot, s_est_tuser[2:0]};
  end

  // Armed by the first reset
  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // Square registers of u_combiner, whose gate opens on beat_valid
  always_ff @(posedge clk) begin
    if (armed && reset === 1'b0 && beat_valid === 1'b1) begin
      beat_checks <= beat_checks + 1;
      beat_data_matches: assert (beat_data == beat_data_frozen)
        else $error("beat_data %h, frozen RTL %h", beat_data, beat_data_frozen);
      beat_index_matches: assert (beat_index == beat_index_frozen)
        else $error("beat_index %0d, frozen RTL %0d", beat_index, beat_index_frozen);
    end
  end

  // User registers of u_loop and u_profile, loaded under window_end & window_good
  always_ff @(posedge clk) begin
    if (armed && reset === 1'b0 && (window_end & window_good) === 1'b1) begin
      user_checks <= user_checks + 1;
      window_user_matches: assert (window_user == window_user_frozen)
        else $error("window_user %0d, frozen RTL %0d", window_user, window_user_frozen);
    end
  end

endmodule

// ============================================================================
// E4 terms and SIR products of u_loop
// ============================================================================

module ulsc_lp_bind_loop (
  input logic        clk,
  input logic        reset,
  input logic        path_valid,
  input logic [6:0]  target,
  input logic [7:0]  sir_target,
  input logic [7:0]  sir_floor,
  input logic [2:0]  ss_step,
  input logic [3:0]  ss_period,
  input logic [11:0] acc_read,
  input logic [3:0]  count_read,
  input logic [7:0]  ss_total_read,
  input logic [7:0]  tpc_total_read,
  input logic [7:0]  window_count_read,
  input logic [15:0] peak,
  input logic [15:0] noise,
  input logic [11:0] acc_base,
  input logic [11:0] acc_kept,
  input logic [3:0]  count_kept,
  input logic [3:0]  count_next,
  input logic        period_reached,
  input logic        period_zero,
  input logic [6:0]  step_span,
  input logic [7:0]  ss_total_kept,
  input logic [7:0]  ss_total_up,
  input logic [7:0]  ss_total_down,
  input logic [7:0]  tpc_total_kept,
  input logic [7:0]  tpc_total_up,
  input logic [7:0]  tpc_total_down,
  input logic [7:0]  window_count_next,
  input logic [19:0] target_low,
  input logic [19:0] target_high,
  input logic [19:0] floor_low,
  input logic [19:0] floor_high,
  input logic        below_target,
  input logic        below_floor
);

  logic [11:0] acc_base_frozen;
  logic [11:0] acc_kept_frozen;
  logic [3:0]  count_kept_frozen;
  logic [3:0]  count_next_frozen;
  logic        period_reached_frozen;
  logic        period_zero_frozen;
  logic [6:0]  step_span_frozen;
  logic [7:0]  ss_total_kept_frozen;
  logic [7:0]  ss_total_up_frozen;
  logic [7:0]  ss_total_down_frozen;
  logic [7:0]  tpc_total_kept_frozen;
  logic [7:0]  tpc_total_up_frozen;
  logic [7:0]  tpc_total_down_frozen;
  logic [7:0]  window_count_next_frozen;
  logic [19:0] target_low_frozen;
  logic [19:0] target_high_frozen;
  logic [19:0] floor_low_frozen;
  logic [19:0] floor_high_frozen;
  logic        below_target_frozen;
  logic        below_floor_frozen;
  logic [3:0]  products_matched;
  logic        armed           = 1'b0;
  int unsigned decision_checks = 0;

  // Frozen E4 terms
  always_ff @(posedge clk) begin
    acc_base_frozen          <= acc_read - {5'd0, target};
    acc_kept_frozen          <= acc_read;
    count_kept_frozen        <= count_read;
    count_next_frozen        <= count_read + 4'd1;
    period_reached_frozen    <= count_read + 4'd1 == ss_period;
    period_zero_frozen       <= ss_period == 4'd0;
    step_span_frozen         <= ss_period * ss_step;
    ss_total_kept_frozen     <= ss_total_read;
    ss_total_up_frozen       <= ss_total_read + 8'd1;
    ss_total_down_frozen     <= ss_total_read - 8'd1;
    tpc_total_kept_frozen    <= tpc_total_read;
    tpc_total_up_frozen      <= tpc_total_read + 8'd1;
    tpc_total_down_frozen    <= tpc_total_read - 8'd1;
    window_count_next_frozen <= window_count_read + 8'd1;
  end

  // Frozen SIR products, and the compares on them
  always_ff @(posedge clk) begin
    target_low_frozen   <= noise * sir_target[3:0];
    target_high_frozen  <= noise * sir_target[7:4];
    floor_low_frozen    <= noise * sir_floor[3:0];
    floor_high_frozen   <= noise * sir_floor[7:4];
    below_target_frozen <= {6'd0, peak, 2'd0} < {4'd0, target_low_frozen} + {target_high_frozen, 4'd0};
    below_floor_frozen  <= {6'd0, peak, 2'd0} < {4'd0, floor_low_frozen} + {floor_high_frozen, 4'd0};
  end

  // Armed by the first reset
  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // The compares read the products at every edge, unconditionally, and only
  // the decision reads the compares. The products that matter are therefore
  // those of the cycle before path_valid, which this register keeps.
  always_ff @(posedge clk) begin
    products_matched <= {target_low == target_low_frozen, target_high == target_high_frozen,
                         floor_low == floor_low_frozen, floor_high == floor_high_frozen};
  end

  // E14 decision: state_wdata and command_word load under path_valid
  always_ff @(posedge clk) begin
    if (armed && reset === 1'b0 && path_valid === 1'b1) begin
      decision_checks <= decision_checks + 1;
      acc_base_matches: assert (acc_base == acc_base_frozen)
        else $error("acc_base %h, frozen RTL %h", acc_base, acc_base_frozen);
      acc_kept_matches: assert (acc_kept == acc_kept_frozen)
        else $error("acc_kept %h, frozen RTL %h", acc_kept, acc_kept_frozen);
      count_kept_matches: assert (count_kept == count_kept_frozen)
        else $error("count_kept %h, frozen RTL %h", count_kept, count_kept_frozen);
      count_next_matches: assert (count_next == count_next_frozen)
        else $error("count_next %h, frozen RTL %h", count_next, count_next_frozen);
      period_reached_matches: assert (period_reached == period_reached_frozen)
        else $error("period_reached %b, frozen RTL %b", period_reached, period_reached_frozen);
      period_zero_matches: assert (period_zero == period_zero_frozen)
        else $error("period_zero %b, frozen RTL %b", period_zero, period_zero_frozen);
      step_span_matches: assert (step_span == step_span_frozen)
        else $error("step_span %h, frozen RTL %h", step_span, step_span_frozen);
      ss_total_kept_matches: assert (ss_total_kept == ss_total_kept_frozen)
        else $error("ss_total_kept %h, frozen RTL %h", ss_total_kept, ss_total_kept_frozen);
      ss_total_up_matches: assert (ss_total_up == ss_total_up_frozen)
        else $error("ss_total_up %h, frozen RTL %h", ss_total_up, ss_total_up_frozen);
      ss_total_down_matches: assert (ss_total_down == ss_total_down_frozen)
        else $error("ss_total_down %h, frozen RTL %h", ss_total_down, ss_total_down_frozen);
      tpc_total_kept_matches: assert (tpc_total_kept == tpc_total_kept_frozen)
        else $error("tpc_total_kept %h, frozen RTL %h", tpc_total_kept, tpc_total_kept_frozen);
      tpc_total_up_matches: assert (tpc_total_up == tpc_total_up_frozen)
        else $error("tpc_total_up %h, frozen RTL %h", tpc_total_up, tpc_total_up_frozen);
      tpc_total_down_matches: assert (tpc_total_down == tpc_total_down_frozen)
        else $error("tpc_total_down %h, frozen RTL %h", tpc_total_down, tpc_total_down_frozen);
      window_count_next_matches: assert (window_count_next == window_count_next_frozen)
        else $error("window_count_next %h, frozen RTL %h", window_count_next, window_count_next_frozen);
      target_low_matches: assert (products_matched[3])
        else $error("target_low differed from the frozen RTL before the decision");
      target_high_matches: assert (products_matched[2])
        else $error("target_high differed from the frozen RTL before the decision");
      floor_low_matches: assert (products_matched[1])
        else $error("floor_low differed from the frozen RTL before the decision");
      floor_high_matches: assert (products_matched[0])
        else $error("floor_high differed from the frozen RTL before the decision");
      below_target_matches: assert (below_target == below_target_frozen)
        else $error("below_target %b, frozen RTL %b", below_target, below_target_frozen);
      below_floor_matches: assert (below_floor == below_floor_frozen)
        else $error("below_floor %b, frozen RTL %b", below_floor, below_floor_frozen);
    end
  end

endmodule

// ============================================================================
// Write pin of each profile bank, in its slice
// ============================================================================

// The frozen RTL drives the macro's write pin with the slice's bank_write, the shared line of u_profile
// (init_active | write_pending | (~read_pending & oam_write)), which the patch leaves as it is. At every edge at
// which the bank is enabled the pin must equal that line. The pin is taken at the net that the wrapper's write port
// reads, since the wrapper and the macro are kept apart as modules.
module ulsc_lp_bind_slice (
  input logic clk,
  input logic bank_enable,
  input logic bank_write,
  input logic bank_write_pin
);

  int unsigned write_checks = 0;

  always_ff @(posedge clk) begin
    if (bank_enable === 1'b1) begin
      write_checks <= write_checks + 1;
      write_pin_matches: assert (bank_write_pin === bank_write)
        else $error("profile bank write pin %b, frozen RTL %b", bank_write_pin, bank_write);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind ulsc_est_rx ulsc_lp_bind_est_rx u_lp_bind (.*);

bind ulsc_loop ulsc_lp_bind_loop u_lp_bind (.*);

bind ulsc_profile_slice ulsc_lp_bind_slice u_lp_bind (.*);
