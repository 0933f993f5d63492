// ============================================================================
// ulsc_reset_sync.sv  reset synchronizer with warning and test bypass
// ============================================================================

module ulsc_reset_sync #(
  parameter int WARNING_CYCLES = 0
) (
  input  logic clk,
  input  logic reset_port_n,
  input  logic test_mode,
  output logic warning,
  output logic reset
);

  logic stage_first;
  logic stage_second;
  logic requested;
  logic held;
  logic delayed;

  // Two-flop synchronizer
  always_ff @(posedge clk) begin
    stage_first  <= reset_port_n;
    stage_second <= stage_first;
  end

  assign requested = ~stage_second;

  // Reset delayed behind the warning
  if (WARNING_CYCLES > 0) begin : g_delay
    logic [WARNING_CYCLES-1:0] delay_line;

    always_ff @(posedge clk) begin
      delay_line <= {delay_line[WARNING_CYCLES-2:0], requested};
    end

    assign held    = |delay_line;
    assign delayed = delay_line[WARNING_CYCLES-1];
  end else begin : g_direct
    assign held    = 1'b0;
    assign delayed = requested;
  end

  // Test mode takes the port directly
  assign warning = test_mode ? ~reset_port_n : requested | held;
  assign reset   = test_mode ? ~reset_port_n : delayed;

endmodule
