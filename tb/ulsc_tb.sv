// =============================================================================
// ulsc_tb.sv  Self-checking top-level testbench of the ULSC block
// =============================================================================

module ulsc_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          ERROR_LIMIT       = 20;
  localparam int          LATENCY_LIMIT     = 18;
  localparam int          LATENCY_NOMINAL   = 16;
  localparam int          FIFO_DEPTH        = 4;
  localparam int          INIT_CYCLES       = 256;
  localparam int          INIT_SLACK        = 32;
  localparam int          RESET_SETTLE      = 10;
  localparam int          WARNING_GRACE     = 4;
  localparam int          PHASE_LEAD        = 5;
  localparam int          STATUS_LIMIT      = 16;
  localparam int          CORE_RESET_CYCLES = 3;
  localparam int          AXIL_RESET_CYCLES = 3;
  localparam int          LONG_RESET_CYCLES = 600;
  localparam int          ACCESS_LIMIT      = 400;
  localparam int          ABORT_LIMIT       = 8;
  localparam int          OAM_ACCESS_LIMIT  = 64;
  localparam int          OAM_ANSWER_LIMIT  = 32;
  localparam int          ACCESS_CYCLES     = 40;
  localparam int          CUT_QUIET         = 60;
  localparam int          DRAIN_LIMIT       = 2000;
  localparam int          TAIL_CYCLES       = 64;
  localparam longint      SAMPLE_LEAD_PS    = 100;

  // A domain reset acts two synchronizer edges after the port is captured,
  // and the core's four cycles behind its warning (specification 2.2)
  localparam int          SYNC_STAGES       = 2;
  localparam int          WARNING_CYCLES    = 4;
  localparam int          CORE_RESET_ACT    = SYNC_STAGES + WARNING_CYCLES;
  localparam int          AXIL_RESET_ACT    = 2 * SYNC_STAGES - 1;

  localparam logic [1:0]  OKAY              = 2'd0;
  localparam logic [1:0]  SLVERR            = 2'd2;
  localparam logic [1:0]  DECERR            = 2'd3;

  localparam logic [15:0] STATUS_ADDRESS    = 16'h0000;
  localparam logic [15:0] IDENT_ADDRESS     = 16'h0004;
  localparam logic [15:0] CONTROL_ADDRESS   = 16'h0010;
  localparam logic [31:0] CONTROL_RESET     = 32'h000C_0836;
  localparam logic [31:0] CONTROL_FIELDS    = 32'h003F_0F77;
  localparam logic [15:0] CONFIG_BASE       = 16'h1000;
  localparam logic [15:0] STATE_BASE        = 16'h1800;

  // Users 240 to 255 never carry a window, so their entries are free
  localparam logic [15:0] SCRATCH_ADDRESS   = 16'h17F8;
  localparam logic [15:0] PENDING_ADDRESS   = 16'h17F0;

  localparam logic [2:0]  STATUS_RESET      = 3'b001;
  localparam logic [2:0]  STATUS_INIT       = 3'b010;
  localparam logic [2:0]  STATUS_READY      = 3'b100;

  localparam int          CUT_NONE          = 0;
  localparam int          CUT_CORE          = 1;
  localparam int          CUT_AXIL          = 2;
  localparam int          CUT_BOTH          = 3;

  localparam int          TRIGGER_EDGE      = 0;
  localparam int          TRIGGER_WRITE     = 1;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         axil_clk;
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
  // Run state
  // ---------------------------------------------------------------------------

  string   test_name;
  realtime period_ns;
  realtime high_ns;
  longint  high_ps;
  longint  low_ps;
  bit      clocks_running = 1'b0;
  bit      monitors_on    = 1'b0;
  bit      random_ready   = 1'b0;
  bit      scramble       = 1'b0;
  int      error_count;
  longint  core_edge;
  logic    core_tick;
  logic    axil_tick;
  longint  deadline_edge;
  string   phase_name;

  // Case tables
  logic [171:0] stream_lines[];
  logic [15:0]  command_words[];
  logic [51:0]  setup_lines[];
  logic [171:0] oam_lines[];
  logic [79:0]  final_lines[];
  string        case_name;
  int           stream_total;
  int           command_total;
  int           setup_total;
  int           oam_total;
  int           final_total;

  // Good windows of the case, from its stream
  bit           enabled[256];
  int           window_last_line[$];
  int           window_user[$];
  bit           window_enabled[$];

  // Command checking
  bit           commands_armed;
  int           command_index;
  int           window_pointer;
  longint       accept_edges[$];
  longint       stream_start_edge;
  bit           stream_running;
  bit           stream_stop;
  bit           oam_stop;
  bit           oam_busy;
  bit           oam_hold;
  longint       beats_accepted;
  int           latency_max;
  int           latency_min;
  int           latency_checked;
  longint       answer_cycles_max;
  int           reset_count_at_start;

  // Core reset tracking, with no output judged before the first reset acts
  bit           core_reset_acted = 1'b0;
  logic         core_rst_seen;
  bit           core_busy;
  bit           tready_fell;
  longint       core_reset_edge;
  longint       core_release_edge;
  longint       init_end_edge;
  int           init_end_count;
  int           core_reset_count;
  longint       busy_handshake_edge;
  logic         cmd_valid_previous;
  logic         cmd_ready_previous;
  logic [15:0]  cmd_data_previous;

  // AXI4-Lite tracking
  bit           axil_reset_acted = 1'b0;
  int           axil_low_ticks;
  longint       axil_reset_edge;
  int           writes_open;
  int           reads_open;
  longint       write_accept_count;
  longint       read_accept_edge;
  logic [15:0]  read_open_address;
  logic         read_open_in_reset;
  longint       core_handshake_edge;
  logic         awvalid_previous;
  logic         awready_previous;
  logic [15:0]  awaddr_previous;
  logic         wvalid_previous;
  logic         wready_previous;
  logic         arvalid_previous;
  logic         arready_previous;
  logic [15:0]  araddr_previous;
  logic         bvalid_previous;
  logic         bready_previous;
  logic [1:0]   bresp_previous;
  logic         rvalid_previous;
  logic         rready_previous;
  logic [1:0]   rresp_previous;
  logic [31:0]  rdata_previous;
  bit           active_previous;

  // Core request in flight when a core reset comes, answered within
  // ABORT_LIMIT axil_clk cycles of the reset warning
  bit           core_request_open;
  bit           core_request_answered;
  longint       core_request_edge;

  // Core edges from the last address handshake to its response
  longint       request_edge;
  longint       answer_cycles;
  longint       abort_latency_max;

  // Unknown outputs, judged from the first edge after both resets have acted
  bit           axil_reset_seen;
  bit           unknown_armed;
  bit           unknown_reported;

  // Agent requests. Each agent serves its requests one at a time and counts
  // them done. Fork is avoided because the split C++ of the sign-off build
  // does not compile it.
  int           stream_requests     = 0;
  int           stream_done         = 0;
  int           oam_requests        = 0;
  int           oam_done            = 0;
  int           cut_requests        = 0;
  int           cut_done            = 0;
  int           cut_kind;
  logic [31:0]  cut_written;
  bit           cut_landed_known;
  int           pending_requests    = 0;
  int           pending_done        = 0;
  logic [31:0]  pending_token;
  logic [1:0]   pending_response;
  bit           pending_completed;
  longint       pending_accept_edge;
  int           reset_requests      = 0;
  int           reset_done          = 0;
  int           reset_trigger;
  longint       reset_edge;
  longint       reset_accepts;
  realtime      reset_delay_ns;
  int           reset_core_cycles;
  int           reset_axil_cycles;
  bit           reset_stops;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(input string reason);
    error_count++;
    $display("BENCH FAIL %s edge %0d (%s): %s", test_name, core_edge, phase_name, reason);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s edge %0d: %s", test_name, core_edge, text);
  endfunction

  function automatic void set_phase(input string name, input longint limit_edges);
    phase_name    = name;
    deadline_edge = core_edge + limit_edges;
  endfunction

  function automatic bit is_core_address(input logic [15:0] address);
    return (address >= 16'h0010 && address <= 16'h0027) ||
           (address >= 16'h1000 && address <= 16'h23FF) ||
           (address >= 16'h4000 && address <= 16'h7FFF);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each edge is announced by a tick SAMPLE_LEAD_PS before it, where monitors
  // sample the settled values that the edge will capture
  initial begin : clock_generator
    core_clk  = 1'b0;
    axil_clk  = 1'b0;
    core_tick = 1'b0;
    axil_tick = 1'b0;
    core_edge = 0;
    wait (clocks_running);
    forever begin
      #((low_ps - SAMPLE_LEAD_PS) * 1ps);
      core_edge = core_edge + 1;
      core_tick = 1'b1;
      axil_tick = (core_edge % 2 == 0);
      #(SAMPLE_LEAD_PS * 1ps);
      core_tick = 1'b0;
      axil_tick = 1'b0;
      core_clk  = 1'b1;
      axil_clk  = (core_edge % 2 == 0);
      #(high_ps * 1ps);
      core_clk  = 1'b0;
    end
  end

  task automatic core_drive_point();
    @(negedge core_clk);
  endtask

  task automatic axil_drive_point();
    @(posedge axil_clk);
    #(high_ns * 1ns);
  endtask

  // Resets and the scrambler act a quarter period after a core edge, away from
  // both the edges and the drive points
  task automatic core_quarter_point();
    @(posedge core_clk);
    #(high_ns * 0.5 * 1ns);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Random inputs during resets
  // ---------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (scramble) begin
      s_est_tvalid = 1'($urandom);
      s_est_tlast  = 1'($urandom);
      s_est_tuser  = 9'($urandom);
      for (int word = 0; word < 5; word++) begin
        s_est_tdata[32 * word +: 32] = $urandom;
      end
      m_cmd_tready = 1'($urandom);
    end
  end

  task automatic quiet_inputs();
    s_est_tvalid = 1'b0;
    s_est_tlast  = 1'b0;
    m_cmd_tready = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Core-side monitor
  // ---------------------------------------------------------------------------

  always @(posedge core_tick) begin
    if (monitors_on) begin
      core_monitor();
      unknown_monitor();
    end
  end

  // Control outputs, and the data that a valid or a holding rule covers,
  // must be 0 or 1 once both domain resets have acted. Only a four-state
  // simulation can fail this.
  function automatic void unknown_monitor();
    string names;
    if (!unknown_armed) begin
      if (core_reset_count == 0 || !axil_reset_seen) return;
      if (core_edge < core_reset_edge + CORE_RESET_ACT || core_edge < axil_reset_edge + AXIL_RESET_ACT) return;
      unknown_armed = 1'b1;
      note($sformatf("outputs checked for unknown values from edge %0d on", core_edge));
    end
    if (unknown_reported) return;

    names = "";
    if ($isunknown(m_cmd_tvalid))                           names = {names, " m_cmd_tvalid"};
    if ($isunknown(s_est_tready))                           names = {names, " s_est_tready"};
    if ($isunknown(s_axil_awready))                         names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))                          names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))                          names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_arready))                         names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))                          names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_bresp))                           names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_rresp))                           names = {names, " s_axil_rresp"};
    if ($isunknown(s_axil_rdata))                           names = {names, " s_axil_rdata"};
    if (m_cmd_tvalid === 1'b1 && $isunknown(m_cmd_tdata))   names = {names, " m_cmd_tdata"};
    if (names != "") begin
      unknown_reported = 1'b1;
      fail({"unknown after both resets acted:", names});
    end
  endfunction

  function automatic void core_monitor();
    longint edge_now;
    edge_now = core_edge;

    if (edge_now > deadline_edge) begin
      fail($sformatf("watchdog: phase %s exceeded its bound", phase_name));
      $display("BENCH FAIL %s watchdog", test_name);
      $finish;
    end

    // Core reset port
    if (core_rst_n !== 1'b1 && core_rst_seen === 1'b1) begin
      core_busy           = 1'b1;
      tready_fell         = 1'b0;
      core_reset_edge     = edge_now;
      core_release_edge   = -1;
      busy_handshake_edge = -1;
      core_reset_count++;
    end
    if (core_rst_n === 1'b1 && core_rst_seen !== 1'b1) begin
      core_release_edge = edge_now;
    end
    core_rst_seen = core_rst_n;

    // Unknown outputs
    if (edge_now >= core_reset_edge + RESET_SETTLE || !core_busy) begin
      if ($isunknown(m_cmd_tvalid)) fail("m_cmd_tvalid is unknown");
      if ($isunknown(s_est_tready)) fail("s_est_tready is unknown");
      if (m_cmd_tvalid === 1'b1 && $isunknown(m_cmd_tdata)) fail("m_cmd_tdata is unknown with m_cmd_tvalid high");
    end

    // Estimate port ready
    if (core_busy) begin
      if (edge_now >= core_reset_edge + RESET_SETTLE) begin
        if (!tready_fell && s_est_tready !== 1'b0) begin
          fail($sformatf("s_est_tready still high %0d edges after the core reset", edge_now - core_reset_edge));
        end
        if (m_cmd_tvalid === 1'b1) begin
          fail("m_cmd_tvalid high during core reset or initialization");
        end
      end
      if (s_est_tready === 1'b0) begin
        tready_fell = 1'b1;
      end
      if (tready_fell && s_est_tready === 1'b1) begin
        if (core_release_edge < 0 || edge_now - core_release_edge < INIT_CYCLES) begin
          fail($sformatf("s_est_tready rose %0d edges after the core reset release, before the %0d-cycle initialization",
                         core_release_edge < 0 ? -1 : edge_now - core_release_edge, INIT_CYCLES));
        end
        if (core_release_edge >= 0 && edge_now - core_release_edge > INIT_CYCLES + INIT_SLACK) begin
          fail($sformatf("s_est_tready rose %0d edges after the core reset release", edge_now - core_release_edge));
        end
        if (busy_handshake_edge >= 0 && busy_handshake_edge < edge_now - 2) begin
          fail($sformatf("core address accepted at edge %0d, during initialization (ended at edge %0d)",
                         busy_handshake_edge, edge_now));
        end
        core_busy     = 1'b0;
        init_end_edge = edge_now;
        init_end_count++;
      end
      if (core_release_edge >= 0 && edge_now - core_release_edge > INIT_CYCLES + INIT_SLACK && s_est_tready !== 1'b1) begin
        fail("initialization did not end");
        core_busy = 1'b0;
      end
    end else if (s_est_tready !== 1'b1) begin
      fail("s_est_tready low outside core reset and initialization");
    end

    if (core_busy && edge_now >= core_reset_edge + RESET_SETTLE) core_reset_acted = 1'b1;
    if (!core_reset_acted) begin
      cmd_valid_previous = 1'b0;
      return;
    end

    // Accepted beats
    if (stream_running && s_est_tvalid === 1'b1 && s_est_tready === 1'b1 &&
        edge_now > stream_start_edge && edge_now <= stream_start_edge + stream_total) begin
      beats_accepted++;
    end

    // Command port
    if (cmd_valid_previous === 1'b1 && cmd_ready_previous !== 1'b1 && !core_busy) begin
      if (m_cmd_tvalid !== 1'b1) begin
        fail($sformatf("m_cmd_tvalid fell before the command %h was accepted", cmd_data_previous));
      end else if (m_cmd_tdata !== cmd_data_previous) begin
        fail($sformatf("m_cmd_tdata changed from %h to %h while waiting for m_cmd_tready", cmd_data_previous, m_cmd_tdata));
      end
    end
    if (m_cmd_tvalid === 1'b1 && m_cmd_tready === 1'b1) begin
      accept_command(edge_now, m_cmd_tdata);
    end
    cmd_valid_previous = m_cmd_tvalid;
    cmd_ready_previous = m_cmd_tready;
    cmd_data_previous  = m_cmd_tdata;
  endfunction

  // ---------------------------------------------------------------------------
  // Command checking
  // ---------------------------------------------------------------------------

  function automatic int accepted_by(input longint limit_edge);
    int low;
    int high;
    int middle;
    low  = 0;
    high = accept_edges.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (accept_edges[middle] <= limit_edge) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic bit ready_through(input int last_line);
    for (int line = last_line + 1; line <= last_line + LATENCY_LIMIT; line++) begin
      if (line < stream_total && stream_lines[line][171] !== 1'b1) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A command belongs to the next good window of its user that is enabled and
  // whose command found room in the four-entry FIFO after E13
  function automatic void accept_command(input longint edge_now, input logic [15:0] word);
    logic [15:0] expected;
    int          window;
    int          found;
    longint      edge_e0;
    longint      edge_e13;
    int          latency;

    if (!commands_armed) begin
      fail($sformatf("command %h accepted while none is expected", word));
      return;
    end
    if (command_index >= command_total) begin
      fail($sformatf("extra command %h after all %0d commands of case %s", word, command_total, case_name));
      return;
    end
    expected = command_words[command_index];
    if (word !== expected) begin
      fail($sformatf("command %0d of case %s: expected %h, seen %h", command_index, case_name, expected, word));
    end

    found = -1;
    for (window = window_pointer; window < window_last_line.size(); window++) begin
      if (window_user[window] != int'(expected[15:8]) || !window_enabled[window]) continue;
      edge_e13 = stream_start_edge + window_last_line[window] + 14;
      if (command_index - accepted_by(edge_e13) >= FIFO_DEPTH) continue;
      found = window;
      break;
    end
    accept_edges.push_back(edge_now);

    if (found < 0) begin
      fail($sformatf("command %0d (%h) of case %s matches no good window of user %0d",
                     command_index, expected, case_name, expected[15:8]));
    end else begin
      window_pointer = found + 1;
      edge_e0        = stream_start_edge + window_last_line[found] + 1;
      latency        = int'(edge_now - edge_e0);
      if (latency < LATENCY_NOMINAL) begin
        fail($sformatf("command %0d (%h) accepted %0d edges after E0 of its window (stream line %0d), before E16",
                       command_index, expected, latency, window_last_line[found]));
      end
      if (core_reset_count == reset_count_at_start && ready_through(window_last_line[found])) begin
        latency_checked++;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("command %0d (%h) latency %0d edges exceeds %0d (last beat on stream line %0d)",
                         command_index, expected, latency, LATENCY_LIMIT, window_last_line[found]));
        end
      end
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
    command_index++;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor
  // ---------------------------------------------------------------------------

  always @(posedge axil_tick) begin
    if (monitors_on) begin
      axil_monitor();
    end
  end

  function automatic void axil_monitor();
    longint edge_now;
    bit     in_reset;
    bit     active;
    edge_now = core_edge;

    if (axil_rst_n !== 1'b1) begin
      if (axil_low_ticks == 0) axil_reset_edge = edge_now;
      axil_low_ticks++;
      axil_reset_seen = 1'b1;
    end else begin
      axil_low_ticks = 0;
    end
    in_reset = (axil_low_ticks >= 3);
    active   = (axil_low_ticks == 0);
    if (in_reset) axil_reset_acted = 1'b1;

    // Slave outputs during reset
    if (in_reset) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail("AXI4-Lite slave output high while axil_rst_n is in effect");
      end
      if (s_axil_bresp !== 2'd0 || s_axil_rresp !== 2'd0 || s_axil_rdata !== 32'd0) begin
        fail($sformatf("AXI4-Lite response outputs not low while axil_rst_n is in effect: bresp %b rresp %b rdata %h",
                       s_axil_bresp, s_axil_rresp, s_axil_rdata));
      end
    end

    // Read data and responses change only when a new response is offered
    if (active && active_previous && axil_reset_acted) begin
      if (!(s_axil_rvalid === 1'b1 && (rvalid_previous !== 1'b1 || rready_previous === 1'b1)) &&
          (s_axil_rdata !== rdata_previous || s_axil_rresp !== rresp_previous)) begin
        fail($sformatf("s_axil_rdata/rresp changed from %h/%b to %h/%b between read responses (rvalid %b)",
                       rdata_previous, rresp_previous, s_axil_rdata, s_axil_rresp, s_axil_rvalid));
      end
      if (!(s_axil_bvalid === 1'b1 && (bvalid_previous !== 1'b1 || bready_previous === 1'b1)) &&
          s_axil_bresp !== bresp_previous) begin
        fail($sformatf("s_axil_bresp changed from %b to %b between write responses (bvalid %b)",
                       bresp_previous, s_axil_bresp, s_axil_bvalid));
      end
    end

    abort_monitor(edge_now, active);
    if ((s_axil_bvalid === 1'b1 && bvalid_previous !== 1'b1) || (s_axil_rvalid === 1'b1 && rvalid_previous !== 1'b1)) begin
      answer_cycles = edge_now - request_edge;
    end
    if ((s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) || (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)) begin
      request_edge = edge_now;
    end

    if (active && edge_now >= axil_reset_edge + 2 * RESET_SETTLE) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail("AXI4-Lite valid or ready output unknown");
      end
      if (s_axil_awready !== s_axil_wready) begin
        fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
      end

      // Held until taken
      if (bvalid_previous === 1'b1 && bready_previous !== 1'b1 &&
          (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bresp_previous)) begin
        fail("write response changed or withdrawn before s_axil_bready");
      end
      if (rvalid_previous === 1'b1 && rready_previous !== 1'b1 &&
          (s_axil_rvalid !== 1'b1 || s_axil_rresp !== rresp_previous || s_axil_rdata !== rdata_previous)) begin
        fail("read response changed or withdrawn before s_axil_rready");
      end
      if (awvalid_previous === 1'b1 && awready_previous !== 1'b1 && (s_axil_awvalid !== 1'b1 || s_axil_awaddr !== awaddr_previous)) begin
        fail("bench withdrew s_axil_awvalid before s_axil_awready");
      end
      if (wvalid_previous === 1'b1 && wready_previous !== 1'b1 && s_axil_wvalid !== 1'b1) begin
        fail("bench withdrew s_axil_wvalid before s_axil_wready");
      end
      if (arvalid_previous === 1'b1 && arready_previous !== 1'b1 && (s_axil_arvalid !== 1'b1 || s_axil_araddr !== araddr_previous)) begin
        fail("bench withdrew s_axil_arvalid before s_axil_arready");
      end
    end

    // Responses, one for each request and never without one
    if (axil_low_ticks < 3 && axil_reset_acted) begin
      if (s_axil_bvalid === 1'b1 && writes_open == 0) begin
        fail("write response without a write request");
      end
      if (s_axil_rvalid === 1'b1 && reads_open == 0) begin
        fail("read response without a read request");
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && writes_open > 0) begin
        writes_open--;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && reads_open > 0) begin
        reads_open--;
        if (read_open_address == STATUS_ADDRESS) check_status(s_axil_rdata);
      end
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        writes_open++;
        write_accept_count++;
        note_core_handshake(s_axil_awaddr, edge_now);
        if (writes_open > 1) fail("a second write was accepted before the first was answered");
      end
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        reads_open++;
        read_accept_edge   = edge_now;
        read_open_address  = s_axil_araddr;
        read_open_in_reset = (core_rst_n !== 1'b1);
        note_core_handshake(s_axil_araddr, edge_now);
        if (reads_open > 1) fail("a second read was accepted before the first was answered");
      end
    end
    if (axil_low_ticks >= 2) begin
      writes_open       = 0;
      reads_open        = 0;
      core_request_open = 1'b0;
    end

    awvalid_previous = s_axil_awvalid;
    awready_previous = s_axil_awready;
    awaddr_previous  = s_axil_awaddr;
    wvalid_previous  = s_axil_wvalid;
    wready_previous  = s_axil_wready;
    arvalid_previous = s_axil_arvalid;
    arready_previous = s_axil_arready;
    araddr_previous  = s_axil_araddr;
    bvalid_previous  = s_axil_bvalid;
    bready_previous  = s_axil_bready;
    bresp_previous   = s_axil_bresp;
    rvalid_previous  = s_axil_rvalid;
    rready_previous  = s_axil_rready;
    rresp_previous   = s_axil_rresp;
    rdata_previous   = s_axil_rdata;
    active_previous  = active;
  endfunction

  // A core request accepted before the ready fell and still unanswered when
  // the core reset comes must be answered within ABORT_LIMIT axil_clk cycles
  // of the warning, which rises after the second synchronizer edge. The
  // answer is registered at an axil_clk edge and seen one cycle later.
  function automatic void abort_monitor(input longint edge_now, input bit active);
    longint deadline;
    bit     answered;
    if (!active || !axil_reset_acted) return;
    answered = (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1);
    if (core_request_open && !core_request_answered) begin
      deadline = core_reset_edge + SYNC_STAGES - 1 + 2 * ABORT_LIMIT + 2;
      if (answered) begin
        core_request_answered = 1'b1;
        if (core_busy && core_request_edge < core_reset_edge + WARNING_GRACE && edge_now - core_reset_edge > abort_latency_max) begin
          abort_latency_max = edge_now - core_reset_edge;
        end
      end else if (core_busy && core_request_edge < core_reset_edge + WARNING_GRACE && edge_now >= deadline) begin
        core_request_answered = 1'b1;
        fail($sformatf("core request accepted at edge %0d unanswered at edge %0d, %0d axil_clk cycles after the reset warning",
                       core_request_edge, edge_now, ABORT_LIMIT));
      end
    end
    if ((s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && is_core_address(s_axil_awaddr)) ||
        (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1 && is_core_address(s_axil_araddr))) begin
      core_request_open     = 1'b1;
      core_request_answered = 1'b0;
      core_request_edge     = edge_now;
    end
  endfunction

  // A core address may only be accepted while the core is out of reset and
  // initialization. With core_rst_n first seen low at edge a, the synchronizer
  // raises the warning after edge a + 1 and the AXI4-Lite side lowers its
  // ready within two core cycles, so no core address is taken from a + 4 on.
  function automatic void note_core_handshake(input logic [15:0] address, input longint edge_now);
    if (!is_core_address(address)) return;
    core_handshake_edge = edge_now;
    if (core_busy && edge_now >= core_reset_edge + WARNING_GRACE && busy_handshake_edge < 0) begin
      busy_handshake_edge = edge_now;
    end
  endfunction

  function automatic void check_status(input logic [31:0] value);
    logic [2:0] code;
    code = value[2:0];
    if (value[31:3] !== 29'd0 || !(code == STATUS_RESET || code == STATUS_INIT || code == STATUS_READY)) begin
      fail($sformatf("STATUS read %h, expected exactly one of CORE_RESET, CORE_INIT, CORE_READY", value));
      return;
    end
    if (read_open_in_reset && read_accept_edge >= core_reset_edge + WARNING_GRACE && code != STATUS_RESET) begin
      fail($sformatf("STATUS read %h while core_rst_n is held low, expected CORE_RESET", value));
    end
    if (code == STATUS_READY && read_accept_edge >= core_reset_edge + WARNING_GRACE && core_busy) begin
      fail($sformatf("STATUS read CORE_READY at edge %0d while the core is in reset or initializing", read_accept_edge));
    end
    if (code != STATUS_READY && core_handshake_edge >= 0 && core_handshake_edge < read_accept_edge &&
        core_handshake_edge >= core_reset_edge + WARNING_GRACE) begin
      fail($sformatf("core address accepted at edge %0d, but STATUS read at edge %0d says %b",
                     core_handshake_edge, read_accept_edge, code));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Address and data are free while their valid is low, so the channels that
  // a transfer leaves idle carry other regions' addresses and random data
  function automatic logic [15:0] idle_address();
    case ($urandom_range(0, 4))
      0:       return STATUS_ADDRESS;
      1:       return IDENT_ADDRESS;
      2:       return 16'h0008;
      3:       return CONTROL_ADDRESS + 16'd1;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic void idle_channels();
    if (s_axil_arvalid !== 1'b1) begin
      s_axil_araddr = idle_address();
    end
    if (s_axil_awvalid !== 1'b1 && s_axil_wvalid !== 1'b1) begin
      s_axil_awaddr = idle_address();
      s_axil_wdata  = $urandom;
      s_axil_wstrb  = 4'($urandom);
    end
  endfunction

  // Both tasks start at an axil_clk drive point and return at one. A reset of
  // the AXI4-Lite side withdraws the request and ends the task uncompleted.
  task automatic axil_write(input  logic [15:0] address,
                            input  logic [31:0] data,
                            input  logic [3:0]  strobe,
                            input  int          limit,
                            output logic [1:0]  response,
                            output bit          completed,
                            output longint      accept_edge);
    bit address_done;
    bit data_done;
    bit aborted;
    int waited;
    address_done   = 1'b0;
    data_done      = 1'b0;
    aborted        = 1'b0;
    completed      = 1'b0;
    response       = 2'bxx;
    accept_edge    = -1;
    waited         = 0;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    forever begin
      @(posedge axil_tick);
      if (address_done && data_done && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        response  = s_axil_bresp;
        completed = 1'b1;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        accept_edge  = core_edge;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      aborted = (axil_rst_n !== 1'b1);
      axil_drive_point();
      if (address_done || aborted) s_axil_awvalid = 1'b0;
      if (data_done || aborted) s_axil_wvalid = 1'b0;
      idle_channels();
      s_axil_bready = random_ready ? 1'($urandom) : 1'b1;
      if (completed || aborted) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("write to %h got no response in %0d axil_clk cycles", address, limit));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        break;
      end
    end
  endtask

  task automatic axil_read(input  logic [15:0] address,
                           input  int          limit,
                           output logic [31:0] data,
                           output logic [1:0]  response,
                           output bit          completed,
                           output longint      accept_edge);
    bit address_done;
    bit aborted;
    int waited;
    address_done   = 1'b0;
    aborted        = 1'b0;
    completed      = 1'b0;
    response       = 2'bxx;
    data           = 'x;
    accept_edge    = -1;
    waited         = 0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge axil_tick);
      if (address_done && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        response  = s_axil_rresp;
        data      = s_axil_rdata;
        completed = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        accept_edge  = core_edge;
      end
      aborted = (axil_rst_n !== 1'b1);
      axil_drive_point();
      if (address_done || aborted) s_axil_arvalid = 1'b0;
      idle_channels();
      s_axil_rready = random_ready ? 1'($urandom) : 1'b1;
      if (completed || aborted) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("read of %h got no response in %0d axil_clk cycles", address, limit));
        s_axil_arvalid = 1'b0;
        break;
      end
    end
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit         completed;
    longint     accept_edge;
    axil_write(address, data, strobe, ACCESS_LIMIT, response, completed, accept_edge);
    if (completed && response !== expected) begin
      fail($sformatf("%s: write %h to %h answered %s, expected %s", what, data, address,
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic read_checked(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      accept_edge;
    axil_read(address, ACCESS_LIMIT, data, response, completed, accept_edge);
    if (!completed) return;
    if (response !== OKAY) begin
      fail($sformatf("%s: read of %h answered %s", what, address, response_name(response)));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    bit         completed;
    longint     accept_edge;
    axil_read(address, ACCESS_LIMIT, data, response, completed, accept_edge);
    if (completed && response !== OKAY) begin
      fail($sformatf("%s: read of %h answered %s", what, address, response_name(response)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  task automatic read_hex(input string path, input int digits, output logic [171:0] values[$]);
    int           file;
    int           line_number;
    int           count;
    int           nibble;
    byte          character;
    bit           comment;
    bit           broken;
    string        text;
    logic [171:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(text, file) != 0) begin
      line_number++;
      count   = 0;
      comment = 1'b0;
      broken  = 1'b0;
      value   = '0;
      for (int index = 0; index < text.len() && !comment; index++) begin
        character = text.getc(index);
        if (character == " " || character == "\n" || character == "\r" || character == "\t") continue;
        if (count == 0 && character == "/" && index + 1 < text.len() && text.getc(index + 1) == "/") begin
          comment = 1'b1;
          continue;
        end
        nibble = hex_value(character);
        if (nibble < 0) broken = 1'b1;
        value = (value << 4) | 172'(nibble & 15);
        count++;
      end
      if (comment || (count == 0 && !broken)) continue;
      if (broken || count != digits) begin
        fail($sformatf("%s line %0d is not %0d hexadecimal digits", path, line_number, digits));
        continue;
      end
      values.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string        folder;
    logic [171:0] values[$];
    logic [31:0]  counts[5];
    int           started;
    int           beats;
    bit           broken;
    logic [8:0]   first_user;
    int           oam_pointer;
    logic [171:0] line;
    logic [171:0] access;
    logic [15:0]  address;
    int           errors_before;

    case_name     = name;
    errors_before = error_count;
    phase_name    = {"load ", name};
    folder    = {"tests/cases/", name, "/"};

    read_hex({folder, "counts.hex"}, 8, values);
    if (values.size() != 5) begin
      fail($sformatf("%scounts.hex has %0d lines, expected 5", folder, values.size()));
      $finish;
    end
    foreach (counts[index]) counts[index] = values[index][31:0];

    read_hex({folder, "stream.hex"}, 43, values);
    stream_total = values.size();
    stream_lines = new[stream_total];
    foreach (values[index]) stream_lines[index] = values[index];

    read_hex({folder, "commands.hex"}, 4, values);
    command_total = values.size();
    command_words = new[command_total];
    foreach (values[index]) command_words[index] = values[index][15:0];

    read_hex({folder, "setup.hex"}, 13, values);
    setup_total = values.size();
    setup_lines = new[setup_total];
    foreach (values[index]) setup_lines[index] = values[index][51:0];

    read_hex({folder, "oam.hex"}, 43, values);
    oam_total = values.size();
    oam_lines = new[oam_total];
    foreach (values[index]) oam_lines[index] = values[index];

    read_hex({folder, "final.hex"}, 20, values);
    final_total = values.size();
    final_lines = new[final_total];
    foreach (values[index]) final_lines[index] = values[index][79:0];

    if (counts[0] != stream_total || counts[1] != command_total || counts[2] != setup_total ||
        counts[3] != oam_total || counts[4] != final_total) begin
      fail($sformatf("case %s: counts.hex says %0d %0d %0d %0d %0d lines, files hold %0d %0d %0d %0d %0d", name,
                     counts[0], counts[1], counts[2], counts[3], counts[4],
                     stream_total, command_total, setup_total, oam_total, final_total));
    end
    if (error_count > errors_before) begin
      $display("BENCH FAIL %s case %s cannot be read", test_name, name);
      $finish;
    end

    // Enables from configuration writes, as the windows will see them
    foreach (enabled[user]) enabled[user] = 1'b0;
    foreach (setup_lines[index]) begin
      note_enable(setup_lines[index][51:36], setup_lines[index][35:4], setup_lines[index][3:0]);
    end

    // Good windows, after the discard up to the first tlast
    window_last_line.delete();
    window_user.delete();
    window_enabled.delete();
    started     = 0;
    beats       = 0;
    broken      = 1'b0;
    first_user  = '0;
    oam_pointer = 0;
    for (int index = 0; index < stream_total; index++) begin
      line = stream_lines[index];
      while (oam_pointer < oam_total && int'(oam_lines[oam_pointer][171:152]) <= index) begin
        access = oam_lines[oam_pointer];
        if (access[151:148] == 4'd1) note_enable(access[147:132], access[131:100], access[99:96]);
        oam_pointer++;
      end
      if (line[170] !== 1'b1) continue;
      if (started == 0) begin
        if (line[169] === 1'b1) started = 1;
        continue;
      end
      if (beats == 0) first_user = line[168:160];
      else if (line[168:160] !== first_user) broken = 1'b1;
      beats++;
      if (line[169] === 1'b1) begin
        if (!broken && beats == 32 && first_user[8:6] <= 3'd5 && first_user[5:3] <= 3'd4) begin
          address = 16'((int'(first_user[8:6]) * 5 + int'(first_user[5:3])) * 8 + int'(first_user[2:0]));
          window_last_line.push_back(index);
          window_user.push_back(int'(address));
          window_enabled.push_back(enabled[address[7:0]]);
        end
        beats  = 0;
        broken = 1'b0;
      end
    end

    command_index   = 0;
    window_pointer  = 0;
    accept_edges.delete();
    beats_accepted    = 0;
    latency_max       = 0;
    latency_min       = 1 << 30;
    latency_checked   = 0;
    answer_cycles_max = 0;
    $display("CASE %s: %0d stream lines, %0d good windows, %0d commands, %0d setup, %0d OAM, %0d final",
             name, stream_total, window_last_line.size(), command_total, setup_total, oam_total, final_total);
  endtask

  function automatic void note_enable(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address >= CONFIG_BASE && address < STATE_BASE && address[2:0] == 3'd0 && strobe[0]) begin
      enabled[address[10:3]] = data[7];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Case phases
  // ---------------------------------------------------------------------------

  task automatic do_setup();
    set_phase("setup", 64 * (setup_total + 4) * 2 + 1000);
    axil_drive_point();
    foreach (setup_lines[index]) begin
      write_checked(setup_lines[index][51:36], setup_lines[index][35:4], setup_lines[index][3:0], OKAY,
                    $sformatf("setup line %0d", index));
    end
  endtask

  task automatic drive_stream();
    logic [171:0] line;
    for (int index = 0; index < stream_total; index++) begin
      if (index > 0) core_drive_point();
      if (stream_stop) return;
      line         = stream_lines[index];
      m_cmd_tready = line[171];
      s_est_tvalid = line[170];
      s_est_tlast  = line[169];
      s_est_tuser  = line[168:160];
      s_est_tdata  = line[159:0];
    end
    core_drive_point();
    if (stream_stop) return;
    quiet_inputs();
  endtask

  task automatic oam_access(input int index);
    logic [171:0] access;
    logic [3:0]   kind;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    logic [31:0]  expect_value;
    logic [31:0]  alternate;
    logic [31:0]  mask;
    logic [31:0]  read_data;
    logic [1:0]   response;
    logic [1:0]   wanted;
    bit           completed;
    bit           is_read;
    longint       accept_edge;
    int           resets_before;

    access        = oam_lines[index];
    kind          = access[151:148];
    address       = access[147:132];
    data          = access[131:100];
    strobe        = access[99:96];
    expect_value  = access[95:64];
    alternate     = access[63:32];
    mask          = access[31:0];
    resets_before = core_reset_count;
    is_read       = (kind == 4'd2 || kind == 4'd3 || kind == 4'd4);
    case (kind)
      4'd1, 4'd5, 4'd6: begin
        wanted = (kind == 4'd1) ? OKAY : (kind == 4'd5) ? SLVERR : DECERR;
        axil_write(address, data, strobe, OAM_ACCESS_LIMIT, response, completed, accept_edge);
      end
      4'd2, 4'd3, 4'd4: begin
        wanted = (kind == 4'd2) ? OKAY : (kind == 4'd3) ? SLVERR : DECERR;
        axil_read(address, OAM_ACCESS_LIMIT, read_data, response, completed, accept_edge);
      end
      default: begin
        fail($sformatf("oam.hex line %0d of case %s has kind %0d", index, case_name, kind));
        return;
      end
    endcase
    if (!completed) return;

    // A write held for a write-back waits at most until E15 of its window
    if (answer_cycles > answer_cycles_max) answer_cycles_max = answer_cycles;
    if (answer_cycles > OAM_ANSWER_LIMIT) begin
      fail($sformatf("OAM access %0d (kind %0d) to %h answered %0d core cycles after it was accepted, limit %0d",
                     index, kind, address, answer_cycles, OAM_ANSWER_LIMIT));
    end

    // A core reset during the access may abort it
    if (core_reset_count != resets_before) begin
      if (response !== wanted && response !== SLVERR) begin
        fail($sformatf("OAM access %0d to %h cut by a core reset answered %s", index, address, response_name(response)));
      end else if (is_read && response !== OKAY && read_data !== 32'd0) begin
        fail($sformatf("OAM read %0d of %h cut by a core reset answered %s with data %h", index, address,
                       response_name(response), read_data));
      end
      return;
    end
    if (response !== wanted) begin
      fail($sformatf("OAM access %0d (kind %0d) to %h answered %s, expected %s", index, kind, address,
                     response_name(response), response_name(wanted)));
    end else if (is_read && response !== OKAY && read_data !== 32'd0) begin
      fail($sformatf("OAM read %0d of %h answered %s with data %h, expected zero", index, address,
                     response_name(response), read_data));
    end else if (kind == 4'd2 && (read_data & mask) !== (expect_value & mask) &&
                 (read_data & mask) !== (alternate & mask)) begin
      fail($sformatf("OAM read %0d of %h gave %h, expected %h or %h under mask %h", index, address, read_data,
                     expect_value, alternate, mask));
    end
  endtask

  // Each access starts at the first axil_clk edge at or after its stream cycle,
  // or once the previous response has been taken
  task automatic drive_oam();
    longint target;
    for (int index = 0; index < oam_total; index++) begin
      target = stream_start_edge + longint'(oam_lines[index][171:152]);
      while (oam_stop || oam_hold || core_edge % 2 != 0 || core_edge < target) begin
        if (oam_stop) return;
        core_drive_point();
      end
      oam_busy = 1'b1;
      oam_access(index);
      oam_busy = 1'b0;
    end
  endtask

  task automatic do_drain();
    longint stream_end;
    stream_end = stream_start_edge + stream_total;
    set_phase("drain", DRAIN_LIMIT + 100);
    while (command_index < command_total) begin
      if (core_edge > stream_end + DRAIN_LIMIT) begin
        fail($sformatf("only %0d of %0d commands of case %s accepted %0d cycles after the stream",
                       command_index, command_total, case_name, DRAIN_LIMIT));
        break;
      end
      wait_core_cycles(1);
    end
    wait_core_cycles(TAIL_CYCLES);
  endtask

  task automatic do_final();
    set_phase("final", 64 * (final_total + 4) * 2 + 1000);
    axil_drive_point();
    foreach (final_lines[index]) begin
      read_checked(final_lines[index][79:64], final_lines[index][63:32], final_lines[index][31:0],
                   $sformatf("final line %0d of case %s", index, case_name));
    end
    wait_core_cycles(TAIL_CYCLES);
    if (command_index != command_total) begin
      fail($sformatf("case %s: %0d commands accepted, expected %0d", case_name, command_index, command_total));
    end
  endtask

  // Starts the stream at a core drive point of the chosen axil_clk phase
  task automatic start_stream(input bit odd_start);
    core_drive_point();
    while ((core_edge % 2 == 1) != odd_start) core_drive_point();
    stream_start_edge    = core_edge;
    reset_count_at_start = core_reset_count;
    stream_stop          = 1'b0;
    oam_stop             = 1'b0;
    oam_hold             = 1'b0;
    oam_busy             = 1'b0;
    stream_running       = 1'b1;
    set_phase({"stream ", case_name}, stream_total + 64 * oam_total + DRAIN_LIMIT);
  endtask

  task automatic report_case();
    $display("CASE %s: %0d of %0d commands, latency %0d to %0d edges (%0d checked against %0d), %0d beats in %0d cycles",
             case_name, command_index, command_total, latency_min, latency_max, latency_checked, LATENCY_LIMIT,
             beats_accepted, stream_total);
    if (oam_total > 0) begin
      $display("CASE %s: %0d OAM accesses during the stream, answered at most %0d core cycles after acceptance (limit %0d)",
               case_name, oam_total, answer_cycles_max, OAM_ANSWER_LIMIT);
    end
  endtask

  // Setup, stream with OAM accesses, drain and final reads
  task automatic run_case(input string name, input bit odd_start, input int cut);
    load_case(name);
    commands_armed = 1'b1;
    do_setup();
    if (cut != CUT_NONE) begin
      write_checked(SCRATCH_ADDRESS, 32'hA5A5_0000 | 32'($urandom_range(0, 16'hFFFF)), 4'hF, OKAY, "scratch");
    end
    if (random_ready) wait_core_cycles($urandom_range(0, 40));
    start_stream(odd_start);
    stream_requests++;
    oam_requests++;
    if (cut != CUT_NONE) begin
      cut_kind = cut;
      cut_requests++;
    end
    wait (stream_done == stream_requests && oam_done == oam_requests && cut_done == cut_requests);
    if (cut == CUT_NONE || cut == CUT_AXIL) begin
      do_drain();
      do_final();
    end
    stream_running = 1'b0;
    report_case();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Called at a quarter point, so each pulse spans exactly its number of edges
  task automatic pulse_resets(input int core_cycles, input int axil_cycles);
    int core_length;
    int axil_length;
    int first;
    core_length = core_cycles;
    axil_length = 2 * axil_cycles;
    if (core_length > 0) core_rst_n = 1'b0;
    if (axil_length > 0) axil_rst_n = 1'b0;
    first = (core_length == 0) ? axil_length : (axil_length == 0) ? core_length :
            (core_length < axil_length) ? core_length : axil_length;
    #(first * period_ns * 1ns);
    if (core_length == first) core_rst_n = 1'b1;
    if (axil_length == first) axil_rst_n = 1'b1;
    if (core_length > first) begin
      #((core_length - first) * period_ns * 1ns);
      core_rst_n = 1'b1;
    end
    if (axil_length > first) begin
      #((axil_length - first) * period_ns * 1ns);
      axil_rst_n = 1'b1;
    end
  endtask

  // A core reset scrambles the estimate inputs, then quiets them long before
  // initialization ends. Commands of the interrupted case stop counting.
  task automatic core_reset_with_scramble(input int core_cycles, input int axil_cycles);
    scramble = 1'b1;
    pulse_resets(core_cycles, axil_cycles);
    wait_core_cycles(RESET_SETTLE);
    commands_armed = 1'b0;
    stream_running = 1'b0;
    core_drive_point();
    scramble = 1'b0;
    quiet_inputs();
  endtask

  task automatic power_on();
    core_rst_n     = 1'b1;
    axil_rst_n     = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 8'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    s_axil_awaddr  = 16'($urandom);
    s_axil_wdata   = $urandom;
    s_axil_wstrb   = 4'($urandom);
    s_axil_araddr  = 16'($urandom);
    scramble       = 1'b1;
    s_est_tvalid   = 1'b0;
    s_est_tlast    = 1'b0;
    s_est_tuser    = '0;
    s_est_tdata    = '0;
    m_cmd_tready   = 1'b1;
    clocks_running = 1'b1;

    // Random cycles before both resets, which then last their minimum lengths
    wait_core_cycles(1 + $urandom_range(0, 3));
    core_quarter_point();
    monitors_on = 1'b1;
    set_phase("power-on reset", 1000);
    core_reset_with_scramble(CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
  endtask

  // Polls STATUS through reset and initialization while a write to a core
  // address waits; then reads CONTROL at the first drive point after the
  // initialization ends
  task automatic wait_ready_checked(input bit expect_reset_code, input logic [31:0] control_expected);
    int          end_count;
    bit          seen_reset;
    bit          seen_init;
    bit          seen_ready;
    logic [2:0]  last_code;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      accept_edge;
    longint      start_edge;

    set_phase("status polling", 4 * LONG_RESET_CYCLES + 2000);
    end_count  = init_end_count;
    seen_reset = 1'b0;
    seen_init  = 1'b0;
    seen_ready = 1'b0;
    last_code  = STATUS_RESET;
    if (!core_busy) begin
      fail("status polling started after the core was ready");
    end

    // One core write waits while STATUS is polled
    axil_drive_point();
    pending_token = {8'hC3, 24'($urandom)};
    pending_requests++;
    while (init_end_count == end_count) begin
      start_edge = core_edge;
      axil_read(STATUS_ADDRESS, ACCESS_LIMIT, value, response, completed, accept_edge);
      if (!completed) break;
      if (core_edge - start_edge > 2 * STATUS_LIMIT) begin
        fail($sformatf("STATUS read took %0d core cycles", core_edge - start_edge));
      end
      if (response !== OKAY) fail($sformatf("STATUS read answered %s", response_name(response)));
      if (value[2:0] == STATUS_RESET) seen_reset = 1'b1;
      if (value[2:0] == STATUS_INIT) seen_init = 1'b1;
      if (value[2:0] < last_code) fail($sformatf("STATUS went back from %b to %b", last_code, value[2:0]));
      if (value[2:0] > last_code) last_code = value[2:0];
    end

    // First drive point with the read channel free after initialization
    axil_read(CONTROL_ADDRESS, ACCESS_LIMIT, value, response, completed, accept_edge);
    if (!completed || response !== OKAY) begin
      fail($sformatf("CONTROL read right after initialization answered %s", response_name(response)));
    end else if (value !== control_expected) begin
      fail($sformatf("CONTROL read right after initialization gave %h, expected %h", value, control_expected));
    end
    for (int poll = 0; poll < 8 && !seen_ready; poll++) begin
      axil_read(STATUS_ADDRESS, ACCESS_LIMIT, value, response, completed, accept_edge);
      if (value[2:0] == STATUS_READY) seen_ready = 1'b1;
    end

    wait (pending_done == pending_requests);
    if (!pending_completed || pending_response !== OKAY) begin
      fail($sformatf("write waiting through initialization answered %s", response_name(pending_response)));
    end else if (pending_accept_edge > init_end_edge + 8) begin
      fail($sformatf("write waiting through initialization accepted at edge %0d, initialization ended at %0d",
                     pending_accept_edge, init_end_edge));
    end
    if (!seen_ready) fail("STATUS never read CORE_READY after initialization");
    if (!seen_init) fail("STATUS never read CORE_INIT during initialization");
    if (expect_reset_code && !seen_reset) fail("STATUS never read CORE_RESET during a long core reset");
    read_checked(PENDING_ADDRESS, pending_token, 32'hFFFF_FFFF, "write made right after initialization");
  endtask

  task automatic read_ident();
    logic [31:0] value;
    read_value(IDENT_ADDRESS, value, "IDENT");
    $display("IDENT %h", value);
    if (value[31:8] !== 24'h554C01 || value[7:0] < 8'd24 || value[7:0] > 8'd32) begin
      fail($sformatf("IDENT read %h, expected 554C01 and a span of 24 to 32", value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Interrupted cases
  // ---------------------------------------------------------------------------

  // A cycle in the middle of the stream with no OAM access due for a while, so
  // the accesses of the case keep their timing
  function automatic int choose_cut();
    int low;
    int high;
    int gap_start;
    int gap_end;
    int best_start;
    int best_length;
    low         = stream_total * 3 / 10;
    high        = stream_total * 7 / 10;
    best_start  = stream_total / 2;
    best_length = 0;
    gap_start   = 0;
    for (int index = 0; index <= oam_total; index++) begin
      gap_end = (index < oam_total) ? int'(oam_lines[index][171:152]) : stream_total;
      if (gap_start < low) gap_start = low;
      if (gap_end > high) gap_end = high;
      if (gap_end - gap_start - CUT_QUIET > best_length) begin
        best_length = gap_end - gap_start - CUT_QUIET;
        best_start  = gap_start;
      end
      if (index < oam_total) gap_start = int'(oam_lines[index][171:152]) + ACCESS_CYCLES;
    end
    if (best_length <= 0) begin
      note("no quiet OAM gap in the middle of the stream, cutting at its centre");
      return stream_total / 2;
    end
    return best_start + $urandom_range(0, best_length);
  endfunction

  task automatic interrupt_case(input int kind);
    int          cut;
    logic [1:0]  response;
    bit          completed;
    longint      accept_edge;

    cut              = choose_cut();
    cut_written      = {8'h5A, 24'($urandom)};
    cut_landed_known = 1'b0;
    do core_quarter_point(); while (core_edge < stream_start_edge + cut || oam_busy);
    $display("CUT %s at stream cycle %0d, kind %0d", case_name, core_edge - stream_start_edge, kind);

    if (kind == CUT_CORE) begin
      stream_stop = 1'b1;
      oam_stop    = 1'b1;
      core_reset_with_scramble(CORE_RESET_CYCLES, 0);
      return;
    end

    // An access to an unused user in flight when the AXI4-Lite side resets
    oam_hold = 1'b1;
    if (kind == CUT_BOTH) oam_stop = 1'b1;
    axil_drive_point();
    reset_trigger     = TRIGGER_WRITE;
    reset_accepts     = write_accept_count;
    reset_delay_ns    = ($urandom_range(1, 19) / 10.0) * period_ns;
    reset_core_cycles = (kind == CUT_BOTH) ? (($urandom_range(0, 1) == 1) ? 4 * AXIL_RESET_CYCLES : CORE_RESET_CYCLES) : 0;
    reset_axil_cycles = AXIL_RESET_CYCLES;
    reset_stops       = (kind == CUT_BOTH);
    reset_requests++;
    axil_write(SCRATCH_ADDRESS, cut_written, 4'hF, ACCESS_LIMIT, response, completed, accept_edge);
    wait (reset_done == reset_requests);
    if (completed) begin
      note($sformatf("scratch write answered %s before the reset reached the slave", response_name(response)));
      cut_landed_known = (response === OKAY && kind == CUT_AXIL);
    end
    wait_core_cycles(4 * AXIL_RESET_CYCLES + 4);
    axil_drive_point();
    oam_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Agents
  // ---------------------------------------------------------------------------

  initial begin : stream_agent
    forever begin
      wait (stream_requests != stream_done);
      drive_stream();
      stream_done++;
    end
  end

  initial begin : oam_agent
    forever begin
      wait (oam_requests != oam_done);
      drive_oam();
      oam_done++;
    end
  end

  initial begin : cut_agent
    forever begin
      wait (cut_requests != cut_done);
      interrupt_case(cut_kind);
      cut_done++;
    end
  end

  // Requested at an axil_clk drive point
  initial begin : pending_agent
    forever begin
      wait (pending_requests != pending_done);
      axil_write(PENDING_ADDRESS, pending_token, 4'hF, 2 * LONG_RESET_CYCLES + 1000, pending_response,
                 pending_completed, pending_accept_edge);
      pending_done++;
    end
  end

  // Raises resets a quarter period after a given core edge, or a given delay
  // after the next write is accepted
  initial begin : reset_agent
    forever begin
      wait (reset_requests != reset_done);
      if (reset_trigger == TRIGGER_EDGE) begin
        while (core_edge < reset_edge) @(posedge core_clk);
        #(high_ns * 0.5 * 1ns);
      end else begin
        wait (write_accept_count != reset_accepts);
        #(reset_delay_ns * 1ns);
      end
      if (reset_stops) begin
        stream_stop = 1'b1;
        oam_stop    = 1'b1;
      end
      if (reset_core_cycles > 0) core_reset_with_scramble(reset_core_cycles, reset_axil_cycles);
      else pulse_resets(0, reset_axil_cycles);
      reset_done++;
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_plain(input string name);
    run_case(name, 1'b0, CUT_NONE);
    if (test_name == "workload") begin
      $display("FIGURE beats_per_cycle %0.4f", stream_total > 0 ? real'(beats_accepted) / stream_total : 0.0);
      $display("FIGURE command_latency_cycles %0d", latency_max);
    end
  endtask

  // Random response readiness, start phase and start delay
  task automatic run_random();
    bit odd_start;
    random_ready = 1'b1;
    odd_start    = 1'($urandom);
    $display("RANDOM stream starts on an %0s core edge", odd_start ? "odd" : "even");
    run_case("random", odd_start, CUT_NONE);
  endtask

  task automatic run_reset_core();
    logic [1:0] response;
    bit         completed;
    longint     accept_edge;
    run_case("reset_a", 1'b0, CUT_CORE);
    wait_ready_checked(1'b0, CONTROL_RESET);

    // Long core reset that cuts a write in flight, with STATUS polled throughout
    set_phase("long core reset", 4 * LONG_RESET_CYCLES);
    axil_drive_point();
    reset_trigger     = TRIGGER_WRITE;
    reset_accepts     = write_accept_count;
    reset_delay_ns    = ($urandom_range(1, 19) / 10.0) * period_ns;
    reset_core_cycles = LONG_RESET_CYCLES;
    reset_axil_cycles = 0;
    reset_stops       = 1'b0;
    reset_requests++;
    axil_write(SCRATCH_ADDRESS, 32'h7E57_0001, 4'hF, ACCESS_LIMIT, response, completed, accept_edge);
    if (!completed || (response !== SLVERR && response !== OKAY)) begin
      fail($sformatf("write cut by the long core reset answered %s", response_name(response)));
    end else if (response === OKAY && core_edge > core_reset_edge + WARNING_GRACE + 2) begin
      fail($sformatf("write cut by the core reset at edge %0d answered OKAY at edge %0d", core_reset_edge, core_edge));
    end
    if (core_rst_n !== 1'b0) begin
      fail("write cut by the long core reset was answered only after the reset");
    end
    $display("LONG RESET write accepted at edge %0d, core reset from edge %0d, answered %s at edge %0d",
             accept_edge, core_reset_edge, response_name(response), core_edge);
    wait_ready_checked(1'b1, CONTROL_RESET);
    wait (reset_done == reset_requests);
    read_checked(SCRATCH_ADDRESS, 32'd0, 32'hFFFF_FFFF, "scratch entry after the long core reset");
    run_case("reset_b", 1'b0, CUT_NONE);
  endtask

  // A window of 32 beats of one user at one beat per cycle, with the same I
  // and Q on every antenna and beat
  task automatic stream_own_window(input logic [8:0] tag, input logic [9:0] level);
    for (int beat = 0; beat < 32; beat++) begin
      core_drive_point();
      s_est_tvalid = 1'b1;
      s_est_tlast  = (beat == 31);
      s_est_tuser  = tag;
      for (int antenna = 0; antenna < 8; antenna++) begin
        s_est_tdata[20 * antenna +: 20] = {level, level};
      end
    end
    core_drive_point();
    quiet_inputs();
  endtask

  // AXI4-Lite reset of minimum length with nothing in flight
  task automatic idle_axil_reset();
    reset_trigger     = TRIGGER_EDGE;
    reset_edge        = core_edge + 2;
    reset_core_cycles = 0;
    reset_axil_cycles = AXIL_RESET_CYCLES;
    reset_stops       = 1'b0;
    reset_requests++;
    wait (reset_done == reset_requests);
    wait_core_cycles(4 * AXIL_RESET_CYCLES + 4);
    axil_drive_point();
  endtask

  // One core request follows an AXI4-Lite reset, so the next reset comes
  // after an odd number of them. That reset alone must leave the banks as
  // they are, here the update of a profile word that a window made after
  // the request cleared it.
  task automatic check_idle_axil_reset();
    int          user;
    logic [8:0]  tag;
    logic [15:0] address;
    logic [31:0] value;
    set_phase("AXI4-Lite reset after a window", 4000);
    user    = $urandom_range(0, 239);
    tag     = {3'(user / 40), 3'((user / 8) % 5), 3'(user % 8)};
    address = 16'h4000 + 16'(16'h0800 * $urandom_range(0, 7)) + 16'(8 * user);
    axil_drive_point();
    write_checked(CONFIG_BASE + 16'(8 * user), 32'd0, 4'hF, OKAY, "user disabled");
    idle_axil_reset();
    write_checked(address, 32'd0, 4'hF, OKAY, "profile word cleared");
    stream_own_window(tag, 10'd300);
    wait_core_cycles(40);
    idle_axil_reset();
    read_value(address, value, "profile word after an idle AXI4-Lite reset");
    if (value[15:0] == 16'd0 || value[31:16] == 16'd0) begin
      fail($sformatf("profile word %h reads %h after an idle AXI4-Lite reset, without the window's update", address, value));
    end
  endtask

  // The master lowers its valids as axil_rst_n falls in the cycle in which
  // the readys are high, then drives another address and data, so no
  // transfer takes place (AXI4, A3.1.2 and A3.2.1). The entry at the address
  // that the bus shows after the valids fell must keep its value.
  task automatic check_reset_at_ready();
    logic [15:0] presented;
    logic [15:0] other;
    logic [31:0] kept;
    set_phase("AXI4-Lite reset with the readys high", 4000);
    presented = CONFIG_BASE + 16'(8 * 250);
    other     = CONFIG_BASE + 16'(8 * 251);
    kept      = {8'h69, 24'($urandom)};
    axil_drive_point();
    write_checked(other, kept, 4'hF, OKAY, "entry to keep");
    s_axil_awaddr  = presented;
    s_axil_wdata   = {8'h96, 24'($urandom)};
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    do axil_drive_point(); while (s_axil_awready !== 1'b1);
    axil_rst_n     = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = other;
    s_axil_wdata   = ~kept;
    #(2 * AXIL_RESET_CYCLES * period_ns * 1ns);
    axil_rst_n = 1'b1;
    wait_core_cycles(4 * AXIL_RESET_CYCLES + 4);
    axil_drive_point();
    read_checked(other, kept, 32'hFFFF_FFFF, "entry whose address the bus showed after the valids fell");
  endtask

  task automatic run_reset_axil();
    logic [31:0] value;
    logic [31:0] fresh;
    run_case("reset_a", 1'b0, CUT_AXIL);
    set_phase("scratch", 1000);
    axil_drive_point();
    read_value(SCRATCH_ADDRESS, value, "scratch after the AXI4-Lite reset");
    if (value[31:16] !== 16'hA5A5 && value !== cut_written) begin
      fail($sformatf("scratch entry reads %h, neither its old value nor the write %h cut by the reset", value, cut_written));
    end
    if (cut_landed_known && value !== cut_written) begin
      fail($sformatf("scratch write answered OKAY but the entry reads %h", value));
    end
    fresh = {8'h3C, 24'($urandom)};
    write_checked(SCRATCH_ADDRESS, fresh, 4'hF, OKAY, "scratch after the reset");
    read_checked(SCRATCH_ADDRESS, fresh, 32'hFFFF_FFFF, "scratch after the reset");
    check_idle_axil_reset();
    check_reset_at_ready();
  endtask

  task automatic run_reset_both();
    run_case("reset_a", 1'b0, CUT_BOTH);
    wait_ready_checked(1'b0, CONTROL_RESET);
    read_checked(SCRATCH_ADDRESS, 32'd0, 32'hFFFF_FFFF, "scratch entry after both resets and initialization");
    run_test_mode_resets();
    run_case("reset_b", 1'b0, CUT_NONE);
  endtask

  // ---------------------------------------------------------------------------
  // Reset ports in test mode
  // ---------------------------------------------------------------------------

  function automatic void check_slave_low(input string what);
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'd0 ||
        s_axil_bresp !== 2'd0 || s_axil_rresp !== 2'd0 || s_axil_rdata !== 32'd0) begin
      fail($sformatf("%s: AXI4-Lite slave outputs not all low (ready %b%b%b valid %b%b, bresp %b rresp %b rdata %h)",
                     what, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                     s_axil_bresp, s_axil_rresp, s_axil_rdata));
    end
  endfunction

  // The first good window of the loaded case whose 32 beats are contiguous
  function automatic int contiguous_window();
    int last;
    bit whole;
    for (int window = 0; window < window_last_line.size(); window++) begin
      last = window_last_line[window];
      if (last < 31) continue;
      whole = 1'b1;
      for (int line = last - 31; line <= last; line++) begin
        if (stream_lines[line][170] !== 1'b1 || stream_lines[line][168:160] !== stream_lines[last][168:160]) whole = 1'b0;
      end
      if (whole) return window;
    end
    return -1;
  endfunction

  // With test_mode high and scan_en low a reset port resets its domain at
  // once, with no synchronizer delay (specification 2.2). A command waits at
  // the command port and a write response at the slave when each port falls.
  task automatic run_test_mode_resets();
    int          window;
    int          first_line;
    logic [31:0] value;
    logic [15:0] user;
    bit          address_done;

    set_phase("test-mode resets", 4 * LONG_RESET_CYCLES + 2000);
    window = contiguous_window();
    if (window < 0) begin
      fail($sformatf("case %s has no window of 32 contiguous beats", case_name));
      return;
    end
    user       = 16'(window_user[window]);
    first_line = window_last_line[window] - 31;

    // Enable the window's user, then a beat with tlast and the window, with the command port not ready
    axil_drive_point();
    write_checked(16'(CONFIG_BASE + 8 * user), 32'h0000_0080, 4'hF, OKAY, "test-mode user enable");
    read_value(IDENT_ADDRESS, value, "IDENT before the test-mode resets");
    core_drive_point();
    m_cmd_tready = 1'b0;
    s_est_tvalid = 1'b1;
    s_est_tlast  = 1'b1;
    s_est_tuser  = '0;
    s_est_tdata  = '0;
    for (int line = first_line; line < first_line + 32; line++) begin
      core_drive_point();
      s_est_tvalid = 1'b1;
      s_est_tlast  = stream_lines[line][169];
      s_est_tuser  = stream_lines[line][168:160];
      s_est_tdata  = stream_lines[line][159:0];
    end
    core_drive_point();
    s_est_tvalid = 1'b0;
    s_est_tlast  = 1'b0;
    for (int cycle = 0; cycle < 2 * LATENCY_LIMIT && m_cmd_tvalid !== 1'b1; cycle++) core_drive_point();
    if (m_cmd_tvalid !== 1'b1) fail("no command for the test-mode window");

    // A write response held by s_axil_bready low
    axil_drive_point();
    s_axil_bready  = 1'b0;
    s_axil_awaddr  = SCRATCH_ADDRESS;
    s_axil_wdata   = 32'h7E57_3D0E;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    address_done   = 1'b0;
    for (int cycle = 0; cycle < ACCESS_CYCLES && s_axil_bvalid !== 1'b1; cycle++) begin
      @(posedge axil_tick);
      if (s_axil_awready === 1'b1) address_done = 1'b1;
      axil_drive_point();
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
    end
    if (s_axil_bvalid !== 1'b1) fail("no write response waiting before the test-mode resets");
    if (s_axil_rdata !== value) fail($sformatf("s_axil_rdata %h does not hold the last read data %h", s_axil_rdata, value));

    // Test mode alone changes nothing
    test_mode = 1'b1;
    wait_core_cycles(4);
    core_quarter_point();
    if (m_cmd_tvalid !== 1'b1 || s_axil_bvalid !== 1'b1 || s_est_tready !== 1'b1) begin
      fail("raising test_mode changed the outputs");
    end

    // AXI4-Lite port: the slave's outputs fall before the next edge
    axil_rst_n = 1'b0;
    #(high_ns * 0.5 * 1ns);
    check_slave_low("axil_rst_n low in test mode");
    if (m_cmd_tvalid !== 1'b1 || s_est_tready !== 1'b1) fail("axil_rst_n in test mode reset the core");
    #((2 * AXIL_RESET_CYCLES * period_ns - high_ns * 0.5) * 1ns);
    axil_rst_n    = 1'b1;
    s_axil_bready = 1'b1;
    wait_core_cycles(4 * AXIL_RESET_CYCLES);
    check_slave_low("after axil_rst_n in test mode");

    // Core port: the command and the estimate ready fall before the next edge
    core_quarter_point();
    core_rst_n = 1'b0;
    #(high_ns * 0.5 * 1ns);
    if (m_cmd_tvalid !== 1'b0) fail("m_cmd_tvalid still high after core_rst_n fell in test mode");
    if (s_est_tready !== 1'b0) fail("s_est_tready still high after core_rst_n fell in test mode");
    #((CORE_RESET_CYCLES * period_ns - high_ns * 0.5) * 1ns);
    core_rst_n   = 1'b1;
    m_cmd_tready = 1'b1;
    wait_ready_checked(1'b0, CONTROL_RESET);
    read_checked(16'(CONFIG_BASE + 8 * user), 32'd0, 32'hFFFF_FFFF, "user entry after the test-mode core reset");

    // Back to function mode, then both ports reset through their synchronizers
    core_drive_point();
    test_mode = 1'b0;
    wait_core_cycles(4);
    core_quarter_point();
    set_phase("reset after test mode", 4 * LONG_RESET_CYCLES + 2000);
    core_reset_with_scramble(CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
    wait_ready_checked(1'b0, CONTROL_RESET);
    $display("TEST MODE resets of user %0d's command and a held write response checked, then a reset in function mode",
             user);
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Strobes on CONTROL and on every kind of bank, read-only and misaligned
  // addresses, and holes in the map
  task automatic check_register_map();
    logic [31:0] control;
    logic [31:0] entry;
    logic [31:0] data;
    logic [15:0] address;
    logic [15:0] holes[8];
    logic [15:0] banks[5];

    set_phase("register map", 20000);
    axil_drive_point();

    // CONTROL holds only its fields
    control = CONTROL_RESET;
    for (int strobe = 1; strobe < 16; strobe++) begin
      data    = $urandom;
      control = ((control & ~strobe_mask(4'(strobe))) | (data & strobe_mask(4'(strobe)))) & CONTROL_FIELDS;
      write_checked(CONTROL_ADDRESS, data, 4'(strobe), OKAY, $sformatf("CONTROL with strobes %h", strobe));
      read_checked(CONTROL_ADDRESS, control, 32'hFFFF_FFFF, $sformatf("CONTROL after strobes %h", strobe));
    end

    // Read-only and misaligned addresses answer SLVERR and change nothing
    for (address = 16'h0014; address <= 16'h0024; address += 16'd4) begin
      write_checked(address, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to a counter");
      read_checked(address, 32'd0, 32'hFFFF_FFFF, "counter after a refused write");
    end
    write_checked(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to STATUS");
    write_checked(IDENT_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to IDENT");
    write_checked(16'h23FC, 32'hFFFF_FFFF, 4'hF, SLVERR, "write to the log bank");
    write_checked(CONTROL_ADDRESS + 16'd2, 32'hFFFF_FFFF, 4'hF, SLVERR, "misaligned write to CONTROL");
    read_expect_response(CONTROL_ADDRESS + 16'd1, SLVERR, "misaligned read of CONTROL");
    read_expect_response(16'h1003, SLVERR, "misaligned read of a configuration entry");
    read_checked(CONTROL_ADDRESS, control, 32'hFFFF_FFFF, "CONTROL after refused writes");

    // Holes answer DECERR
    holes = '{16'h0008, 16'h000C, 16'h0028, 16'h0FFC, 16'h2400, 16'h3FFC, 16'h8000, 16'hFFFC};
    foreach (holes[index]) begin
      read_expect_response(holes[index], DECERR, "read of a hole");
      write_checked(holes[index], 32'hFFFF_FFFF, 4'hF, DECERR, "write to a hole");
    end

    // Bank words follow the strobes as bit masks, in both words of an entry
    banks = '{CONFIG_BASE, STATE_BASE, 16'h4000, 16'h5800, 16'h7800};
    foreach (banks[index]) begin
      for (int word = 0; word < 2; word++) begin
        address = banks[index] + 16'(8 * 253 + 4 * word);
        entry   = $urandom;
        write_checked(address, entry, 4'hF, OKAY, "bank word");
        for (int strobe = 0; strobe < 16; strobe += 5) begin
          data  = $urandom;
          entry = (entry & ~strobe_mask(4'(strobe))) | (data & strobe_mask(4'(strobe)));
          write_checked(address, data, 4'(strobe), OKAY, $sformatf("bank word with strobes %h", strobe));
          read_checked(address, entry, 32'hFFFF_FFFF, $sformatf("bank word %h after strobes %h", address, strobe));
        end
        write_checked(address, 32'd0, 4'hF, OKAY, "bank word cleared");
      end
    end
    read_checked(16'h2000 + 16'(4 * 253), 32'd0, 32'hFFFF_FFFF, "log entry of an unused user");

    write_checked(CONTROL_ADDRESS, CONTROL_RESET, 4'hF, OKAY, "CONTROL restored");
  endtask

  task automatic read_expect_response(input logic [15:0] address, input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      accept_edge;
    axil_read(address, ACCESS_LIMIT, data, response, completed, accept_edge);
    if (completed && response !== expected) begin
      fail($sformatf("%s: read of %h answered %s, expected %s", what, address, response_name(response),
                     response_name(expected)));
    end else if (completed && response !== OKAY && data !== 32'd0) begin
      fail($sformatf("%s: read of %h answered %s with data %h, expected zero", what, address, response_name(response),
                     data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset in every cycle of a transfer
  // ---------------------------------------------------------------------------

  // One transfer to the scratch entry, started PHASE_LEAD axil_clk cycles
  // from now, with a reset of one side raised a quarter period after core edge
  // start + offset; a negative offset raises the reset first
  task automatic phase_trial(input  bit          is_write,
                             input  bit          core_side,
                             input  int          offset,
                             input  logic [31:0] new_value,
                             output logic [31:0] data,
                             output logic [1:0]  response,
                             output bit          completed,
                             output longint      accept_edge,
                             output longint      response_edge);
    reset_trigger     = TRIGGER_EDGE;
    reset_edge        = core_edge + 2 * PHASE_LEAD + offset;
    reset_core_cycles = core_side ? CORE_RESET_CYCLES : 0;
    reset_axil_cycles = core_side ? 0 : AXIL_RESET_CYCLES;
    reset_stops       = 1'b0;
    reset_requests++;
    repeat (PHASE_LEAD) axil_drive_point();
    if (is_write) axil_write(SCRATCH_ADDRESS, new_value, 4'hF, 2 * ACCESS_LIMIT, response, completed, accept_edge);
    else axil_read(SCRATCH_ADDRESS, 2 * ACCESS_LIMIT, data, response, completed, accept_edge);
    response_edge = core_edge;
    wait (reset_done == reset_requests);
  endtask

  task automatic run_reset_phases();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] must_a;
    logic [31:0] must_b;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      start_edge;
    longint      accept_edge;
    longint      response_edge;
    int          transfer_cycles;
    int          trial;
    string       what;
    int          outcomes[4][3];

    check_register_map();

    // Length of an undisturbed transfer, in core cycles
    set_phase("transfer length", 1000);
    old_value = 32'h1234_5678;
    axil_drive_point();
    start_edge = core_edge;
    axil_write(SCRATCH_ADDRESS, old_value, 4'hF, ACCESS_LIMIT, response, completed, accept_edge);
    transfer_cycles = int'(core_edge - start_edge);
    $display("PHASES transfer to %h takes %0d core cycles", SCRATCH_ADDRESS, transfer_cycles);

    trial = 0;
    foreach (outcomes[kind, outcome]) outcomes[kind][outcome] = 0;
    for (int side = 0; side < 2; side++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int offset = (side == 0) ? -2 * PHASE_LEAD + 1 : 0; offset <= transfer_cycles; offset++) begin
          what = $sformatf("%0s reset at offset %0d of a %0s", side == 0 ? "core" : "axil", offset,
                           direction == 0 ? "write" : "read");
          set_phase(what, 4 * LONG_RESET_CYCLES);
          trial++;
          new_value = {8'h69, 8'(trial), 16'($urandom)};
          phase_trial(direction == 0, side == 0, offset, new_value, data, response, completed, accept_edge, response_edge);
          outcomes[2 * side + direction][!completed ? 2 : (response === OKAY) ? 0 : 1]++;

          if (side == 0) begin
            // A request taken before the ready fell ends with SLVERR before
            // initialization ends, unless it completed before the warning
            // reached the AXI4-Lite side. A later one waits and is made.
            if (!completed) begin
              fail({what, ": no response"});
            end else if (response !== OKAY && response !== SLVERR) begin
              fail($sformatf("%s: answered %s", what, response_name(response)));
            end else if (response === OKAY && accept_edge < core_reset_edge + WARNING_GRACE &&
                         response_edge > core_reset_edge + WARNING_GRACE + 2) begin
              fail($sformatf("%s: accepted at edge %0d, before the reset at edge %0d, but answered OKAY at edge %0d",
                             what, accept_edge, core_reset_edge, response_edge));
            end else if (direction == 1 && response === OKAY && data !== old_value && data !== 32'd0) begin
              fail($sformatf("%s: read gave %h, expected %h or zero", what, data, old_value));
            end else if (direction == 1 && response === SLVERR && data !== 32'd0) begin
              fail($sformatf("%s: read answered SLVERR with data %h, expected zero", what, data));
            end
            if (core_busy) wait_ready_checked(1'b0, CONTROL_RESET);
            if (completed && accept_edge < core_reset_edge + WARNING_GRACE && response_edge >= init_end_edge) begin
              fail($sformatf("%s: request accepted at edge %0d was answered only at edge %0d, after initialization",
                             what, accept_edge, response_edge));
            end
            must_a = 32'd0;
            if (direction == 0 && completed && response === OKAY && accept_edge >= init_end_edge - 2) must_a = new_value;
            must_b = must_a;
          end else begin
            // The response is either made before the reset or never
            if (completed && response !== OKAY) begin
              fail($sformatf("%s: answered %s", what, response_name(response)));
            end else if (completed && direction == 1 && data !== old_value) begin
              fail($sformatf("%s: read gave %h, expected %h", what, data, old_value));
            end
            wait_core_cycles(4 * AXIL_RESET_CYCLES + 4);
            must_a = (direction == 0 && completed) ? new_value : old_value;
            must_b = (direction == 0) ? new_value : old_value;
          end

          // No spurious write, and the next access works
          axil_drive_point();
          read_value(SCRATCH_ADDRESS, value, {what, ", scratch entry"});
          if (value !== must_a && value !== must_b) begin
            fail($sformatf("%s: scratch entry reads %h, expected %h or %h", what, value, must_a, must_b));
          end
          old_value = {8'h96, 8'(trial), 16'($urandom)};
          write_checked(SCRATCH_ADDRESS, old_value, 4'hF, OKAY, {what, ", next write"});
          read_checked(SCRATCH_ADDRESS, old_value, 32'hFFFF_FFFF, {what, ", next read"});
        end
      end
    end

    $display("PHASES requests cut by a core reset answered at most %0d core edges after the port fell (limit %0d)",
             abort_latency_max, SYNC_STAGES - 1 + 2 * ABORT_LIMIT + 2);
    for (int kind = 0; kind < 4; kind++) begin
      $display("PHASES %0s reset during a %0s: %0d OKAY, %0d SLVERR, %0d unanswered", kind < 2 ? "core" : "axil",
               kind % 2 == 0 ? "write" : "read", outcomes[kind][0], outcomes[kind][1], outcomes[kind][2]);
    end

    // No write landed anywhere else in the configuration and state banks
    set_phase("bank sweep", 40000);
    read_checked(CONTROL_ADDRESS, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after the resets");
    for (int user = 0; user < 256; user++) begin
      for (int word = 0; word < 2; word++) begin
        if (16'(CONFIG_BASE + 8 * user + 4 * word) != SCRATCH_ADDRESS && 16'(CONFIG_BASE + 8 * user) != PENDING_ADDRESS) begin
          read_checked(16'(CONFIG_BASE + 8 * user + 4 * word), 32'd0, 32'hFFFF_FFFF, "configuration entry");
        end
        read_checked(16'(STATE_BASE + 8 * user + 4 * word), 32'd0, 32'hFFFF_FFFF, "state entry");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    longint      period_ps;
    int unsigned name_hash;
    error_count         = 0;
    commands_armed      = 1'b0;
    stream_running      = 1'b0;
    stream_stop         = 1'b0;
    oam_stop            = 1'b0;
    oam_busy            = 1'b0;
    oam_hold            = 1'b0;
    core_rst_seen       = 1'b1;
    core_busy           = 1'b0;
    tready_fell         = 1'b0;
    core_reset_edge     = 0;
    core_release_edge   = -1;
    init_end_edge       = -1;
    init_end_count      = 0;
    core_reset_count    = 0;
    busy_handshake_edge = -1;
    axil_low_ticks      = 0;
    axil_reset_edge     = 0;
    writes_open         = 0;
    reads_open          = 0;
    write_accept_count  = 0;
    core_handshake_edge = -1;
    core_request_open   = 1'b0;
    request_edge        = 0;
    answer_cycles       = 0;
    abort_latency_max   = 0;
    unknown_armed       = 1'b0;
    unknown_reported    = 1'b0;
    axil_reset_seen     = 1'b0;
    active_previous     = 1'b0;
    stream_start_edge   = 0;
    stream_total        = 0;
    command_total       = 0;
    deadline_edge       = 1000;
    phase_name          = "start";
    case_name           = "none";

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.518;
    end

    // Runs draw apart from one another and still follow the simulator's seed
    name_hash = 0;
    for (int index = 0; index < test_name.len(); index++) name_hash = name_hash * 31 + test_name.getc(index);
    void'($urandom(name_hash ^ $urandom));
    period_ps = longint'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    high_ns   = high_ps / 1000.0;
    $display("RUN %s, core_clk %0.3f ns, axil_clk %0.3f ns", test_name, period_ns, 2 * period_ns);

    power_on();
    wait_ready_checked(1'b0, CONTROL_RESET);
    read_ident();

    case (test_name)
      "workload", "malformed", "stall", "oam_inflight", "first_path": run_plain(test_name);
      "random":       run_random();
      "reset_core":   run_reset_core();
      "reset_axil":   run_reset_axil();
      "reset_both":   run_reset_both();
      "reset_phases": run_reset_phases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core_cycles(TAIL_CYCLES);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
