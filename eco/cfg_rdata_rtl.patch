--- a/rtl/bsc_cfg_cdc.sv
+++ b/rtl/bsc_cfg_cdc.sv
@@ -79,8 +79,10 @@
     end
   end
 
+  // Drive the read data only in the acknowledge cycle. The SoC ORs the read data of all its
+  // register targets, so this one must give zeros in every other cycle.
   assign cfg_ack = ack_q;
-  assign cfg_rdata = cfg_rdata_q;
+  assign cfg_rdata = ack_q ? cfg_rdata_q : '0;
 
   // clk_pix side
 
