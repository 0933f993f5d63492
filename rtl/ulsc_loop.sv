// ============================================================================
// ulsc_loop.sv  per-user timing loop, SS and TPC decision
// ============================================================================

module ulsc_loop (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        window_end,
  input  logic        window_good,
  input  logic [7:0]  window_user,
  input  logic [15:0] peak,
  input  logic [15:0] noise,
  input  logic        path_valid,
  input  logic [6:0]  position,
  input  logic        no_path,
  input  logic        fifo_full,
  output logic        command_push,
  output logic [15:0] command_word,
  output logic        command_drop,
  output logic [7:0]  user_address,
  input  logic        oam_request,
  input  logic        oam_write,
  input  logic        oam_state,
  input  logic [7:0]  oam_address,
  input  logic        oam_word_select,
  input  logic [31:0] oam_wdata,
  input  logic [3:0]  oam_wstrb,
  output logic        oam_done,
  output logic [31:0] oam_rdata
);

  localparam logic [1:0] SS_HOLD    = 2'd0;
  localparam logic [1:0] SS_ADVANCE = 2'd1;
  localparam logic [1:0] SS_RETARD  = 2'd2;

  // ==========================================================================
  // Window capture and bank reads
  // ==========================================================================

  logic        read_request;
  logic        read_capture;
  logic        hold_active;
  logic        decided;
  logic        state_write;
  logic [7:0]  user;

  // read_request marks the cycle before E2, read_capture the cycle before E3
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      read_request <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_request <= window_end & window_good;
      read_capture <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (window_end & window_good) begin
      user <= window_user;
    end
  end

  assign user_address = user;

  // OAM state writes to this user wait from E2 until the E15 write-back
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      hold_active <= 1'b0;
    end else if (decided) begin
      hold_active <= 1'b0;
    end else if (read_request) begin
      hold_active <= 1'b1;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic        oam_issued;
  logic        oam_idle;
  logic [63:0] oam_entry_wdata;
  logic [63:0] oam_entry_wmask;
  logic        state_hold;
  logic        config_oam_issue;
  logic        state_oam_issue;
  logic        config_enable;
  logic        config_write;
  logic [7:0]  config_address;
  logic [63:0] config_wdata;
  logic [63:0] config_wmask;
  logic [63:0] config_rdata;
  logic        state_enable;
  logic        state_write_pin;
  logic        state_pipeline;
  logic [7:0]  state_address;
  logic [63:0] state_wdata;
  logic [63:0] state_wdata_pin;
  logic [63:0] state_wmask;
  logic [63:0] state_rdata;

  assign oam_idle         = ~oam_issued & ~oam_done;
  assign state_hold       = oam_write & hold_active & (oam_address == user);
  assign config_oam_issue = oam_idle & oam_request & ~oam_state & ~read_request;
  assign state_oam_issue  = oam_idle & oam_request & oam_state & ~read_request & ~state_write & ~state_hold;

  // OAM word on both halves, its strobes on the selected half
  assign oam_entry_wdata = {oam_wdata, oam_wdata};

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign oam_entry_wmask[8*i +: 8] = {8{oam_wstrb[i % 4] & (oam_word_select == (i >= 4))}};
  end

  // Configuration bank: initialization, E2 read, OAM
  assign config_enable  = init_active | read_request | config_oam_issue;
  assign config_write   = init_active | (config_oam_issue & oam_write);
  assign config_address = init_active ? init_address : read_request ? user : oam_address;
  assign config_wdata   = init_active ? 64'd0 : oam_entry_wdata;
  assign config_wmask   = init_active ? {64{1'b1}} : oam_entry_wmask;

  ulsc_sram_256x64 u_config_bank (
    .clk     (clk),
    .enable  (config_enable),
    .write   (config_write),
    .address (config_address),
    .wdata   (config_wdata),
    .wmask   (config_wmask),
    .rdata   (config_rdata)
  );

  // State bank: initialization, E2 read, E15 write, OAM
  assign state_pipeline  = read_request | state_write;
  assign state_enable    = init_active | state_pipeline | state_oam_issue;
  assign state_write_pin = init_active | state_write | (state_oam_issue & oam_write);
  assign state_address   = init_active ? init_address : state_pipeline ? user : oam_address;
  assign state_wdata_pin = init_active ? 64'd0 : state_write ? state_wdata : oam_entry_wdata;
  assign state_wmask     = init_active | state_write ? {64{1'b1}} : oam_entry_wmask;

  ulsc_sram_256x64 u_state_bank (
    .clk     (clk),
    .enable  (state_enable),
    .write   (state_write_pin),
    .address (state_address),
    .wdata   (state_wdata_pin),
    .wmask   (state_wmask),
    .rdata   (state_rdata)
  );

  // ==========================================================================
  // OAM access
  // ==========================================================================

  logic [63:0] config_oam_data;
  logic [63:0] state_oam_data;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      oam_issued <= 1'b0;
      oam_done   <= 1'b0;
    end else begin
      oam_issued <= config_oam_issue | state_oam_issue;
      oam_done   <= oam_issued;
    end
  end

  // OAM read registers, loaded only by OAM reads
  always_ff @(posedge clk) begin
    if (oam_issued & ~oam_write & ~oam_state) begin
      config_oam_data <= config_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (oam_issued & ~oam_write & oam_state) begin
      state_oam_data <= state_rdata;
    end
  end

  logic [63:0] oam_entry_rdata;

  assign oam_entry_rdata = oam_state ? state_oam_data : config_oam_data;
  assign oam_rdata       = oam_word_select ? oam_entry_rdata[63:32] : oam_entry_rdata[31:0];

  // ==========================================================================
  // E3 read registers
  // ==========================================================================

  logic [6:0]  target;
  logic        enable;
  logic [7:0]  sir_target;
  logic [7:0]  sir_floor;
  logic [2:0]  ss_step;
  logic [3:0]  ss_period;
  logic        restart;
  logic [11:0] acc_word;
  logic [3:0]  count_word;
  logic [7:0]  ss_total_word;
  logic [7:0]  tpc_total_word;
  logic [7:0]  window_count_word;

  always_ff @(posedge clk) begin
    if (read_capture) begin
      target            <= config_rdata[6:0];
      enable            <= config_rdata[7];
      sir_target        <= config_rdata[15:8];
      sir_floor         <= config_rdata[23:16];
      ss_step           <= config_rdata[26:24];
      ss_period         <= config_rdata[31:28];
      restart           <= config_rdata[32];
      acc_word          <= state_rdata[11:0];
      count_word        <= state_rdata[15:12];
      ss_total_word     <= state_rdata[23:16];
      tpc_total_word    <= state_rdata[31:24];
      window_count_word <= state_rdata[47:40];
    end
  end

  // ==========================================================================
  // E4 terms that wait for the path
  // ==========================================================================

  logic [11:0] acc_read;
  logic [3:0]  count_read;
  logic [7:0]  ss_total_read;
  logic [7:0]  tpc_total_read;
  logic [7:0]  window_count_read;

  // RESTART reads a zero state
  assign acc_read          = restart ? 12'd0 : acc_word;
  assign count_read        = restart ? 4'd0 : count_word;
  assign ss_total_read     = restart ? 8'd0 : ss_total_word;
  assign tpc_total_read    = restart ? 8'd0 : tpc_total_word;
  assign window_count_read = restart ? 8'd0 : window_count_word;

  logic [11:0]        acc_base;
  logic [11:0]        acc_kept;
  logic [3:0]         count_kept;
  logic [3:0]         count_next;
  logic               period_reached;
  logic               period_zero;
  logic [6:0]         step_span;
  logic [7:0]         ss_total_kept;
  logic [7:0]         ss_total_up;
  logic [7:0]         ss_total_down;
  logic [7:0]         tpc_total_kept;
  logic [7:0]         tpc_total_up;
  logic [7:0]         tpc_total_down;
  logic [7:0]         window_count_next;

  // acc_base is acc - TARGET modulo 2^12, so that E14 only adds the position
  always_ff @(posedge clk) begin
    acc_base          <= acc_read - {5'd0, target};
    acc_kept          <= acc_read;
    count_kept        <= count_read;
    count_next        <= count_read + 4'd1;
    period_reached    <= count_read + 4'd1 == ss_period;
    period_zero       <= ss_period == 4'd0;
    step_span         <= ss_period * ss_step;
    ss_total_kept     <= ss_total_read;
    ss_total_up       <= ss_total_read + 8'd1;
    ss_total_down     <= ss_total_read - 8'd1;
    tpc_total_kept    <= tpc_total_read;
    tpc_total_up      <= tpc_total_read + 8'd1;
    tpc_total_down    <= tpc_total_read - 8'd1;
    window_count_next <= window_count_read + 8'd1;
  end

  // ==========================================================================
  // SIR products and compares
  // ==========================================================================

  logic [19:0] target_low;
  logic [19:0] target_high;
  logic [19:0] floor_low;
  logic [19:0] floor_high;
  logic        below_target;
  logic        below_floor;

  // These run every cycle. Noise settles at E8, so the compares are current from E10, before the E14 decision.
  // The products are split by nibble to keep one carry chain per cycle.
  always_ff @(posedge clk) begin
    target_low   <= noise * sir_target[3:0];
    target_high  <= noise * sir_target[7:4];
    floor_low    <= noise * sir_floor[3:0];
    floor_high   <= noise * sir_floor[7:4];
    below_target <= {6'd0, peak, 2'd0} < {4'd0, target_low} + {target_high, 4'd0};
    below_floor  <= {6'd0, peak, 2'd0} < {4'd0, floor_low} + {floor_high, 4'd0};
  end

  // ==========================================================================
  // E14 decision
  // ==========================================================================

  logic               sir_low;
  logic               trusted;
  logic               tpc_up;
  logic [11:0]        acc_trusted;
  logic signed [12:0] acc_doubled;
  logic               advance_due;
  logic               retard_due;
  logic               period_end;
  logic [1:0]         ss;
  logic [11:0]        acc_next;
  logic [3:0]         count_final;
  logic [11:0]        acc_stored;
  logic [3:0]         count_stored;
  logic [7:0]         ss_total_next;
  logic [7:0]         ss_total_stored;
  logic [7:0]         tpc_total_stored;
  logic [2:0]         sequence_number;

  assign sir_low     = ~no_path & below_floor;
  assign trusted     = ~no_path & ~below_floor;
  assign tpc_up      = no_path | below_target;
  assign acc_trusted = acc_base + {5'd0, position};
  assign acc_doubled = $signed({acc_trusted, 1'b0});
  assign advance_due = acc_doubled >= $signed({6'd0, step_span});
  assign retard_due  = acc_doubled <= -$signed({6'd0, step_span});
  assign period_end  = trusted & period_reached;

  always_comb begin
    ss          = SS_HOLD;
    acc_next    = acc_kept;
    count_final = count_kept;
    if (trusted) begin
      acc_next    = acc_trusted;
      count_final = count_next;
    end
    if (period_zero) begin
      acc_next    = 12'd0;
      count_final = 4'd0;
    end else if (period_end) begin
      acc_next    = 12'd0;
      count_final = 4'd0;
      if (advance_due) begin
        ss = SS_ADVANCE;
      end else if (retard_due) begin
        ss = SS_RETARD;
      end
    end
  end

  // A dropped command leaves acc, count and both totals as read
  always_comb begin
    case (ss)
      SS_ADVANCE: ss_total_next = ss_total_up;
      SS_RETARD:  ss_total_next = ss_total_down;
      default:    ss_total_next = ss_total_kept;
    endcase
  end

  assign acc_stored       = fifo_full ? acc_kept : acc_next;
  assign count_stored     = fifo_full ? count_kept : count_final;
  assign ss_total_stored  = fifo_full ? ss_total_kept : ss_total_next;
  assign tpc_total_stored = fifo_full ? tpc_total_kept : tpc_up ? tpc_total_up : tpc_total_down;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      decided      <= 1'b0;
      state_write  <= 1'b0;
      command_push <= 1'b0;
      command_drop <= 1'b0;
    end else begin
      decided      <= path_valid;
      state_write  <= path_valid & enable;
      command_push <= path_valid & enable & ~fifo_full;
      command_drop <= path_valid & enable & fifo_full;
    end
  end

  always_ff @(posedge clk) begin
    if (path_valid) begin
      state_wdata  <= {15'd0, fifo_full, window_count_next, no_path, position, tpc_total_stored, ss_total_stored, count_stored, acc_stored};
      command_word <= {user, ss, tpc_up, no_path, sir_low, sequence_number};
    end
  end

  // Sequence numbers count commands that entered the FIFO
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sequence_number <= 3'd0;
    end else if (command_push) begin
      sequence_number <= sequence_number + 3'd1;
    end
  end

endmodule
