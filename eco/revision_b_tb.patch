diff --git a/tb/borage_ppu_tb.sv b/tb/borage_ppu_tb.sv
index e65570c..8311db0 100644
--- a/tb/borage_ppu_tb.sv
+++ b/tb/borage_ppu_tb.sv
@@ -143,6 +143,25 @@ module borage_ppu_tb;
   longint   current_offset = 0;
   bit       current_known = 0;
 
+  // Drop flag as STATUS[11] must show it. A readout reset that falls with a word on evt_data
+  // drops that word at least, and the write side counts it a few cycles after the core side
+  // sees the reset, so the flag is judged only from DROP_SETTLE_NS after the fall. A core
+  // reset clears it, and so does a PERIOD write (see write_register).
+  localparam real DROP_SETTLE_NS = 1000.0;
+  bit       drop_flag = 0;
+  realtime  drop_settled_at = 0;
+
+  always @(negedge core_rst_n)
+    drop_flag = 0;
+
+  always @(negedge ro_rst_n)
+    if (u_stream.checking) begin
+      if (evt_valid !== 1'b1)
+        bench_error("a readout reset fell with no word on evt_data, so the drop flag cannot be judged");
+      drop_flag = 1;
+      drop_settled_at = $realtime + DROP_SETTLE_NS;
+    end
+
   // Reference event shapes of each pulse group kind, learnt from its first clean instance
   logic [63:0] kind_shape [int][$];
   longint      kind_spacing [int][$];
@@ -450,6 +469,8 @@ module borage_ppu_tb;
 
     task write_register(logic [11:0] address, logic [31:0] data);
       u_apb.write_expect(address, data, 0);
+      if (address == REG_PERIOD)
+        drop_flag = 0;
     endtask
 
     task read_register(logic [11:0] address, output logic [31:0] data);
@@ -463,11 +484,24 @@ module borage_ppu_tb;
       u_apb.read_expect(address, value, mask, 0);
     endtask
 
-    // Bits 31:11 of STATUS read 0 in revision A, whatever was dropped at the buffer
+    // STATUS[11] is the drop flag, and bits 31:12 read 0
     task read_status(output logic [31:0] status);
+      realtime issued;
+      issued = $realtime;
+      read_register(REG_STATUS, status);
+      if (status[31:12] !== '0)
+        bench_error($sformatf("STATUS 0x%08h sets a bit above 11", status));
+      if (issued >= drop_settled_at && status[STATUS_DROP_SEEN] !== drop_flag)
+        bench_error($sformatf("STATUS 0x%08h shows drop flag %b, expected %0d", status,
+                              status[STATUS_DROP_SEEN], drop_flag));
+    endtask
+
+    task expect_drop_flag(bit value, string where);
+      logic [31:0] status;
       read_register(REG_STATUS, status);
-      if (status[31:11] !== '0)
-        bench_error($sformatf("STATUS 0x%08h sets a bit above 10", status));
+      if (status[STATUS_DROP_SEEN] !== value)
+        bench_error($sformatf("resets_port: drop flag %b %s, expected %0d", status[STATUS_DROP_SEEN],
+                              where, value));
     endtask
 
     // Start-up
@@ -2453,6 +2487,41 @@ module borage_ppu_tb;
       wait_quiet(200);
       match_pulses("resets_port APB reset");
 
+      // Drop flag at a PERIOD of 4000: set by the readout resets above and held through the
+      // traffic, the snapshots and presetn since, then cleared by a PERIOD write
+      expect_drop_flag(1, "after the readout resets at PERIOD 4000");
+      write_register(REG_PERIOD, 0);
+      expect_drop_flag(0, "after PERIOD was written");
+
+      // At PERIOD 0, where no snapshot is taken
+      drop_at_readout();
+      expect_drop_flag(1, "after a drop at PERIOD 0");
+      wait_core(3000);
+      expect_drop_flag(1, "3000 cycles after a drop at PERIOD 0");
+      write_register(REG_PERIOD, 0);
+      expect_drop_flag(0, "after PERIOD 0 was written again");
+
+      // At a PERIOD of 1000, held across snapshots
+      write_register(REG_PERIOD, 1000);
+      expect_drop_flag(0, "after PERIOD 1000 was written");
+      drop_at_readout();
+      expect_drop_flag(1, "after a drop at PERIOD 1000");
+      wait_core(2500);
+      expect_drop_flag(1, "two snapshots after a drop at PERIOD 1000");
+      write_register(REG_PERIOD, 1000);
+      expect_drop_flag(0, "after PERIOD 1000 was written again");
+
+      // A core reset clears it, at PERIOD 1000 and at PERIOD 0
+      drop_at_readout();
+      expect_drop_flag(1, "after a drop before a core reset at PERIOD 1000");
+      core_reset(500.0);
+      expect_drop_flag(0, "after a core reset at PERIOD 1000");
+      wait_samples(300);
+      drop_at_readout();
+      expect_drop_flag(1, "after a drop before a core reset at PERIOD 0");
+      core_reset(500.0);
+      expect_drop_flag(0, "after a core reset at PERIOD 0");
+
       // presetn once the setup phase of a write was sampled, and a write driven through presetn,
       // with the lanes idle so that template stores are taken
       set_run(0);
@@ -2528,6 +2597,25 @@ module borage_ppu_tb;
       set_residual(2, lane_residual[2]);
     endtask
 
+    // A readout reset with a few events waiting in the buffer, which it drops
+    task drop_at_readout();
+      longint start;
+      begin_part(SEGMENT_CONTINUE);
+      u_stream.set_ready(READY_HOLD);
+      start = now_sample() + 40;
+      add_spread(start, start + 48 * 2, 48, NEVER);
+      wait_until_sample(start + 48 * 2 + 100);
+      @(posedge ro_clk);
+      #1;
+      ro_rst_n = 0;
+      u_stream.set_ready(READY_ALWAYS);
+      wait_samples(20);
+      @(negedge ro_clk);
+      ro_rst_n = 1;
+      wait_samples(60);
+      match_pulses("resets_port drop flag");
+    endtask
+
     // Every read-write register, read back
     task read_writable(output logic [31:0] values [16]);
       int index;
diff --git a/tb/ppu_tb_pkg.sv b/tb/ppu_tb_pkg.sv
index 7c2c941..7562965 100644
--- a/tb/ppu_tb_pkg.sv
+++ b/tb/ppu_tb_pkg.sv
@@ -28,7 +28,7 @@ package ppu_tb_pkg;
   localparam logic [11:0] LANE_LIVE_TIME          = 12'h020;
 
   localparam logic [31:0] ID_VALUE = 32'h4250_5055;
-  localparam logic [31:0] REVISION_VALUE = 32'd0;
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
 
   // STATUS bits
   localparam int STATUS_IDLE         = 0;
@@ -36,6 +36,7 @@ package ppu_tb_pkg;
   localparam int STATUS_RO_RESET     = 8;
   localparam int STATUS_BUFFER_EMPTY = 9;
   localparam int STATUS_BUFFER_FULL  = 10;
+  localparam int STATUS_DROP_SEEN    = 11;
 
   // TPL_ADDR fields
   localparam logic [31:0] TPL_BROADCAST = 32'h0000_0400;
