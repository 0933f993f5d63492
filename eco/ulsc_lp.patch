--- a/rtl/ulsc.sv
+++ b/rtl/ulsc.sv
@@ -125,6 +125,7 @@
   ulsc_est_rx u_est_rx (
     .clk          (core_clk),
     .reset        (core_reset),
+    .scan_en      (scan_en),
     .core_busy    (init_active),
     .s_est_tvalid (s_est_tvalid),
     .s_est_tready (s_est_tready),
@@ -249,6 +250,7 @@
   ulsc_loop u_loop (
     .clk             (core_clk),
     .reset           (core_reset),
+    .scan_en         (scan_en),
     .init_active     (init_active),
     .init_address    (init_address),
     .window_end      (window_end),
@@ -256,6 +258,7 @@
     .window_user     (window_user),
     .peak            (peak),
     .noise           (noise),
+    .threshold_valid (threshold_valid),
     .path_valid      (path_valid),
     .position        (position),
     .no_path         (no_path),
@@ -278,6 +281,7 @@
   ulsc_cmd_tx u_cmd_tx (
     .clk          (core_clk),
     .reset        (core_reset),
+    .scan_en      (scan_en),
     .push         (command_push),
     .push_data    (command_word),
     .full         (fifo_full),
@@ -303,6 +307,7 @@
   ulsc_oam u_oam (
     .clk                (core_clk),
     .reset              (core_reset),
+    .scan_en            (scan_en),
     .warning            (core_warning),
     .init_active        (init_active),
     .init_address       (init_address),
@@ -351,6 +356,7 @@
   ) u_axil (
     .clk                (axil_clk),
     .reset              (axil_reset),
+    .scan_en            (scan_en),
     .core_warning       (core_warning),
     .core_init          (init_active),
     .s_axil_awvalid     (s_axil_awvalid),
--- a/rtl/ulsc_axil.sv
+++ b/rtl/ulsc_axil.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        core_warning,
   input  logic        core_init,
   input  logic        s_axil_awvalid,
@@ -268,7 +269,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Both launches come from the two accept phases
+  logic request_clk;
+
+  ulsc_clock_gate u_gate_request (
+    .clk       (clk),
+    .enable    (phase == WRITE_ACCEPT || phase == READ_ACCEPT),
+    .scan_en   (scan_en),
+    .gated_clk (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
     if (launch_write) begin
       request_write   <= 1'b1;
       request_target  <= write_region;
--- a/rtl/ulsc_cmd_tx.sv
+++ b/rtl/ulsc_cmd_tx.sv
@@ -5,6 +5,7 @@
 module ulsc_cmd_tx (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        push,
   input  logic [15:0] push_data,
   output logic        full,
@@ -26,8 +27,18 @@
   assign pop          = m_cmd_tvalid & m_cmd_tready;
   assign accepted     = pop;
 
-  // Entry storage
-  always_ff @(posedge clk or posedge reset) begin
+  // Entry storage. The gate also opens in reset, so that a reset held from power-up, which has no rising edge, still
+  // loads the entries at the next clock edge in simulation.
+  logic entries_clk;
+
+  ulsc_clock_gate u_gate_entries (
+    .clk       (clk),
+    .enable    (push | reset),
+    .scan_en   (scan_en),
+    .gated_clk (entries_clk)
+  );
+
+  always_ff @(posedge entries_clk or posedge reset) begin
     if (reset) begin
       entries[0] <= '0;
       entries[1] <= '0;
--- a/rtl/ulsc_est_rx.sv
+++ b/rtl/ulsc_est_rx.sv
@@ -5,6 +5,7 @@
 module ulsc_est_rx (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
   input  logic         core_busy,
   input  logic         s_est_tvalid,
   output logic         s_est_tready,
@@ -58,15 +59,37 @@
   assign slot_number = s_est_tuser[5:3];
   assign cell_slot   = {cell_number, 2'b00} + {2'b00, cell_number} + {2'b00, slot_number};
 
-  // loaded every cycle, qualified by beat_valid and window_end
-  always_ff @(posedge clk) begin
-    beat_data   <= s_est_tdata;
-    beat_index  <= beat_count;
-    window_user <= {cell_slot, s_est_tuser[2:0]};
+  // Loaded with each valid beat and read only under beat_valid or window_end, which follow an accepted beat
+  logic input_clk;
+  logic first_user_clk;
+  logic first_user_load;
+
+  ulsc_clock_gate u_gate_input (
+    .clk       (clk),
+    .enable    (s_est_tvalid),
+    .scan_en   (scan_en),
+    .gated_clk (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
+    if (s_est_tvalid) begin
+      beat_data   <= s_est_tdata;
+      beat_index  <= beat_count;
+      window_user <= {cell_slot, s_est_tuser[2:0]};
+    end
   end
 
-  always_ff @(posedge clk) begin
-    if (accept & (beat_count == 5'd0)) begin
+  assign first_user_load = accept & (beat_count == 5'd0);
+
+  ulsc_clock_gate u_gate_first_user (
+    .clk       (clk),
+    .enable    (first_user_load),
+    .scan_en   (scan_en),
+    .gated_clk (first_user_clk)
+  );
+
+  always_ff @(posedge first_user_clk) begin
+    if (first_user_load) begin
       first_user <= s_est_tuser;
     end
   end
--- a/rtl/ulsc_loop.sv
+++ b/rtl/ulsc_loop.sv
@@ -5,6 +5,7 @@
 module ulsc_loop (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        init_active,
   input  logic [7:0]  init_address,
   input  logic        window_end,
@@ -12,6 +13,7 @@
   input  logic [7:0]  window_user,
   input  logic [15:0] peak,
   input  logic [15:0] noise,
+  input  logic        threshold_valid,
   input  logic        path_valid,
   input  logic [6:0]  position,
   input  logic        no_path,
@@ -57,7 +59,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic user_clk;
+
+  ulsc_clock_gate u_gate_user (
+    .clk       (clk),
+    .enable    (window_end & window_good),
+    .scan_en   (scan_en),
+    .gated_clk (user_clk)
+  );
+
+  always_ff @(posedge user_clk) begin
     if (window_end & window_good) begin
       user <= window_user;
     end
@@ -167,13 +178,22 @@
   end
 
   // OAM read registers, loaded only by OAM reads
-  always_ff @(posedge clk) begin
+  logic oam_read_clk;
+
+  ulsc_clock_gate u_gate_oam_read (
+    .clk       (clk),
+    .enable    (oam_issued),
+    .scan_en   (scan_en),
+    .gated_clk (oam_read_clk)
+  );
+
+  always_ff @(posedge oam_read_clk) begin
     if (oam_issued & ~oam_write & ~oam_state) begin
       config_oam_data <= config_rdata;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge oam_read_clk) begin
     if (oam_issued & ~oam_write & oam_state) begin
       state_oam_data <= state_rdata;
     end
@@ -200,8 +220,16 @@
   logic [7:0]  ss_total_word;
   logic [7:0]  tpc_total_word;
   logic [7:0]  window_count_word;
+  logic        read_clk;
 
-  always_ff @(posedge clk) begin
+  ulsc_clock_gate u_gate_read (
+    .clk       (clk),
+    .enable    (read_capture),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     if (read_capture) begin
       target            <= config_rdata[6:0];
       enable            <= config_rdata[7];
@@ -249,23 +277,43 @@
   logic [7:0]         tpc_total_up;
   logic [7:0]         tpc_total_down;
   logic [7:0]         window_count_next;
+  logic               terms_load;
+  logic               terms_clk;
+
+  // The E3 read registers change only at E3, so the terms load once, at E4, and hold to E14
+  always_ff @(posedge clk or posedge reset) begin
+    if (reset) begin
+      terms_load <= 1'b0;
+    end else begin
+      terms_load <= read_capture;
+    end
+  end
+
+  ulsc_clock_gate u_gate_terms (
+    .clk       (clk),
+    .enable    (terms_load),
+    .scan_en   (scan_en),
+    .gated_clk (terms_clk)
+  );
 
   // acc_base is acc - TARGET modulo 2^12, so that E14 only adds the position
-  always_ff @(posedge clk) begin
-    acc_base          <= acc_read - {5'd0, target};
-    acc_kept          <= acc_read;
-    count_kept        <= count_read;
-    count_next        <= count_read + 4'd1;
-    period_reached    <= count_read + 4'd1 == ss_period;
-    period_zero       <= ss_period == 4'd0;
-    step_span         <= ss_period * ss_step;
-    ss_total_kept     <= ss_total_read;
-    ss_total_up       <= ss_total_read + 8'd1;
-    ss_total_down     <= ss_total_read - 8'd1;
-    tpc_total_kept    <= tpc_total_read;
-    tpc_total_up      <= tpc_total_read + 8'd1;
-    tpc_total_down    <= tpc_total_read - 8'd1;
-    window_count_next <= window_count_read + 8'd1;
+  always_ff @(posedge terms_clk) begin
+    if (terms_load) begin
+      acc_base          <= acc_read - {5'd0, target};
+      acc_kept          <= acc_read;
+      count_kept        <= count_read;
+      count_next        <= count_read + 4'd1;
+      period_reached    <= count_read + 4'd1 == ss_period;
+      period_zero       <= ss_period == 4'd0;
+      step_span         <= ss_period * ss_step;
+      ss_total_kept     <= ss_total_read;
+      ss_total_up       <= ss_total_read + 8'd1;
+      ss_total_down     <= ss_total_read - 8'd1;
+      tpc_total_kept    <= tpc_total_read;
+      tpc_total_up      <= tpc_total_read + 8'd1;
+      tpc_total_down    <= tpc_total_read - 8'd1;
+      window_count_next <= window_count_read + 8'd1;
+    end
   end
 
   // ==========================================================================
@@ -278,14 +326,28 @@
   logic [19:0] floor_high;
   logic        below_target;
   logic        below_floor;
+  logic        products_clk;
+
+  // The products load at E9 from the noise of E8 and hold to the next window. The compares run every cycle on held
+  // inputs, so they are current from E10, before the E14 decision. The products are split by nibble to keep one
+  // carry chain per cycle.
+  ulsc_clock_gate u_gate_products (
+    .clk       (clk),
+    .enable    (threshold_valid),
+    .scan_en   (scan_en),
+    .gated_clk (products_clk)
+  );
+
+  always_ff @(posedge products_clk) begin
+    if (threshold_valid) begin
+      target_low  <= noise * sir_target[3:0];
+      target_high <= noise * sir_target[7:4];
+      floor_low   <= noise * sir_floor[3:0];
+      floor_high  <= noise * sir_floor[7:4];
+    end
+  end
 
-  // These run every cycle. Noise settles at E8, so the compares are current from E10, before the E14 decision.
-  // The products are split by nibble to keep one carry chain per cycle.
   always_ff @(posedge clk) begin
-    target_low   <= noise * sir_target[3:0];
-    target_high  <= noise * sir_target[7:4];
-    floor_low    <= noise * sir_floor[3:0];
-    floor_high   <= noise * sir_floor[7:4];
     below_target <= {6'd0, peak, 2'd0} < {4'd0, target_low} + {target_high, 4'd0};
     below_floor  <= {6'd0, peak, 2'd0} < {4'd0, floor_low} + {floor_high, 4'd0};
   end
@@ -371,7 +433,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic decision_clk;
+
+  ulsc_clock_gate u_gate_decision (
+    .clk       (clk),
+    .enable    (path_valid),
+    .scan_en   (scan_en),
+    .gated_clk (decision_clk)
+  );
+
+  always_ff @(posedge decision_clk) begin
     if (path_valid) begin
       state_wdata  <= {15'd0, fifo_full, window_count_next, no_path, position, tpc_total_stored, ss_total_stored, count_stored, acc_stored};
       command_word <= {user, ss, tpc_up, no_path, sir_low, sequence_number};
--- a/rtl/ulsc_oam.sv
+++ b/rtl/ulsc_oam.sv
@@ -5,6 +5,7 @@
 module ulsc_oam (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        warning,
   output logic        init_active,
   output logic [7:0]  init_address,
@@ -58,7 +59,18 @@
   // Bank initialization
   // ==========================================================================
 
-  always_ff @(posedge clk or posedge reset) begin
+  // Gates in front of registers with a reset also open in reset, so that a reset held from power-up, which has no
+  // rising edge, still loads those registers at the next clock edge in simulation.
+  logic init_clk;
+
+  ulsc_clock_gate u_gate_init (
+    .clk       (clk),
+    .enable    (init_active | reset),
+    .scan_en   (scan_en),
+    .gated_clk (init_clk)
+  );
+
+  always_ff @(posedge init_clk or posedge reset) begin
     if (reset) begin
       init_active  <= 1'b1;
       init_address <= 8'd0;
@@ -122,7 +134,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic access_clk;
+
+  ulsc_clock_gate u_gate_access (
+    .clk       (clk),
+    .enable    (start),
+    .scan_en   (scan_en),
+    .gated_clk (access_clk)
+  );
+
+  always_ff @(posedge access_clk) begin
     if (start) begin
       serving_toggle <= request_toggle;
       access_write   <= request_write;
@@ -157,7 +178,16 @@
   // Only CONTROL reaches the core as a register write
   assign control_write = finish & access_register & access_write & ~discard & ~axil_reset_seen;
 
-  always_ff @(posedge clk or posedge reset) begin
+  logic control_clk;
+
+  ulsc_clock_gate u_gate_control (
+    .clk       (clk),
+    .enable    (control_write | reset),
+    .scan_en   (scan_en),
+    .gated_clk (control_clk)
+  );
+
+  always_ff @(posedge control_clk or posedge reset) begin
     if (reset) begin
       power_shift    <= 3'd6;
       alpha          <= 3'd3;
@@ -186,29 +216,58 @@
     end
   end
 
-  always_ff @(posedge clk or posedge reset) begin
+  // One gate for each counter
+  logic [4:0] count_event;
+  logic [4:0] count_clk;
+
+  assign count_event = {command_counted, window_end & window_good, command_drop, frame_error, range_drop};
+
+  for (genvar i = 0; i < 5; i++) begin : g_count_gate
+    ulsc_clock_gate u_gate_count (
+      .clk       (clk),
+      .enable    (count_event[i] | reset),
+      .scan_en   (scan_en),
+      .gated_clk (count_clk[i])
+    );
+  end
+
+  always_ff @(posedge count_clk[0] or posedge reset) begin
+    if (reset) begin
+      range_drops <= 16'd0;
+    end else if (range_drop) begin
+      range_drops <= range_drops + 16'd1;
+    end
+  end
+
+  always_ff @(posedge count_clk[1] or posedge reset) begin
+    if (reset) begin
+      frame_errors <= 16'd0;
+    end else if (frame_error) begin
+      frame_errors <= frame_errors + 16'd1;
+    end
+  end
+
+  always_ff @(posedge count_clk[2] or posedge reset) begin
     if (reset) begin
-      range_drops   <= 16'd0;
-      frame_errors  <= 16'd0;
       command_drops <= 16'd0;
-      windows       <= 16'd0;
-      commands      <= 16'd0;
-    end else begin
-      if (range_drop) begin
-        range_drops <= range_drops + 16'd1;
-      end
-      if (frame_error) begin
-        frame_errors <= frame_errors + 16'd1;
-      end
-      if (command_drop) begin
-        command_drops <= command_drops + 16'd1;
-      end
-      if (window_end & window_good) begin
-        windows <= windows + 16'd1;
-      end
-      if (command_counted) begin
-        commands <= commands + 16'd1;
-      end
+    end else if (command_drop) begin
+      command_drops <= command_drops + 16'd1;
+    end
+  end
+
+  always_ff @(posedge count_clk[3] or posedge reset) begin
+    if (reset) begin
+      windows <= 16'd0;
+    end else if (window_end & window_good) begin
+      windows <= windows + 16'd1;
+    end
+  end
+
+  always_ff @(posedge count_clk[4] or posedge reset) begin
+    if (reset) begin
+      commands <= 16'd0;
+    end else if (command_counted) begin
+      commands <= commands + 16'd1;
     end
   end
 
@@ -264,7 +323,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic log_read_clk;
+
+  ulsc_clock_gate u_gate_log_read (
+    .clk       (clk),
+    .enable    (log_issued),
+    .scan_en   (scan_en),
+    .gated_clk (log_read_clk)
+  );
+
+  always_ff @(posedge log_read_clk) begin
     if (log_issued) begin
       log_oam_data <= log_rdata;
     end
@@ -295,7 +363,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The access is active in every cycle that finishes it
+  logic response_clk;
+
+  ulsc_clock_gate u_gate_response (
+    .clk       (clk),
+    .enable    (access_active),
+    .scan_en   (scan_en),
+    .gated_clk (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
     if (finish) begin
       response_rdata <= response_word;
     end
--- a/rtl/ulsc_profile.sv
+++ b/rtl/ulsc_profile.sv
@@ -179,14 +179,24 @@
 
   // Dither register, one copy in each channel so that no dither bit crosses
   // the corridor. Both copies start from the same seed and advance at E5 of
-  // every good window. They stay on the free clock so that a reset held from
-  // power-up still loads them at the next edge.
+  // every good window. Each copy has a gate in its own channel, which also
+  // opens in reset, so that a reset held from power-up still loads them at
+  // the next edge.
   localparam logic [31:0] DITHER_RESET = 32'h9E3779B9;
 
   logic [CHANNELS-1:0][31:0] dither_state;
 
   for (genvar c = 0; c < CHANNELS; c++) begin : g_dither
-    always_ff @(posedge clk or posedge reset) begin
+    logic dither_clk;
+
+    ulsc_clock_gate u_gate_dither (
+      .clk       (clk),
+      .enable    (update_pending | reset),
+      .scan_en   (scan_en),
+      .gated_clk (dither_clk)
+    );
+
+    always_ff @(posedge dither_clk or posedge reset) begin
       if (reset) begin
         dither_state[c] <= DITHER_RESET;
       end else if (update_pending) begin
--- a/rtl/ulsc_profile_slice.sv
+++ b/rtl/ulsc_profile_slice.sv
@@ -171,10 +171,16 @@
     assign write_mask[8*i +: 8] = {8{bank_byte_mask[i]}};
   end
 
+  // The shared write pin stays high after an OAM write, which a deselected macro is charged for at every clock, so
+  // each bank takes it only while selected
+  logic bank_write_pin;
+
+  assign bank_write_pin = bank_enable & bank_write;
+
   ulsc_sram_256x64 u_bank (
     .clk     (clk),
     .enable  (bank_enable),
-    .write   (bank_write),
+    .write   (bank_write_pin),
     .address (bank_address),
     .wdata   (write_data),
     .wmask   (write_mask),
