--- a/rtl/iqd_classifier.sv
+++ b/rtl/iqd_classifier.sv
@@ -194,34 +194,35 @@
     hist_write[1] = {59'd0, !sweep_active, sweep_active ? 4'd0 : flag_6};
   end
 
-  // One clock gate for each column of four macros (two cameras)
-  logic [COLUMNS-1:0] thumb_clk;
-  logic [COLUMNS-1:0] hist_clk;
+  // One clock gate for each camera's pair of macros, so that an access of one
+  // camera does not clock the other camera's macros with their chip enable low
+  logic [CAMERAS-1:0] thumb_clk;
+  logic [CAMERAS-1:0] hist_clk;
 
-  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
-    logic column_enable;
+  for (genvar c = 0; c < CAMERAS; c++) begin : g_camera
+    logic pair_enable;
 
-    assign column_enable = !rst_n || camera_enable[2*j] || camera_enable[2*j + 1];
+    assign pair_enable = !rst_n || camera_enable[c];
 
     iqd_clock_gate u_thumb_gate (
       .clk         (clk),
-      .enable      (column_enable),
+      .enable      (pair_enable),
       .test_enable (scan_en),
-      .gated_clk   (thumb_clk[j])
+      .gated_clk   (thumb_clk[c])
     );
 
     iqd_clock_gate u_hist_gate (
       .clk         (clk),
-      .enable      (column_enable),
+      .enable      (pair_enable),
       .test_enable (scan_en),
-      .gated_clk   (hist_clk[j])
+      .gated_clk   (hist_clk[c])
     );
   end
 
   // Macro 2c holds bits 63:0 of camera c, macro 2c+1 bits 127:64
   for (genvar m = 0; m < 2*CAMERAS; m++) begin : g_thumb
     iqd_sram_256x64 u_sram (
-      .clk          (thumb_clk[m / 4]),
+      .clk          (thumb_clk[m / 2]),
       .chip_enable  (camera_enable[m / 2]),
       .write_enable (macro_write),
       .address      (macro_address),
@@ -232,7 +233,7 @@
 
   for (genvar m = 0; m < 2*CAMERAS; m++) begin : g_hist
     iqd_sram_256x64 u_sram (
-      .clk          (hist_clk[m / 4]),
+      .clk          (hist_clk[m / 2]),
       .chip_enable  (camera_enable[m / 2]),
       .write_enable (macro_write),
       .address      (macro_address),
--- a/rtl/iqd_cluster.sv
+++ b/rtl/iqd_cluster.sv
@@ -8,6 +8,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        tile_valid,
   input  logic [3:0]  tile_tx,
@@ -105,8 +106,34 @@
     end
   end
 
+  // ==========================================================================
+  // Clock gates
+  // ==========================================================================
+
+  // Between row markers clustering sits in IDLE, where only the state,
+  // word_valid and the incoming tiles can change. The other registers are
+  // clocked only outside IDLE or on a marker, and the incoming tiles only as
+  // they arrive. The state forms the busy enable and stays on the free clock,
+  // as does word_valid, which falls in the first cycle of IDLE.
+  logic busy_clk;
+  logic incoming_clk;
+
+  iqd_clock_gate u_busy_gate (
+    .clk         (clk),
+    .enable      (!rst_n || state != IDLE || marker),
+    .test_enable (scan_en),
+    .gated_clk   (busy_clk)
+  );
+
+  iqd_clock_gate u_incoming_gate (
+    .clk         (clk),
+    .enable      (!rst_n || (tile_valid && !tile_abort)),
+    .test_enable (scan_en),
+    .gated_clk   (incoming_clk)
+  );
+
   // Tiles of the next row are collected while a row is being built
-  always_ff @(posedge clk) begin
+  always_ff @(posedge incoming_clk) begin
     if (tile_valid && !tile_abort) begin
       incoming[tile_tx] <= tile_class;
     end
@@ -228,7 +255,44 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state        <= IDLE;
+      state <= IDLE;
+    end else begin
+      case (state)
+        IDLE: begin
+          if (marker) begin
+            state <= CLOSE;
+          end
+        end
+
+        CLOSE: begin
+          if (column == 4'd15) begin
+            state <= closing_all ? MERGED : BUILD;
+          end
+        end
+
+        BUILD: begin
+          if (!label_step && column == 4'd15) begin
+            state <= frame_last ? CLOSE : IDLE;
+          end
+        end
+
+        MERGED: begin
+          state <= SUMMARY;
+        end
+
+        SUMMARY: begin
+          state <= IDLE;
+        end
+
+        default: begin
+          state <= IDLE;
+        end
+      endcase
+    end
+  end
+
+  always_ff @(posedge busy_clk) begin
+    if (!rst_n) begin
       column       <= 4'd0;
       closing_all  <= 1'b0;
       frame_last   <= 1'b0;
@@ -250,7 +314,6 @@
             closing_all <= tile_abort;
             frame_last  <= tile_frame_end;
             frame_error <= frame_error || tile_ctx.error || tile_abort;
-            state       <= CLOSE;
           end
         end
 
@@ -272,7 +335,6 @@
           column      <= next_column;
           if (column == 4'd15) begin
             label_ready <= 1'b0;
-            state       <= closing_all ? MERGED : BUILD;
           end
         end
 
@@ -309,7 +371,6 @@
             column <= next_column;
             if (column == 4'd15) begin
               closing_all <= 1'b1;
-              state       <= frame_last ? CLOSE : IDLE;
             end
           end
         end
@@ -318,7 +379,6 @@
           if (merged_valid) begin
             sent <= sent + 5'd1;
           end
-          state <= SUMMARY;
         end
 
         SUMMARY: begin
@@ -328,18 +388,16 @@
           sent         <= 5'd0;
           flagged      <= 9'd0;
           merged_valid <= 1'b0;
-          state        <= IDLE;
         end
 
         default: begin
-          state <= IDLE;
         end
       endcase
     end
   end
 
   // Row taken at its end, with its last tile
-  always_ff @(posedge clk) begin
+  always_ff @(posedge busy_clk) begin
     if (state == IDLE && marker) begin
       frame_cam    <= tile_ctx.cam;
       frame_number <= tile_ctx.frame;
@@ -403,7 +461,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge busy_clk) begin
     if (emit) begin
       word_summary <= emit_summary;
       word_data    <= emit_data;
--- a/rtl/iqd_line_store.sv
+++ b/rtl/iqd_line_store.sv
@@ -68,20 +68,12 @@
   logic       write_bank;
   logic [7:0] write_address;
   logic [7:0] read_address;
-  logic       macro_clk;
 
   assign access        = group_valid & dp_group[0];
   assign write_bank    = dp_group[1];
   assign write_address = dp_group[9:2];
   assign read_address  = dp_eol ? 8'd0 : write_address + 8'(write_bank);
 
-  iqd_clock_gate u_macro_gate (
-    .clk         (clk),
-    .enable      (access | ~rst_n),
-    .test_enable (scan_en),
-    .gated_clk   (macro_clk)
-  );
-
   // Accepted group
   logic            input_clk;
   logic [31:0]     group_data;
@@ -116,10 +108,21 @@
 
     logic write_here;
     logic read_here;
+    logic macro_clk;
 
     assign write_here = access & (write_bank == BANK) & (dp_slot == SLOT);
     assign read_here  = access & (write_bank != BANK);
 
+    // Each macro is gated by its chip enable, because a macro draws its clock
+    // power on each edge, selected or not, and an access selects only five of
+    // the eight.
+    iqd_clock_gate u_macro_gate (
+      .clk         (clk),
+      .enable      (write_here | read_here | ~rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (macro_clk)
+    );
+
     iqd_sram_256x64 u_sram (
       .clk          (macro_clk),
       .chip_enable  (write_here | read_here),
--- a/rtl/iqd_tile_accum.sv
+++ b/rtl/iqd_tile_accum.sv
@@ -294,6 +294,8 @@
     end
   end
 
+  // Each set is written behind its own clock gate.
+  /* verilator lint_off MULTIDRIVEN */
   logic [1:0][8:0]          set_npix;
   logic [1:0][8:0]          set_nlg;
   logic [1:0][8:0]          set_chi;
@@ -302,10 +304,22 @@
   logic [1:0][3:0][13:0]    set_thumb;
   logic [1:0][N-1:0][18:0]  set_eh;
   logic [1:0][N-1:0][18:0]  set_em;
+  /* verilator lint_on MULTIDRIVEN */
 
-  // Untaken sets add zero, which holds them while the gate is open.
-  always_ff @(posedge pipe_clk) begin
-    for (int p = 0; p < 2; p++) begin
+  // A set that is neither taken nor cleared adds zero and holds, so each set
+  // has its own gate, open only inside the pipeline gate. Every group takes
+  // one set, and the other is clocked only at a tile-column crossing.
+  for (genvar p = 0; p < 2; p++) begin : g_set
+    logic set_clk;
+
+    iqd_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (!rst_n | (pipe_enable & (take_any[p] | set_clear[p]))),
+      .test_enable (scan_en),
+      .gated_clk   (set_clk)
+    );
+
+    always_ff @(posedge set_clk) begin
       set_npix[p] <= (set_clear[p] ? 9'd0 : set_npix[p])
                    + (take_this[p] ? 9'(s2_npix_this) : take_next[p] ? 9'(s2_npix_next) : 9'd0);
       set_nlg[p]  <= (set_clear[p] ? 9'd0 : set_nlg[p])
@@ -361,7 +375,9 @@
   logic [1:0]        square_fresh;
   logic [1:0]        square_fresh_next;
   logic [1:0]        square_clear;
+  /* verilator lint_off MULTIDRIVEN */
   logic [1:0][23:0]  set_qlg;
+  /* verilator lint_on MULTIDRIVEN */
 
   always_comb begin
     for (int p = 0; p < 2; p++) begin
@@ -392,8 +408,18 @@
     end
   end
 
-  always_ff @(posedge pipe_clk) begin
-    for (int p = 0; p < 2; p++) begin
+  // Gated like the other sets, one stage later
+  for (genvar p = 0; p < 2; p++) begin : g_square
+    logic square_clk;
+
+    iqd_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (!rst_n | (pipe_enable & (square_any[p] | square_clear[p]))),
+      .test_enable (scan_en),
+      .gated_clk   (square_clk)
+    );
+
+    always_ff @(posedge square_clk) begin
       set_qlg[p] <= (square_clear[p] ? 24'd0 : set_qlg[p])
                   + (square_this[p] ? 24'(s3_square_this) : square_next[p] ? 24'(s3_square_next) : 24'd0);
     end
--- a/rtl/lieksa_iqd.sv
+++ b/rtl/lieksa_iqd.sv
@@ -271,6 +271,7 @@
   iqd_cluster u_cluster (
     .clk            (clk),
     .rst_n          (core_rst_n),
+    .scan_en        (scan_en),
     .tile_valid     (tile_valid),
     .tile_tx        (tile_tx),
     .tile_ty        (tile_ty),
