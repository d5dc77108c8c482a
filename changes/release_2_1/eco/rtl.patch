--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -25,6 +25,7 @@
   input  logic        framing_error_event,
   input  logic        alignment_loss_event,
   input  logic        axi_error_event,
+  input  logic        drop_count_clear,
   output logic [3:0]  status_events,
   output logic [15:0] frame_count,
   output logic [31:0] drop_count
@@ -123,11 +124,16 @@
     end
   end
 
-  // count dropped tiles and losses of alignment
+  // Count dropped tiles and losses of alignment. A start or a write to
+  // DROP_COUNT clears both counters; the write alone leaves the frame running.
+  logic counters_clear;
+
+  assign counters_clear = start || drop_count_clear;
+
   event_counter u_drop_counter (
     .clock     (clock),
     .reset_n   (reset_n),
-    .clear     (start),
+    .clear     (counters_clear),
     .increment (overflow_event),
     .count     (drop_count[15:0])
   );
@@ -135,7 +141,7 @@
   event_counter u_loss_counter (
     .clock     (clock),
     .reset_n   (reset_n),
-    .clear     (start),
+    .clear     (counters_clear),
     .increment (alignment_loss_event),
     .count     (drop_count[31:16])
   );
--- a/rtl/mctnr.sv
+++ b/rtl/mctnr.sv
@@ -179,6 +179,7 @@
   logic [2:0]  phase_v;
   logic [15:0] frame_count;
   logic [31:0] drop_count;
+  logic        drop_count_clear;
   logic        overflow_event;
   logic        framing_error_event;
   logic        alignment_loss_event;
@@ -220,7 +221,8 @@
     .grid_phase_h         (phase_h),
     .grid_phase_v         (phase_v),
     .frame_count          (frame_count),
-    .drop_count           (drop_count)
+    .drop_count           (drop_count),
+    .drop_count_clear     (drop_count_clear)
   );
 
   core_control u_control (
@@ -242,6 +244,7 @@
     .framing_error_event  (framing_error_event),
     .alignment_loss_event (alignment_loss_event),
     .axi_error_event      (axi_error_event),
+    .drop_count_clear     (drop_count_clear),
     .status_events        (status_events),
     .frame_count          (frame_count),
     .drop_count           (drop_count)
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -35,7 +35,8 @@
   input  logic [2:0]  grid_phase_h,
   input  logic [2:0]  grid_phase_v,
   input  logic [15:0] frame_count,
-  input  logic [31:0] drop_count
+  input  logic [31:0] drop_count,
+  output logic        drop_count_clear
 );
 
   localparam logic [7:0] CTRL            = 8'h00;
@@ -219,6 +220,11 @@
     end
   end
 
+  // Clear the loss counters on a write to DROP_COUNT, whatever its data and
+  // strobes. The pulse lasts the commit's cfg_clk cycle, so the core_clk
+  // counters see it at two core_clk edges.
+  assign drop_count_clear = write_commit && write_address == DROP_COUNT;
+
   // raise the interrupt
   logic irq_pending;
 
