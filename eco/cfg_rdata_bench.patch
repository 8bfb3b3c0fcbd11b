--- a/tb/rainstorm_bsc_tb.sv
+++ b/tb/rainstorm_bsc_tb.sv
@@ -127,6 +127,8 @@
   bit          protocol_on      = 1'b0;
   bit          compare_on       = 1'b0;
   bit          ready_check_on   = 1'b0;
+  bit          rdata_check_on   = 1'b0;
+  bit          ack_settled      = 1'b0;
   bit          frame_open       = 1'b0;
   bit          out_stalled      = 1'b0;
   logic [28:0] stalled_beat     = '0;
@@ -357,6 +359,23 @@
         idle_cycles = 0;
       end
     end
+
+    // Check read data cleared without cfg_ack
+    // This check has no grace, because cfg_rdata is gated by the register that drives cfg_ack
+    // and must be 0 whenever cfg_ack is 0, even before the reset has cleared it. An unknown
+    // cfg_ack is accepted only until a cfg reset has been held past RESET_GRACE cycles.
+    if (!rst_cfg_n) begin
+      rdata_check_on = 1'b1;
+    end
+    if (cfg_reset_cycles > RESET_GRACE) begin
+      ack_settled = 1'b1;
+    end
+    if (ack_settled && $isunknown(cfg_ack)) begin
+      fail("cfg_ack is unknown after the cfg reset");
+    end
+    if (rdata_check_on && cfg_ack === 1'b0 && cfg_rdata !== '0) begin
+      fail($sformatf("cfg_rdata is %08h while cfg_ack is low", cfg_rdata));
+    end
     cfg_ack_last = cfg_ack;
   end
 
