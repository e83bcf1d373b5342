--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -56,7 +56,7 @@
   input  logic [31:0]      bank_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5356_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5356_5202;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -234,8 +234,9 @@
         end else if (hit_bank) begin
           finish = 1'b0;
         end else if (hit_any_local) begin
-          finish      = 1'b1;
-          finish_data = local_rdata;
+          finish       = 1'b1;
+          finish_error = op_write ? (hit_id | hit_lane_status) : hit_tap_command;
+          finish_data  = local_rdata;
         end else begin
           finish       = 1'b1;
           finish_error = 1'b1;
--- a/rtl/svr_lane.sv
+++ b/rtl/svr_lane.sv
@@ -151,16 +151,23 @@
   );
 
   // OUTPUT AND REGISTERS
+  logic [11:0] dec_register;
+
   lane_output u_output (
     .clock        (half_clock),
     .core_reset_n (core_reset_n),
     .decision     (decision),
     .error_valid  (error_valid),
     .quadrant     (quadrant),
-    .dec_data     (dec_data),
+    .dec_data     (dec_register),
     .dec_valid    (dec_valid)
   );
 
+  // FEC LABELING
+  // Bit 0 of each rail is set for an outer level, as the FEC decoder labels it. The inversion sits between the
+  // decision register and the port, where the metal-only change of release 1.2 puts its spare inverters.
+  assign dec_data = dec_register ^ 12'h555;
+
   lane_regs u_regs (
     .clock            (half_clock),
     .half_reset_n     (half_reset_n),
