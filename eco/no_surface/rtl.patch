--- a/rtl/bottrop_vre.sv
+++ b/rtl/bottrop_vre.sv
@@ -171,6 +171,7 @@
   logic [511:0] profile;
   logic         surface_valid;
   logic [5:0]   surface;
+  logic         no_surface;
   logic         words_valid;
   logic [127:0] words;
 
@@ -190,7 +191,8 @@
     .take         (take),
     .profile      (profile),
     .surface_valid(surface_valid),
-    .surface      (surface)
+    .surface      (surface),
+    .no_surface   (no_surface)
   );
 
   flatten_shift u_flatten_shift (
@@ -214,6 +216,7 @@
   logic        map_write;
   logic [9:0]  map_address;
   logic [5:0]  map_data;
+  logic        map_no_surface;
   logic        volume_busy;
   logic        status_done;
   logic        status_error;
@@ -241,6 +244,7 @@
     .words_valid      (words_valid),
     .words            (words),
     .surface          (surface),
+    .no_surface       (no_surface),
     .write_enable     (write_enable),
     .write_bank       (write_bank),
     .write_address    (write_address),
@@ -248,6 +252,7 @@
     .map_write        (map_write),
     .map_address      (map_address),
     .map_data         (map_data),
+    .map_no_surface   (map_no_surface),
     .busy             (volume_busy),
     .status_done      (status_done),
     .status_error     (status_error),
@@ -277,6 +282,7 @@
     .map_write    (map_write),
     .map_address  (map_address),
     .map_data     (map_data),
+    .map_no_surface(map_no_surface),
     .bank_read    (bank_read),
     .read_address (read_address),
     .map_read     (map_read),
--- a/rtl/slice_read.sv
+++ b/rtl/slice_read.sv
@@ -201,10 +201,10 @@
       end
     end
     if (map_enable) begin
-      slot[0][5:0] = slot[0][5:0] | map_data_even[5:0];
-      slot[1][5:0] = slot[1][5:0] | map_data_odd[5:0];
-      slot[2][5:0] = slot[2][5:0] | map_data_even[5:0];
-      slot[3][5:0] = slot[3][5:0] | map_data_odd[5:0];
+      slot[0] = slot[0] | (map_data_even & 8'hbf);
+      slot[1] = slot[1] | (map_data_odd & 8'hbf);
+      slot[2] = slot[2] | (map_data_even & 8'hbf);
+      slot[3] = slot[3] | (map_data_odd & 8'hbf);
     end
   end
 
--- a/rtl/surface_detect.sv
+++ b/rtl/surface_detect.sv
@@ -15,7 +15,8 @@
   input  logic         take,           // that profile goes into the volume
   output logic [511:0] profile,        // sample k in byte k
   output logic         surface_valid,
-  output logic [5:0]   surface
+  output logic [5:0]   surface,
+  output logic         no_surface      // no searched g[i] above the threshold
 );
 
   localparam int GROUPS = (SEARCH_DEPTH + 7) / 8;
@@ -210,6 +211,7 @@
 
   always_ff @(posedge clk) begin
     surface <= surface_next;
+    no_surface <= !(|group_hit);
   end
 
 endmodule
--- a/rtl/volume_store.sv
+++ b/rtl/volume_store.sv
@@ -8,6 +8,7 @@
   input  logic         map_write,
   input  logic [9:0]   map_address,
   input  logic [5:0]   map_data,
+  input  logic         map_no_surface,
   input  logic [7:0]   bank_read,
   input  logic [8:0]   read_address,
   input  logic         map_read,
@@ -103,7 +104,7 @@
     .csb0 (!(map_write || map_read)),
     .web0 (!map_write),
     .addr0(map_write ? map_address : {read_address, 1'b0}),
-    .din0 ({2'b00, map_data}),
+    .din0 ({map_no_surface, 1'b0, map_data}),
     .dout0(map_data_even),
     .csb1 (!map_read),
     .addr1({read_address, 1'b1}),
--- a/rtl/volume_write.sv
+++ b/rtl/volume_write.sv
@@ -16,6 +16,7 @@
   input  logic         words_valid,
   input  logic [127:0] words,
   input  logic [5:0]   surface,
+  input  logic         no_surface,
   output logic         write_enable,
   output logic [7:0]   write_bank,
   output logic [8:0]   write_address,
@@ -23,6 +24,7 @@
   output logic         map_write,
   output logic [9:0]   map_address,
   output logic [5:0]   map_data,
+  output logic         map_no_surface,
   output logic         busy,
   output logic         status_done,
   output logic         status_error,
@@ -247,6 +249,7 @@
     write_data <= word_data;
     map_address <= column;
     map_data <= surface;
+    map_no_surface <= no_surface;
   end
 
   // Profiles come at least 16 cycles apart and a write sequence ends 12 cycles after
