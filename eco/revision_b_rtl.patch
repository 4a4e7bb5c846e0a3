diff --git a/rtl/borage_ppu.sv b/rtl/borage_ppu.sv
index 97d4646..68ae8c7 100644
--- a/rtl/borage_ppu.sv
+++ b/rtl/borage_ppu.sv
@@ -117,6 +117,7 @@ module borage_ppu (
   logic [31:0]      period;
   logic [31:0]      snap_count;
   logic [21:0][31:0] snapshot;
+  logic             drop_seen;
 
   // Clock roots
   ppu_clock_mux u_core_clock_mux (
@@ -502,7 +503,8 @@ module borage_ppu (
     .period_wdata    (period_wdata),
     .period          (period),
     .snap_count      (snap_count),
-    .snapshot        (snapshot)
+    .snapshot        (snapshot),
+    .drop_seen       (drop_seen)
   );
 
   ppu_apb u_apb (
@@ -526,6 +528,7 @@ module borage_ppu (
     .ro_hold_n        (ro_hold_core_n),
     .buffer_empty     (buffer_empty),
     .buffer_full      (buffer_full),
+    .drop_seen        (drop_seen),
     .merged_marks     (merged_marks),
     .period_write     (period_write),
     .period_wdata     (period_wdata),
diff --git a/rtl/ppu_apb.sv b/rtl/ppu_apb.sv
index 77abef5..f9914a7 100644
--- a/rtl/ppu_apb.sv
+++ b/rtl/ppu_apb.sv
@@ -32,6 +32,7 @@ module ppu_apb (
   input  logic              ro_hold_n,
   input  logic              buffer_empty,
   input  logic              buffer_full,
+  input  logic              drop_seen,
   input  logic [31:0]       merged_marks,
 
   output logic              period_write,
@@ -248,6 +249,7 @@ module ppu_apb (
     .ro_hold_n    (ro_hold_n),
     .buffer_empty (buffer_empty),
     .buffer_full  (buffer_full),
+    .drop_seen    (drop_seen),
     .merged_marks (merged_marks),
     .period_write (period_write),
     .period_wdata (period_wdata),
diff --git a/rtl/ppu_apb_core.sv b/rtl/ppu_apb_core.sv
index 630ffb0..528d739 100644
--- a/rtl/ppu_apb_core.sv
+++ b/rtl/ppu_apb_core.sv
@@ -29,6 +29,7 @@ module ppu_apb_core #(
   input  logic              ro_hold_n,
   input  logic              buffer_empty,
   input  logic              buffer_full,
+  input  logic              drop_seen,
   input  logic [31:0]       merged_marks,
 
   // Counters
@@ -199,7 +200,7 @@ module ppu_apb_core #(
     end else if (global_region) begin
       case (word)
         6'h00: read_value = IDENTIFICATION;
-        6'h01: read_value = {21'd0, buffer_full, buffer_empty, !ro_hold_n, {4{!adc_hold_n}}, idle_q};
+        6'h01: read_value = {20'd0, drop_seen, buffer_full, buffer_empty, !ro_hold_n, {4{!adc_hold_n}}, idle_q};
         6'h02: begin
           writable   = 1'b1;
           read_value = period;
diff --git a/rtl/ppu_counters.sv b/rtl/ppu_counters.sv
index 1f0bb25..5363ed2 100644
--- a/rtl/ppu_counters.sv
+++ b/rtl/ppu_counters.sv
@@ -2,7 +2,8 @@
 // counters (onsets, events, lost, unresolved, live time), followed by the real
 // time and the events dropped at the buffer. At the end of every PERIOD
 // cycles each snapshot takes its counter plus that cycle's increment and the
-// counter restarts at zero, so no increment is lost or counted twice.
+// counter restarts at zero, so no increment is lost or counted twice. The
+// drop flag is set by every drop and held until PERIOD is written.
 module ppu_counters (
   input  logic              clk,
   input  logic              rst_n,
@@ -19,7 +20,8 @@ module ppu_counters (
   input  logic [31:0]       period_wdata,
   output logic [31:0]       period,
   output logic [31:0]       snap_count,
-  output logic [21:0][31:0] snapshot
+  output logic [21:0][31:0] snapshot,
+  output logic              drop_seen
 );
 
   localparam int COUNTERS = 22;
@@ -121,4 +123,21 @@ module ppu_counters (
     end
   end
 
+  // Drop flag
+  // The drops of a cycle are registered once before they set the flag, since
+  // the event buffer and the register file lie at opposite ends of the east
+  // strip. A PERIOD write clears the flag on the edge that clears the
+  // counters, and a drop registered in that cycle is discarded.
+  logic dropping;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropping  <= 1'b0;
+      drop_seen <= 1'b0;
+    end else begin
+      dropping  <= dropped != 10'd0;
+      drop_seen <= !period_write && (drop_seen || dropping);
+    end
+  end
+
 endmodule
diff --git a/rtl/ppu_revision.sv b/rtl/ppu_revision.sv
index e4e8309..505e4e7 100644
--- a/rtl/ppu_revision.sv
+++ b/rtl/ppu_revision.sv
@@ -2,7 +2,8 @@
 // cell side by side, and is wired to one of them, so that a change of the
 // metal layers alone can give it either value. The cells are instantiated
 // here, and not written as constants, so that synthesis keeps the read path
-// as logic that reads them. Revision A wires every bit to its tie-low cell.
+// as logic that reads them. Revision A wired every bit to its tie-low cell,
+// and revision B moves bit 0 to its tie-high cell.
 module ppu_revision (
   output logic [7:0] revision
 );
@@ -19,6 +20,6 @@ module ppu_revision (
     );
   end
 
-  assign revision = low;
+  assign revision = {low[7:1], high[0]};
 
 endmodule
