// ============================================================================
// ulsc_axil.sv  AXI4-Lite slave and status register
// ============================================================================

module ulsc_axil #(
  parameter int SEARCH_SPAN = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_warning,
  input  logic        core_init,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata
);

  localparam logic [2:0] TARGET_REGISTER = 3'd0;
  localparam logic [2:0] TARGET_CONFIG   = 3'd1;
  localparam logic [2:0] TARGET_STATE    = 3'd2;
  localparam logic [2:0] TARGET_LOG      = 3'd3;
  localparam logic [2:0] TARGET_PROFILE  = 3'd4;
  localparam logic [2:0] TARGET_LOCAL    = 3'd5;
  localparam logic [2:0] TARGET_NONE     = 3'd7;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] IDENT = {16'h554C, 8'h01, 8'(SEARCH_SPAN)};

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } phase_t;

  // Region of a word address (byte address bits 15:2)
  function automatic logic [2:0] region(input logic [13:0] word);
    logic [2:0] target;
    target = TARGET_NONE;
    if (word[13:1] == 13'd0) begin
      target = TARGET_LOCAL;
    end else if (word[13:4] == 10'd0 && word[3:0] >= 4'd4 && word[3:0] <= 4'd9) begin
      target = TARGET_REGISTER;
    end else if (word[13:9] == 5'b00010) begin
      target = TARGET_CONFIG;
    end else if (word[13:9] == 5'b00011) begin
      target = TARGET_STATE;
    end else if (word[13:8] == 6'b001000) begin
      target = TARGET_LOG;
    end else if (word[13:12] == 2'b01) begin
      target = TARGET_PROFILE;
    end
    return target;
  endfunction

  // ==========================================================================
  // Core state seen from this domain
  // ==========================================================================

  logic core_warning_seen;
  logic core_init_seen;
  logic core_busy_seen;
  logic core_busy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      core_warning_seen <= 1'b1;
      core_init_seen    <= 1'b0;
    end else begin
      core_warning_seen <= core_warning;
      core_init_seen    <= core_init;
    end
  end

  assign core_busy_seen = core_warning_seen | core_init_seen;

  // The ready registers sample the core state at the same edge, so ready falls within two core cycles
  assign core_busy = core_warning | core_init;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [2:0]  write_region;
  logic [1:0]  write_response;
  logic        write_to_core;
  logic        write_in_core;
  logic [2:0]  read_region;
  logic [1:0]  read_response;
  logic        read_to_core;
  logic        read_in_core;
  logic [31:0] local_rdata;

  always_comb begin
    write_region   = region(s_axil_awaddr[15:2]);
    write_response = OKAY;
    if (write_region == TARGET_NONE) begin
      write_response = DECERR;
    end else if (s_axil_awaddr[1:0] != 2'd0) begin
      write_response = SLVERR;
    end else if (write_region == TARGET_LOCAL || write_region == TARGET_LOG) begin
      write_response = SLVERR;
    end else if (write_region == TARGET_REGISTER && s_axil_awaddr[5:2] != 4'd4) begin
      write_response = SLVERR;
    end
  end

  always_comb begin
    read_region   = region(s_axil_araddr[15:2]);
    read_response = OKAY;
    if (read_region == TARGET_NONE) begin
      read_response = DECERR;
    end else if (s_axil_araddr[1:0] != 2'd0) begin
      read_response = SLVERR;
    end
  end

  assign write_in_core = write_region != TARGET_LOCAL && write_region != TARGET_NONE;
  assign read_in_core  = read_region != TARGET_LOCAL && read_region != TARGET_NONE;
  assign write_to_core = write_response == OKAY;
  assign read_to_core  = read_response == OKAY && read_in_core;
  assign local_rdata   = s_axil_araddr[2] ? IDENT : {29'd0, ~core_busy_seen, core_init_seen & ~core_warning_seen, core_warning_seen};

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  phase_t phase;
  logic   write_offer;
  logic   read_offer;
  logic   write_taken;
  logic   read_taken;
  logic   core_answered;

  // Every core address waits with ready low while the core is busy, even one that ends in SLVERR
  assign write_offer   = s_axil_awvalid & s_axil_wvalid & (~write_in_core | ~core_busy);
  assign read_offer    = s_axil_arvalid & (~read_in_core | ~core_busy);
  assign core_answered = acknowledge_toggle == request_toggle;

  // A request is taken only at an edge at which its valids and readys are high; valids that fell with the
  // ready high (a master in reset) make nothing
  assign write_taken = phase == WRITE_ACCEPT & s_axil_awvalid & s_axil_wvalid;
  assign read_taken  = phase == READ_ACCEPT & s_axil_arvalid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      phase          <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= OKAY;
      s_axil_rvalid  <= 1'b0;
      s_axil_rresp   <= OKAY;
      s_axil_rdata   <= 32'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (write_offer) begin
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            phase          <= WRITE_ACCEPT;
          end else if (read_offer) begin
            s_axil_arready <= 1'b1;
            phase          <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          if (!write_taken) begin
            phase <= IDLE;
          end else if (write_to_core) begin
            phase <= CORE_WAIT;
          end else begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp  <= write_response;
            phase         <= WRITE_RESPONSE;
          end
        end
        READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          if (!read_taken) begin
            phase <= IDLE;
          end else if (read_to_core) begin
            phase <= CORE_WAIT;
          end else begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp  <= read_response;
            s_axil_rdata  <= read_response == OKAY ? local_rdata : 32'd0;
            phase         <= READ_RESPONSE;
          end
        end
        CORE_WAIT: begin
          if (core_busy_seen || core_answered) begin
            if (request_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp  <= core_busy_seen ? SLVERR : OKAY;
              phase         <= WRITE_RESPONSE;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp  <= core_busy_seen ? SLVERR : OKAY;
              s_axil_rdata  <= core_busy_seen ? 32'd0 : response_rdata;
              phase         <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            phase         <= IDLE;
          end
        end
        default: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            phase         <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Request to the core
  // ==========================================================================

  logic launch_write;
  logic launch_read;

  assign launch_write = write_taken && write_to_core;
  assign launch_read  = read_taken && read_to_core;

  // Both sides return to zero while the core is busy, so no stale request survives a core reset
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      request_toggle <= 1'b0;
    end else if (core_busy_seen) begin
      request_toggle <= 1'b0;
    end else if (launch_write || launch_read) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_write) begin
      request_write   <= 1'b1;
      request_target  <= write_region;
      request_address <= s_axil_awaddr[13:2];
      request_wdata   <= s_axil_wdata;
      request_wstrb   <= s_axil_wstrb;
    end else if (launch_read) begin
      request_write   <= 1'b0;
      request_target  <= read_region;
      request_address <= s_axil_araddr[13:2];
    end
  end

endmodule
