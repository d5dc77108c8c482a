diff -ruN a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -23,9 +23,11 @@
 
   input  logic        overflow_event,
   input  logic        framing_error_event,
+  input  logic        alignment_loss_event,
   input  logic        axi_error_event,
   output logic [3:0]  status_events,
-  output logic [15:0] frame_count
+  output logic [15:0] frame_count,
+  output logic [31:0] drop_count
 );
 
   // Detect the enable edge. The edge register clears in reset, so a release
@@ -121,6 +123,23 @@
     end
   end
 
+  // count dropped tiles and losses of alignment
+  event_counter u_drop_counter (
+    .clock     (clock),
+    .reset_n   (reset_n),
+    .clear     (start),
+    .increment (overflow_event),
+    .count     (drop_count[15:0])
+  );
+
+  event_counter u_loss_counter (
+    .clock     (clock),
+    .reset_n   (reset_n),
+    .clear     (start),
+    .increment (alignment_loss_event),
+    .count     (drop_count[31:16])
+  );
+
   // Load the shadow during reset as well, so that it never holds unknown
   // values. The core is idle then, and a start loads it again.
   logic shadow_clock;
diff -ruN a/rtl/event_counter.sv b/rtl/event_counter.sv
--- a/rtl/event_counter.sv
+++ b/rtl/event_counter.sv
@@ -0,0 +1,20 @@
+// Saturating event counter
+
+module event_counter (
+  input  logic        clock,
+  input  logic        reset_n,
+  input  logic        clear,
+  input  logic        increment,
+  output logic [15:0] count
+);
+
+  // count up to the top and hold, where a clear wins over an event
+  always_ff @(posedge clock) begin
+    if (!reset_n || clear) begin
+      count <= 16'd0;
+    end else if (increment && count != 16'hFFFF) begin
+      count <= count + 16'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/mctnr.sv b/rtl/mctnr.sv
--- a/rtl/mctnr.sv
+++ b/rtl/mctnr.sv
@@ -178,8 +178,10 @@
   logic [2:0]  phase_h;
   logic [2:0]  phase_v;
   logic [15:0] frame_count;
+  logic [31:0] drop_count;
   logic        overflow_event;
   logic        framing_error_event;
+  logic        alignment_loss_event;
   logic        axi_error_event;
   logic        row_done;
   logic [9:0]  row_done_row;
@@ -217,29 +219,32 @@
     .status_running       (running),
     .grid_phase_h         (phase_h),
     .grid_phase_v         (phase_v),
-    .frame_count          (frame_count)
+    .frame_count          (frame_count),
+    .drop_count           (drop_count)
   );
 
   core_control u_control (
-    .clock               (core_clock),
-    .reset_n             (core_reset_n),
-    .scan_enable         (scan_en),
-    .config_enable       (config_enable),
-    .config_parameters   (config_parameters),
-    .parameters          (parameters),
-    .history_valid       (history_valid),
-    .running             (running),
-    .restart             (restart),
-    .row_done            (row_done),
-    .row_done_row        (row_done_row),
-    .row_begin           (row_begin),
-    .row_begin_row       (row_begin_row),
-    .frame_boundary      (frame_boundary),
-    .overflow_event      (overflow_event),
-    .framing_error_event (framing_error_event),
-    .axi_error_event     (axi_error_event),
-    .status_events       (status_events),
-    .frame_count         (frame_count)
+    .clock                (core_clock),
+    .reset_n              (core_reset_n),
+    .scan_enable          (scan_en),
+    .config_enable        (config_enable),
+    .config_parameters    (config_parameters),
+    .parameters           (parameters),
+    .history_valid        (history_valid),
+    .running              (running),
+    .restart              (restart),
+    .row_done             (row_done),
+    .row_done_row         (row_done_row),
+    .row_begin            (row_begin),
+    .row_begin_row        (row_begin_row),
+    .frame_boundary       (frame_boundary),
+    .overflow_event       (overflow_event),
+    .framing_error_event  (framing_error_event),
+    .alignment_loss_event (alignment_loss_event),
+    .axi_error_event      (axi_error_event),
+    .status_events        (status_events),
+    .frame_count          (frame_count),
+    .drop_count           (drop_count)
   );
 
   // input lanes
@@ -312,22 +317,23 @@
   logic                 queue_pop;
 
   tile_assembler u_assembler (
-    .clock               (core_clock),
-    .reset_n             (core_reset_n),
-    .scan_enable         (scan_en),
-    .word_valid          (lane_word_valid),
-    .word_data           (lane_word_data),
-    .word_flag           (lane_word_flag),
-    .word_first          (lane_word_first),
-    .word_ready          (lane_word_ready),
-    .running             (running),
-    .restart             (restart),
-    .queue_valid         (queue_valid),
-    .queue_header        (queue_header),
-    .queue_pixels        (queue_pixels),
-    .queue_pop           (queue_pop),
-    .overflow_event      (overflow_event),
-    .framing_error_event (framing_error_event)
+    .clock                (core_clock),
+    .reset_n              (core_reset_n),
+    .scan_enable          (scan_en),
+    .word_valid           (lane_word_valid),
+    .word_data            (lane_word_data),
+    .word_flag            (lane_word_flag),
+    .word_first           (lane_word_first),
+    .word_ready           (lane_word_ready),
+    .running              (running),
+    .restart              (restart),
+    .queue_valid          (queue_valid),
+    .queue_header         (queue_header),
+    .queue_pixels         (queue_pixels),
+    .queue_pop            (queue_pop),
+    .overflow_event       (overflow_event),
+    .framing_error_event  (framing_error_event),
+    .alignment_loss_event (alignment_loss_event)
   );
 
   // reference fetcher
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -34,7 +34,8 @@
   input  logic        status_running,
   input  logic [2:0]  grid_phase_h,
   input  logic [2:0]  grid_phase_v,
-  input  logic [15:0] frame_count
+  input  logic [15:0] frame_count,
+  input  logic [31:0] drop_count
 );
 
   localparam logic [7:0] CTRL            = 8'h00;
@@ -50,6 +51,7 @@
   localparam logic [7:0] DEBLOCK         = 8'h28;
   localparam logic [7:0] GRID            = 8'h2C;
   localparam logic [7:0] FRAME_COUNT     = 8'h30;
+  localparam logic [7:0] DROP_COUNT      = 8'h34;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -81,6 +83,7 @@
   logic [31:0] write_data;
   logic [3:0]  write_strobe;
   logic        write_listed;
+  logic        write_refused;
   logic        write_commit;
   logic [31:0] write_mask;
 
@@ -105,7 +108,7 @@
       end
       if (write_commit) begin
         write_response_pending <= 1'b1;
-        s_axil_bresp           <= write_listed ? OKAY : SLVERR;
+        s_axil_bresp           <= (write_listed && !write_refused) ? OKAY : SLVERR;
       end
       if (s_axil_bvalid && s_axil_bready) begin
         write_address_held     <= 1'b0;
@@ -131,11 +134,23 @@
   always_comb begin
     case (write_address)
       CTRL, STATUS, IRQ_ENABLE, FRAME_ROWS, REF_BASE, VEC_BASE, PENALTY, BLEND,
-      CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, GRID, FRAME_COUNT: write_listed = 1'b1;
+      CONF_TABLE_LOW, CONF_TABLE_HIGH, DEBLOCK, GRID, FRAME_COUNT, DROP_COUNT: write_listed = 1'b1;
       default: write_listed = 1'b0;
     endcase
   end
 
+  // Check FRAME_ROWS on the value merged from the old one and the strobed
+  // bytes, so a change made by single-byte writes can pass through an
+  // illegal value and be refused.
+  logic [9:0] frame_rows_merged;
+  logic       frame_rows_legal;
+
+  assign frame_rows_merged = (frame_rows & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
+  assign frame_rows_legal  = frame_rows_merged != 10'd0
+                             && frame_rows_merged <= 10'd540
+                             && (write_data[31:10] & write_mask[31:10]) == '0;
+  assign write_refused     = write_address == FRAME_ROWS && !frame_rows_legal;
+
   // update writable fields
   always_ff @(posedge clock) begin
     if (!reset_n) begin
@@ -159,7 +174,9 @@
           irq_enable <= (irq_enable & ~write_mask[3:0]) | (write_data[3:0] & write_mask[3:0]);
         end
         FRAME_ROWS: begin
-          frame_rows <= (frame_rows & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
+          if (frame_rows_legal) begin
+            frame_rows <= frame_rows_merged;
+          end
         end
         REF_BASE: begin
           reference_base <= (reference_base & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
@@ -239,6 +256,7 @@
       DEBLOCK:         read_value = {6'h0, gamma, 6'h0, beta};
       GRID:            read_value = {25'h0, grid_phase_v, 1'b0, grid_phase_h};
       FRAME_COUNT:     read_value = {16'h0, frame_count};
+      DROP_COUNT:      read_value = drop_count;
       default: begin
         read_value  = 32'h0;
         read_listed = 1'b0;
diff -ruN a/rtl/tile_assembler.sv b/rtl/tile_assembler.sv
--- a/rtl/tile_assembler.sv
+++ b/rtl/tile_assembler.sv
@@ -22,7 +22,8 @@
   input  logic                 queue_pop,
 
   output logic                 overflow_event,
-  output logic                 framing_error_event
+  output logic                 framing_error_event,
+  output logic                 alignment_loss_event
 );
 
   // take every word, so the lane FIFOs never fill
@@ -291,6 +292,32 @@
     end
   end
 
+  // Hold alignment from an accepted tile to the next framing error, so that
+  // one slip counts once. The restart cycle still sees the flag of the
+  // previous run and counts nothing.
+  logic framing_error;
+  logic aligned;
+
+  assign framing_error = running && ((decide && !(joined && in_order)) || |lone);
+
+  always_ff @(posedge clock) begin
+    if (!reset_n || restart) begin
+      aligned <= 1'b0;
+    end else if (accept) begin
+      aligned <= 1'b1;
+    end else if (framing_error) begin
+      aligned <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      alignment_loss_event <= 1'b0;
+    end else begin
+      alignment_loss_event <= framing_error && aligned && !restart;
+    end
+  end
+
   // a new tile is decided only after the previous one is queued
   assert property (@(posedge clock) disable iff (reset_n !== 1'b1) !(decide && pending_valid));
 
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/cost_compare.sv",
     "rtl/deblocker.sv",
     "rtl/edge_filter.sv",
+    "rtl/event_counter.sv",
     "rtl/fetch_refill_buffer.sv",
     "rtl/fetch_vector_queue.sv",
     "rtl/fetch_window_requests.sv",
