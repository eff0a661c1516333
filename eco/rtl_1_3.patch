diff --git a/rtl/tsr_apb.sv b/rtl/tsr_apb.sv
index dfc0641..2750e99 100644
--- a/rtl/tsr_apb.sv
+++ b/rtl/tsr_apb.sv
@@ -40,7 +40,7 @@ module tsr_apb #(
 );
 
   localparam logic [15:0] ID_CODE  = 16'h7452;
-  localparam logic [7:0]  REVISION = 8'h12;
+  localparam logic [7:0]  REVISION = 8'h13;
 
   localparam logic [9:0] ADDR_CTRL   = 10'h000;
   localparam logic [9:0] ADDR_GEOM   = 10'h001;
@@ -61,6 +61,7 @@ module tsr_apb #(
   logic        error_q;
   logic [2:0]  error_flags;
   logic        write_ok;
+  logic        status_ready;
 
   // Bits 1:0 of the byte address are ignored.
   // verilator lint_off UNUSEDSIGNAL
@@ -82,6 +83,11 @@ module tsr_apb #(
   end
 
   // DECODE
+  // STATUS is read in core reset too, and reads 0 there: copy_ready falls one
+  // pclk edge after core_up, so STATUS takes core_up as well, and never shows
+  // core_ready once this side has seen the core reset.
+  assign status_ready = copy_ready && core_up;
+
   always_comb begin
     fault     = 1'b0;
     read_data = 32'h0;
@@ -100,8 +106,8 @@ module tsr_apb #(
         read_data = {6'h0, reg_threshold, 13'h0, reg_decay_shift};
       end
       ADDR_STATUS: begin
-        fault     = pwrite || !core_up;
-        read_data = {copy_ready ? copy_frames : 16'h0, 14'h0, copy_ready & copy_busy, copy_ready};
+        fault     = pwrite;
+        read_data = {status_ready ? copy_frames : 16'h0, 14'h0, status_ready & copy_busy, status_ready};
       end
       ADDR_CENTRE: begin
         fault     = pwrite || !core_up;
