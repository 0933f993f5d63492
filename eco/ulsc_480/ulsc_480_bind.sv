// ============================================================================
// ulsc_480_bind.sv  Two-cycle bank reads of the 480-user derivative
// ============================================================================

// Every bank read is a two-cycle path. The macro captures a read at edge N,
// nothing reaches that bank at N+1, and a read register loads only at N+2.
// Both checks are off while the core domain is in reset or clears its banks,
// because a reset at a read's edge sends the first clear write at the next
// edge and discards the read. They are armed at the first edge at which reset
// is high, so a start state from before the first reset is never judged.
// Each OAM request to the profile, configuration, state or log banks makes
// at most one bank access.

// ============================================================================
// One bank and its read registers
// ============================================================================

module ulsc_480_bind_bank #(
  parameter int               LOADS     = 1,
  parameter logic [LOADS-1:0] OAM_LOADS = '0
) (
  input logic             clk,
  input logic             reset,
  input logic             init_active,
  input logic             enable,
  input logic             write,
  input logic [LOADS-1:0] load
);

  logic        armed        = 1'b0;
  logic        quiet;
  logic        read;
  logic [1:0]  read_history = 2'b00;
  int unsigned idle_checks  = 0;
  int unsigned load_checks  = 0;

  assign quiet = reset !== 1'b0 || init_active !== 1'b0;
  assign read  = enable === 1'b1 && write === 1'b0;

  // Armed by the first reset
  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // Reads at the last two edges, bit 1 the older
  always_ff @(posedge clk) begin
    read_history <= {read_history[0], armed && !quiet && read};
  end

  // No access of any kind at the edge after a read
  always_ff @(posedge clk) begin
    if (armed && !quiet && read_history[0]) begin
      idle_checks <= idle_checks + 1;
      idle_after_read: assert (enable === 1'b0)
        else $error("bank enabled (write %b) at the edge after its read", write);
    end
  end

  // Each read register loads only at the second edge after a read
  for (genvar i = 0; i < LOADS; i++) begin : g_load
    always_ff @(posedge clk) begin
      if (armed && !quiet && load[i] !== 1'b0) begin
        load_checks <= load_checks + 1;
        load_after_read: assert (load[i] === 1'b1 && read_history[1])
          else $error("%s read register loaded (enable %b) with no read of its bank two edges before",
                      OAM_LOADS[i] ? "OAM" : "pipeline", load[i]);
      end
    end
  end

endmodule

// ============================================================================
// One bank access for each OAM request
// ============================================================================

// The OAM unit holds a request from its start to the edge after its done and
// drops it for at least one cycle before the next. The grants are counted
// while the request is high and judged at the first edge after it falls.
module ulsc_480_bind_grant (
  input logic clk,
  input logic reset,
  input logic init_active,
  input logic request,
  input logic grant
);

  logic        armed        = 1'b0;
  logic        quiet;
  logic [1:0]  accesses     = 2'd0;
  int unsigned grant_checks = 0;

  assign quiet = reset !== 1'b0 || init_active !== 1'b0;

  // Armed by the first reset
  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // Grants of the current request, saturating at three
  always_ff @(posedge clk) begin
    if (!armed || quiet || request !== 1'b1) begin
      accesses <= 2'd0;
    end else if (grant !== 1'b0 && accesses != 2'd3) begin
      accesses <= accesses + 2'd1;
    end
  end

  // At most one access for each request
  always_ff @(posedge clk) begin
    if (armed && !quiet && request !== 1'b1 && accesses != 2'd0) begin
      grant_checks <= grant_checks + 1;
      one_access: assert (accesses == 2'd1)
        else $error("OAM request made %0d bank accesses", accesses);
    end
  end

endmodule

// ============================================================================
// Profile banks
// ============================================================================

// Bit 0 of each load vector is the pipeline's read register, bit 1 the OAM
// unit's. Each slice's old profile register loads on the line that u_profile
// drives to every read_load port, and its OAM read register on its oam_capture.
module ulsc_480_bind_profile (
  input logic       clk,
  input logic       reset,
  input logic       init_active,
  input logic [7:0] bank_enable,
  input logic       bank_write,
  input logic       read_load,
  input logic [7:0] oam_capture,
  input logic       oam_request,
  input logic       oam_go
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ulsc_480_bind_bank #(
      .LOADS     (2),
      .OAM_LOADS (2'b10)
    ) u_check (
      .clk         (clk),
      .reset       (reset),
      .init_active (init_active),
      .enable      (bank_enable[b]),
      .write       (bank_write),
      .load        ({oam_capture[b], read_load})
    );
  end

  ulsc_480_bind_grant u_grant_check (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .request     (oam_request),
    .grant       (oam_go)
  );

endmodule

// ============================================================================
// Configuration and state banks
// ============================================================================

// read_capture loads the pipeline's registers of both banks at once
module ulsc_480_bind_loop (
  input logic clk,
  input logic reset,
  input logic init_active,
  input logic config_enable,
  input logic config_write,
  input logic state_enable,
  input logic state_write_pin,
  input logic read_capture,
  input logic config_oam_load,
  input logic state_oam_load,
  input logic oam_request,
  input logic config_oam_issue,
  input logic state_oam_issue
);

  ulsc_480_bind_bank #(
    .LOADS     (2),
    .OAM_LOADS (2'b10)
  ) u_config_check (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .enable      (config_enable),
    .write       (config_write),
    .load        ({config_oam_load, read_capture})
  );

  ulsc_480_bind_bank #(
    .LOADS     (2),
    .OAM_LOADS (2'b10)
  ) u_state_check (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .enable      (state_enable),
    .write       (state_write_pin),
    .load        ({state_oam_load, read_capture})
  );

  ulsc_480_bind_grant u_grant_check (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .request     (oam_request),
    .grant       (config_oam_issue | state_oam_issue)
  );

endmodule

// ============================================================================
// Log bank
// ============================================================================

module ulsc_480_bind_oam (
  input logic clk,
  input logic reset,
  input logic init_active,
  input logic log_enable,
  input logic log_write,
  input logic log_waiting,
  input logic access_active,
  input logic log_oam_issue
);

  ulsc_480_bind_bank #(
    .LOADS     (1),
    .OAM_LOADS (1'b1)
  ) u_log_check (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .enable      (log_enable),
    .write       (log_write),
    .load        (log_waiting)
  );

  // Every access of the OAM unit holds access_active, whatever its target
  ulsc_480_bind_grant u_grant_check (
    .clk         (clk),
    .reset       (reset),
    .init_active (init_active),
    .request     (access_active),
    .grant       (log_oam_issue)
  );

endmodule

// ============================================================================
// Binds
// ============================================================================

bind ulsc_profile ulsc_480_bind_profile u_480_bind (
  .clk         (clk),
  .reset       (reset),
  .init_active (init_active),
  .bank_enable ({g_slice[7].bank_enable, g_slice[6].bank_enable, g_slice[5].bank_enable, g_slice[4].bank_enable,
                 g_slice[3].bank_enable, g_slice[2].bank_enable, g_slice[1].bank_enable, g_slice[0].bank_enable}),
  .bank_write  (bank_write),
  .read_load   (window_pending),
  .oam_capture ({g_slice[7].oam_capture, g_slice[6].oam_capture, g_slice[5].oam_capture, g_slice[4].oam_capture,
                 g_slice[3].oam_capture, g_slice[2].oam_capture, g_slice[1].oam_capture, g_slice[0].oam_capture}),
  .oam_request (oam_request),
  .oam_go      (oam_go)
);

bind ulsc_loop ulsc_480_bind_loop u_480_bind (.*);

bind ulsc_oam ulsc_480_bind_oam u_480_bind (.*);
