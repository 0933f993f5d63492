// =============================================================================
// ulsc_phase_count.sv  Core cycles and bank pin states per bench phase
// =============================================================================

module ulsc_phase_count;

  localparam int PHASES = 8;
  localparam int BANKS  = 11;

  ulsc_tb bench ();

  // ---------------------------------------------------------------------------
  // Bank pins and the cause of each access
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0] select;
  logic [BANKS-1:0] write;
  logic [BANKS-1:0] read;
  logic [BANKS-1:0] pipeline;

  for (genvar b = 0; b < 8; b++) begin : g_profile
    assign select[b]   = bench.dut.u_profile.g_slice[b].u_slice.u_bank.u_macro.A_MEN;
    assign write[b]    = bench.dut.u_profile.g_slice[b].u_slice.u_bank.u_macro.A_WEN;
    assign read[b]     = bench.dut.u_profile.g_slice[b].u_slice.u_bank.u_macro.A_REN;
    assign pipeline[b] = bench.dut.u_profile.pipeline_access;
  end

  assign select[8]   = bench.dut.u_loop.u_config_bank.u_macro.A_MEN;
  assign write[8]    = bench.dut.u_loop.u_config_bank.u_macro.A_WEN;
  assign read[8]     = bench.dut.u_loop.u_config_bank.u_macro.A_REN;
  assign pipeline[8] = bench.dut.u_loop.read_request;
  assign select[9]   = bench.dut.u_loop.u_state_bank.u_macro.A_MEN;
  assign write[9]    = bench.dut.u_loop.u_state_bank.u_macro.A_WEN;
  assign read[9]     = bench.dut.u_loop.u_state_bank.u_macro.A_REN;
  assign pipeline[9] = bench.dut.u_loop.state_pipeline;
  assign select[10]   = bench.dut.u_oam.u_log_bank.u_macro.A_MEN;
  assign write[10]    = bench.dut.u_oam.u_log_bank.u_macro.A_WEN;
  assign read[10]     = bench.dut.u_oam.u_log_bank.u_macro.A_REN;
  assign pipeline[10] = bench.dut.u_oam.path_valid;

  string bank_names [BANKS] = '{"profile0", "profile1", "profile2", "profile3", "profile4", "profile5", "profile6",
                                "profile7", "config", "state", "log"};
  string phase_names [PHASES] = '{"reset", "clear", "polling", "setup", "stream", "drain", "final", "other"};

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  longint cycles [PHASES];
  longint states [PHASES][BANKS][32];
  longint unknown;
  int     phase;

  // The bank clear is told by the core's own flag, the rest by the bench's phase
  function automatic int phase_of(input string name, input logic clearing);
    if (clearing === 1'b1) return 1;
    if (name == "start" || name == "power-on reset") return 0;
    if (name == "status polling") return 2;
    if (name == "setup" || name.substr(0, 4) == "load ") return 3;
    if (name.substr(0, 6) == "stream ") return 4;
    if (name == "drain") return 5;
    if (name == "final") return 6;
    return 7;
  endfunction

  // Sampled at the edge, so each count is the state the macro captures
  always @(posedge bench.core_clk) begin
    phase = phase_of(bench.phase_name, bench.dut.init_active);
    cycles[phase]++;
    for (int b = 0; b < BANKS; b++) begin
      if ($isunknown({select[b], write[b], read[b], pipeline[b], bench.dut.init_active})) begin
        unknown++;
      end else begin
        states[phase][b][{bench.dut.init_active, pipeline[b], select[b], write[b], read[b]}]++;
      end
    end
  end

  final begin
    for (int p = 0; p < PHASES; p++) begin
      $display("PHASE %s %0d", phase_names[p], cycles[p]);
    end
    for (int p = 0; p < PHASES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < 32; s++) begin
          if (states[p][b][s] != 0) begin
            $display("STATE %s %s init=%0d pipeline=%0d men=%0d wen=%0d ren=%0d %0d", phase_names[p], bank_names[b],
                     s[4], s[3], s[2], s[1], s[0], states[p][b][s]);
          end
        end
      end
    end
    $display("UNKNOWN %0d", unknown);
  end

endmodule
