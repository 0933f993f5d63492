// ============================================================================
// ulsc.sv  uplink synchronization controller top level
// ============================================================================

module ulsc #(
  parameter int SEARCH_SPAN = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         s_est_tvalid,
  output logic         s_est_tready,
  input  logic [159:0] s_est_tdata,
  input  logic [8:0]   s_est_tuser,
  input  logic         s_est_tlast,
  output logic         m_cmd_tvalid,
  input  logic         m_cmd_tready,
  output logic [15:0]  m_cmd_tdata,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_warning;
  logic core_reset;
  logic axil_reset;

  ulsc_reset_sync #(
    .WARNING_CYCLES (4)
  ) u_core_reset_sync (
    .clk          (core_clk),
    .reset_port_n (core_rst_n),
    .test_mode    (test_mode),
    .warning      (core_warning),
    .reset        (core_reset)
  );

  ulsc_reset_sync #(
    .WARNING_CYCLES (0)
  ) u_axil_reset_sync (
    .clk          (axil_clk),
    .reset_port_n (axil_rst_n),
    .test_mode    (test_mode),
    .warning      (),
    .reset        (axil_reset)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic         init_active;
  logic [7:0]   init_address;
  logic [2:0]   power_shift;
  logic [2:0]   alpha;
  logic [3:0]   peak_fraction;
  logic [5:0]   noise_fraction;
  logic         beat_valid;
  logic [4:0]   beat_index;
  logic [159:0] beat_data;
  logic         window_end;
  logic         window_good;
  logic [7:0]   window_user;
  logic         range_drop;
  logic         frame_error;
  logic         power_valid;
  logic [4:0]   power_index;
  logic [15:0]  power;
  logic         partial_valid;
  logic [127:0] partial_max;
  logic [39:0]  partial_lane;
  logic [143:0] partial_sum;
  logic         threshold_valid;
  logic [19:0]  threshold;
  logic [15:0]  peak;
  logic [15:0]  noise;
  logic         above_valid;
  logic [31:0]  above;
  logic         first_valid;
  logic [4:0]   first_lane;
  logic         neighbours_valid;
  logic [15:0]  neighbour_low;
  logic [15:0]  neighbour_mid;
  logic [15:0]  neighbour_high;
  logic         path_valid;
  logic [6:0]   position;
  logic         no_path;
  logic         access_write;
  logic [7:0]   access_entry;
  logic         access_word_select;
  logic [31:0]  access_wdata;
  logic [3:0]   access_wstrb;
  logic [2:0]   access_bank;
  logic         access_state;
  logic         profile_request;
  logic         profile_done;
  logic [31:0]  profile_rdata;

  ulsc_est_rx u_est_rx (
    .clk          (core_clk),
    .reset        (core_reset),
    .core_busy    (init_active),
    .s_est_tvalid (s_est_tvalid),
    .s_est_tready (s_est_tready),
    .s_est_tdata  (s_est_tdata),
    .s_est_tuser  (s_est_tuser),
    .s_est_tlast  (s_est_tlast),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .window_end   (window_end),
    .window_good  (window_good),
    .window_user  (window_user),
    .range_drop   (range_drop),
    .frame_error  (frame_error)
  );

  ulsc_combiner u_combiner (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .power_shift (power_shift),
    .power_valid (power_valid),
    .power_index (power_index),
    .power       (power)
  );

  ulsc_profile #(
    .SEARCH_SPAN (SEARCH_SPAN)
  ) u_profile (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .power_valid      (power_valid),
    .power_index      (power_index),
    .power            (power),
    .window_end       (window_end),
    .window_good      (window_good),
    .window_user      (window_user),
    .alpha            (alpha),
    .init_active      (init_active),
    .init_address     (init_address),
    .partial_valid    (partial_valid),
    .partial_max      (partial_max),
    .partial_lane     (partial_lane),
    .partial_sum      (partial_sum),
    .threshold_valid  (threshold_valid),
    .threshold        (threshold),
    .above_valid      (above_valid),
    .above            (above),
    .first_valid      (first_valid),
    .first_lane       (first_lane),
    .neighbours_valid (neighbours_valid),
    .neighbour_low    (neighbour_low),
    .neighbour_mid    (neighbour_mid),
    .neighbour_high   (neighbour_high),
    .oam_request      (profile_request),
    .oam_write        (access_write),
    .oam_bank         (access_bank),
    .oam_address      (access_entry),
    .oam_word_select  (access_word_select),
    .oam_wdata        (access_wdata),
    .oam_wstrb        (access_wstrb),
    .oam_done         (profile_done),
    .oam_rdata        (profile_rdata)
  );

  ulsc_peak #(
    .SEARCH_SPAN (SEARCH_SPAN)
  ) u_peak (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .partial_valid   (partial_valid),
    .partial_max     (partial_max),
    .partial_lane    (partial_lane),
    .partial_sum     (partial_sum),
    .peak_fraction   (peak_fraction),
    .noise_fraction  (noise_fraction),
    .threshold_valid (threshold_valid),
    .threshold       (threshold),
    .peak            (peak),
    .peak_lane       (),
    .noise           (noise)
  );

  ulsc_first_path #(
    .SEARCH_SPAN (SEARCH_SPAN)
  ) u_first_path (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .above_valid      (above_valid),
    .above            (above),
    .first_valid      (first_valid),
    .first_lane       (first_lane),
    .neighbours_valid (neighbours_valid),
    .neighbour_low    (neighbour_low),
    .neighbour_mid    (neighbour_mid),
    .neighbour_high   (neighbour_high),
    .path_valid       (path_valid),
    .position         (position),
    .no_path          (no_path)
  );

  // ==========================================================================
  // Loop and command port
  // ==========================================================================

  logic        fifo_full;
  logic        command_push;
  logic [15:0] command_word;
  logic        command_drop;
  logic        command_accepted;
  logic [7:0]  user_address;
  logic        loop_request;
  logic        loop_done;
  logic [31:0] loop_rdata;

  ulsc_loop u_loop (
    .clk             (core_clk),
    .reset           (core_reset),
    .init_active     (init_active),
    .init_address    (init_address),
    .window_end      (window_end),
    .window_good     (window_good),
    .window_user     (window_user),
    .peak            (peak),
    .noise           (noise),
    .path_valid      (path_valid),
    .position        (position),
    .no_path         (no_path),
    .fifo_full       (fifo_full),
    .command_push    (command_push),
    .command_word    (command_word),
    .command_drop    (command_drop),
    .user_address    (user_address),
    .oam_request     (loop_request),
    .oam_write       (access_write),
    .oam_state       (access_state),
    .oam_address     (access_entry),
    .oam_word_select (access_word_select),
    .oam_wdata       (access_wdata),
    .oam_wstrb       (access_wstrb),
    .oam_done        (loop_done),
    .oam_rdata       (loop_rdata)
  );

  ulsc_cmd_tx u_cmd_tx (
    .clk          (core_clk),
    .reset        (core_reset),
    .push         (command_push),
    .push_data    (command_word),
    .full         (fifo_full),
    .accepted     (command_accepted),
    .m_cmd_tvalid (m_cmd_tvalid),
    .m_cmd_tready (m_cmd_tready),
    .m_cmd_tdata  (m_cmd_tdata)
  );

  // ==========================================================================
  // OAM
  // ==========================================================================

  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_target;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;

  ulsc_oam u_oam (
    .clk                (core_clk),
    .reset              (core_reset),
    .warning            (core_warning),
    .init_active        (init_active),
    .init_address       (init_address),
    .power_shift        (power_shift),
    .alpha              (alpha),
    .peak_fraction      (peak_fraction),
    .noise_fraction     (noise_fraction),
    .range_drop         (range_drop),
    .frame_error        (frame_error),
    .window_end         (window_end),
    .window_good        (window_good),
    .command_drop       (command_drop),
    .command_accepted   (command_accepted),
    .path_valid         (path_valid),
    .position           (position),
    .no_path            (no_path),
    .peak               (peak),
    .noise_high         (noise[15:8]),
    .user_address       (user_address),
    .axil_reset         (axil_reset),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_target     (request_target),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .access_write       (access_write),
    .access_entry       (access_entry),
    .access_word_select (access_word_select),
    .access_wdata       (access_wdata),
    .access_wstrb       (access_wstrb),
    .access_bank        (access_bank),
    .access_state       (access_state),
    .profile_request    (profile_request),
    .profile_done       (profile_done),
    .profile_rdata      (profile_rdata),
    .loop_request       (loop_request),
    .loop_done          (loop_done),
    .loop_rdata         (loop_rdata)
  );

  ulsc_axil #(
    .SEARCH_SPAN (SEARCH_SPAN)
  ) u_axil (
    .clk                (axil_clk),
    .reset              (axil_reset),
    .core_warning       (core_warning),
    .core_init          (init_active),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_target     (request_target),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_wstrb      (request_wstrb),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata)
  );

endmodule
