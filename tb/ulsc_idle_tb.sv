// =============================================================================
// ulsc_idle_tb.sv  Idle stimulus and activity window of the ULSC
// =============================================================================

module ulsc_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam realtime     CORE_PERIOD     = 7.518ns;
  localparam realtime     CORE_HALF       = CORE_PERIOD / 2;
  localparam realtime     CORE_QUARTER    = CORE_PERIOD / 4;
  localparam int          RESET_CYCLES    = 8;
  localparam int          TRANSFER_LIMIT  = 64;
  localparam int          STATUS_POLLS    = 200;
  localparam int          SETTLE_CYCLES   = 300;
  localparam int          WINDOW_MINIMUM  = 2000;
  localparam int          SETUP_LIMIT     = 4000;

  localparam logic [1:0]  OKAY            = 2'd0;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0000;
  localparam logic [15:0] LAST_ADDRESS    = 16'h4000;
  localparam logic [31:0] LAST_DATA       = 32'hFFFF_FFFF;
  localparam int          CORE_READY_BIT  = 2;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         axil_clk = 1'b0;
  logic         axil_rst_n;
  logic         s_est_tvalid;
  logic         s_est_tready;
  logic [159:0] s_est_tdata;
  logic [8:0]   s_est_tuser;
  logic         s_est_tlast;
  logic         m_cmd_tvalid;
  logic         m_cmd_tready;
  logic [15:0]  m_cmd_tdata;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ulsc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_est_tvalid   (s_est_tvalid),
    .s_est_tready   (s_est_tready),
    .s_est_tdata    (s_est_tdata),
    .s_est_tuser    (s_est_tuser),
    .s_est_tlast    (s_est_tlast),
    .m_cmd_tvalid   (m_cmd_tvalid),
    .m_cmd_tready   (m_cmd_tready),
    .m_cmd_tdata    (m_cmd_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // axil_clk turns at every core_clk rise, so its rises fall on every other one
  always begin
    #(CORE_HALF);
    core_clk = 1'b1;
    axil_clk = ~axil_clk;
    #(CORE_HALF);
    core_clk = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  string   dump_file;
  int      window_cycles;
  bit      in_window = 1'b0;
  realtime window_start;
  realtime window_end;

  function automatic void fail(input string reason);
    $display("IDLE FAIL %s at %0t", reason, $realtime);
    $fatal(1);
  endfunction

  function automatic longint picoseconds(input realtime value);
    return longint'(value / 1ps);
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Inputs change only at a drive point, a core_clk fall while axil_clk is high
  task automatic axil_drive_point();
    @(posedge axil_clk);
    #(CORE_HALF);
  endtask

  // Both tasks start and end at a drive point. What is valid and ready there
  // is taken by the next axil_clk rise, since nothing moves in between.
  task automatic axil_write(input  logic [15:0] address,
                            input  logic [31:0] data,
                            output logic [1:0]  response,
                            output realtime     done_time);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;
    address_taken  = 1'b0;
    data_taken     = 1'b0;
    response_taken = 1'b0;
    waited         = 0;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    while (!response_taken) begin
      address_taken  = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken     = s_axil_wvalid && s_axil_wready === 1'b1;
      response_taken = s_axil_bvalid === 1'b1 && s_axil_bready;
      response       = s_axil_bresp;
      @(posedge axil_clk);
      done_time = $realtime;
      #(CORE_HALF);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      waited++;
      if (waited > TRANSFER_LIMIT) fail($sformatf("write to %h got no response", address));
    end
  endtask

  task automatic axil_read(input  logic [15:0] address,
                           output logic [31:0] data,
                           output logic [1:0]  response);
    bit address_taken;
    bit response_taken;
    int waited;
    response_taken = 1'b0;
    waited         = 0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    while (!response_taken) begin
      address_taken  = s_axil_arvalid && s_axil_arready === 1'b1;
      response_taken = s_axil_rvalid === 1'b1 && s_axil_rready;
      data           = s_axil_rdata;
      response       = s_axil_rresp;
      axil_drive_point();
      if (address_taken) s_axil_arvalid = 1'b0;
      waited++;
      if (waited > TRANSFER_LIMIT) fail($sformatf("read of %h got no response", address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Quiet outputs in the window
  // ---------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (in_window) begin
      if (m_cmd_tvalid !== 1'b0) fail("m_cmd_tvalid is not low in the window");
      if (s_est_tready !== 1'b1) fail("s_est_tready is not high in the window");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) fail("an AXI4-Lite response is valid in the window");
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    wait (window_cycles > 0);
    #((SETUP_LIMIT + window_cycles) * CORE_PERIOD);
    fail("watchdog");
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin : stimulus
    logic [31:0] value;
    logic [1:0]  response;
    realtime     last_activity;
    int          polls;

    if (!$value$plusargs("vcd=%s", dump_file)) fail("no +vcd=FILE given");
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = WINDOW_MINIMUM;
    if (window_cycles < WINDOW_MINIMUM || window_cycles % 2 != 0) begin
      fail($sformatf("window of %0d core cycles, not an even count of at least %0d", window_cycles, WINDOW_MINIMUM));
    end

    // Quiet inputs, both resets asserted
    core_rst_n     = 1'b0;
    axil_rst_n     = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 8'd0;
    s_est_tvalid   = 1'b0;
    s_est_tdata    = '0;
    s_est_tuser    = '0;
    s_est_tlast    = 1'b0;
    m_cmd_tready   = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;

    // Reset release
    repeat (RESET_CYCLES) axil_drive_point();
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // Bank clear
    polls = 0;
    do begin
      axil_read(STATUS_ADDRESS, value, response);
      polls++;
      if (polls > STATUS_POLLS) fail("STATUS never read CORE_READY");
    end while (response !== OKAY || value[CORE_READY_BIT] !== 1'b1);
    $display("IDLE READY after %0d STATUS reads at %0d ps", polls, picoseconds($realtime));

    // Last transfer
    axil_write(LAST_ADDRESS, LAST_DATA, response, last_activity);
    if (response !== OKAY) fail($sformatf("write to %h answered %b", LAST_ADDRESS, response));
    $display("IDLE LAST write to %h, response at %0d ps", LAST_ADDRESS, picoseconds(last_activity));

    // Measured window, clear of every clock edge
    #(last_activity + SETTLE_CYCLES * CORE_PERIOD + CORE_QUARTER - $realtime);
    window_start = $realtime;
    in_window    = 1'b1;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(window_cycles * CORE_PERIOD);
    window_end = $realtime;
    $display("IDLE WINDOW %0d core cycles from %0d ps to %0d ps", window_cycles, picoseconds(window_start),
             picoseconds(window_end));
    $display("IDLE PASS");
    $finish;
  end

endmodule
