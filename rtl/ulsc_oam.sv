// ============================================================================
// ulsc_oam.sv  registers, counters, log bank and OAM access
// ============================================================================

module ulsc_oam (
  input  logic        clk,
  input  logic        reset,
  input  logic        warning,
  output logic        init_active,
  output logic [7:0]  init_address,
  output logic [2:0]  power_shift,
  output logic [2:0]  alpha,
  output logic [3:0]  peak_fraction,
  output logic [5:0]  noise_fraction,
  input  logic        range_drop,
  input  logic        frame_error,
  input  logic        window_end,
  input  logic        window_good,
  input  logic        command_drop,
  input  logic        command_accepted,
  input  logic        path_valid,
  input  logic [6:0]  position,
  input  logic        no_path,
  input  logic [15:0] peak,
  input  logic [7:0]  noise_high,
  input  logic [7:0]  user_address,
  input  logic        axil_reset,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [2:0]  request_target,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,
  output logic        access_write,
  output logic [7:0]  access_entry,
  output logic        access_word_select,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  output logic [2:0]  access_bank,
  output logic        access_state,
  output logic        profile_request,
  input  logic        profile_done,
  input  logic [31:0] profile_rdata,
  output logic        loop_request,
  input  logic        loop_done,
  input  logic [31:0] loop_rdata
);

  localparam logic [2:0] TARGET_REGISTER = 3'd0;
  localparam logic [2:0] TARGET_CONFIG   = 3'd1;
  localparam logic [2:0] TARGET_STATE    = 3'd2;
  localparam logic [2:0] TARGET_LOG      = 3'd3;
  localparam logic [2:0] TARGET_PROFILE  = 3'd4;

  // ==========================================================================
  // Bank initialization
  // ==========================================================================

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      init_active  <= 1'b1;
      init_address <= 8'd0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Request from the AXI4-Lite side
  // ==========================================================================

  logic        axil_reset_seen;
  logic        access_active;
  logic        discard;
  logic        serving_toggle;
  logic        start;
  logic        finish;
  logic [2:0]  access_target;
  logic [11:0] access_address;
  logic        access_register;
  logic        log_done;

  // The AXI4-Lite reset is seen through this register, and by start directly below
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      axil_reset_seen <= 1'b1;
    end else begin
      axil_reset_seen <= axil_reset;
    end
  end

  // Requests start only outside warning, initialization and AXI4-Lite reset. The reset clears request_toggle at
  // once but reaches axil_reset_seen an edge later, so start also looks at the reset itself.
  assign start           = (request_toggle != acknowledge_toggle) & ~access_active & ~warning & ~init_active &
                           ~axil_reset & ~axil_reset_seen;
  assign access_register = access_target == TARGET_REGISTER;
  assign finish          = access_active & (access_register | loop_done | profile_done | log_done);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      access_active <= 1'b0;
    end else if (start) begin
      access_active <= 1'b1;
    end else if (finish) begin
      access_active <= 1'b0;
    end
  end

  // A request in flight when the AXI4-Lite reset is seen completes unanswered
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      discard <= 1'b0;
    end else if (axil_reset_seen) begin
      discard <= 1'b1;
    end else if (start) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      serving_toggle <= request_toggle;
      access_write   <= request_write;
      access_target  <= request_target;
      access_address <= request_address;
      access_wdata   <= request_wdata;
      access_wstrb   <= request_wstrb;
    end
  end

  // Bank fields of the request
  assign access_entry       = access_address[8:1];
  assign access_word_select = access_address[0];
  assign access_bank        = access_address[11:9];
  assign access_state       = access_target == TARGET_STATE;
  assign profile_request    = access_active & access_target == TARGET_PROFILE;
  assign loop_request       = access_active & (access_target == TARGET_CONFIG | access_state);

  // ==========================================================================
  // Control register and counters
  // ==========================================================================

  logic        control_write;
  logic [15:0] range_drops;
  logic [15:0] frame_errors;
  logic [15:0] command_drops;
  logic [15:0] windows;
  logic [15:0] commands;
  logic [31:0] register_rdata;
  logic        command_counted;

  // Only CONTROL reaches the core as a register write
  assign control_write = finish & access_register & access_write & ~discard & ~axil_reset_seen;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      power_shift    <= 3'd6;
      alpha          <= 3'd3;
      peak_fraction  <= 4'd8;
      noise_fraction <= 6'd12;
    end else if (control_write) begin
      if (access_wstrb[0]) begin
        power_shift <= access_wdata[2:0];
        alpha       <= access_wdata[6:4];
      end
      if (access_wstrb[1]) begin
        peak_fraction <= access_wdata[11:8];
      end
      if (access_wstrb[2]) begin
        noise_fraction <= access_wdata[21:16];
      end
    end
  end

  // The accept comes late from the port, so it is counted a cycle later
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      command_counted <= 1'b0;
    end else begin
      command_counted <= command_accepted;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      range_drops   <= 16'd0;
      frame_errors  <= 16'd0;
      command_drops <= 16'd0;
      windows       <= 16'd0;
      commands      <= 16'd0;
    end else begin
      if (range_drop) begin
        range_drops <= range_drops + 16'd1;
      end
      if (frame_error) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (command_drop) begin
        command_drops <= command_drops + 16'd1;
      end
      if (window_end & window_good) begin
        windows <= windows + 16'd1;
      end
      if (command_counted) begin
        commands <= commands + 16'd1;
      end
    end
  end

  // Register word index is the byte address divided by four
  always_comb begin
    case (access_address[3:0])
      4'd4:    register_rdata = {10'd0, noise_fraction, 4'd0, peak_fraction, 1'b0, alpha, 1'b0, power_shift};
      4'd5:    register_rdata = {16'd0, range_drops};
      4'd6:    register_rdata = {16'd0, frame_errors};
      4'd7:    register_rdata = {16'd0, command_drops};
      4'd8:    register_rdata = {16'd0, windows};
      default: register_rdata = {16'd0, commands};
    endcase
  end

  // ==========================================================================
  // Log bank
  // ==========================================================================

  logic        log_oam_issue;
  logic        log_issued;
  logic        log_enable;
  logic        log_write;
  logic [7:0]  log_address;
  logic [31:0] log_wdata;
  logic [31:0] log_rdata;
  logic [31:0] log_oam_data;

  // The log is read-only to OAM, written at E14 from the E13 registers
  assign log_oam_issue = access_active & access_target == TARGET_LOG & ~log_issued & ~log_done & ~path_valid;
  assign log_enable    = init_active | path_valid | log_oam_issue;
  assign log_write     = init_active | path_valid;
  assign log_address   = init_active ? init_address : path_valid ? user_address : access_address[7:0];
  assign log_wdata     = init_active ? 32'd0 : {noise_high, peak, no_path, position};

  ulsc_sram_256x32 u_log_bank (
    .clk     (clk),
    .enable  (log_enable),
    .write   (log_write),
    .address (log_address),
    .wdata   (log_wdata),
    .wmask   ({32{1'b1}}),
    .rdata   (log_rdata)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      log_issued <= 1'b0;
      log_done   <= 1'b0;
    end else begin
      log_issued <= log_oam_issue;
      log_done   <= log_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (log_issued) begin
      log_oam_data <= log_rdata;
    end
  end

  // ==========================================================================
  // Response to the AXI4-Lite side
  // ==========================================================================

  logic [31:0] response_word;

  always_comb begin
    case (access_target)
      TARGET_REGISTER: response_word = register_rdata;
      TARGET_LOG:      response_word = log_oam_data;
      TARGET_PROFILE:  response_word = profile_rdata;
      default:         response_word = loop_rdata;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      acknowledge_toggle <= 1'b0;
    end else if (axil_reset_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish & ~discard) begin
      acknowledge_toggle <= serving_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_rdata <= response_word;
    end
  end

endmodule
