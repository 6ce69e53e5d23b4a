--- a/rtl/packet_port.sv
+++ b/rtl/packet_port.sv
@@ -36,6 +36,7 @@
   import bottrop_pkg::*;
 
   localparam int CAPACITY = OUTPUT_FIFO_DEPTH + 1;  // the storage and the output register
+  localparam logic [3:0] REVISION = 4'h1;            // status bits 31 to 28
 
   function automatic logic known_opcode(input logic [3:0] opcode);
     return opcode >= OP_ARM && opcode <= OP_STATUS;
@@ -103,13 +104,13 @@
       bad_opcode <= 1'b0;
     end else if (bad_request) begin
       bad_opcode <= 1'b1;
-    end else if (status_push) begin
+    end else if (status_push || arm) begin
       bad_opcode <= 1'b0;
     end
   end
 
   // Bit 2 reads as 0, because the port does not accept a request while a volume is armed.
-  assign status_word = {5'd0, status_profiles, 1'b0, status_timeout, status_frame,
+  assign status_word = {REVISION, 1'b0, status_profiles, 1'b0, status_timeout, status_frame,
                         status_sequence, status_lane_reset, status_overflow, bad_opcode,
                         1'b0, status_error, status_done};
 
