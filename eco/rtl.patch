--- a/rtl/rce_axi_regs.sv
+++ b/rtl/rce_axi_regs.sv
@@ -49,7 +49,7 @@
   input  logic [2:0] ctx_read_slice
 );
 
-  localparam logic [31:0] ID = 32'h52434501;
+  localparam logic [31:0] ID = 32'h52434502;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -78,8 +78,8 @@
   logic [23:0] w_data;
   logic [3:0] w_strb;
   logic [16:2] ar_addr;
-  logic [2:1] ar_prot;
-  logic [10:0] unused_bits;
+  logic [2:0] ar_prot;
+  logic [9:0] unused_bits;
 
   logic write_finish;
   logic read_finish;
@@ -106,8 +106,8 @@
   logic respond_error;
   logic [31:0] respond_data;
 
-  // address bits 1:0, wdata[29:24] and the privilege bit of a read have no use
-  assign unused_bits = {axi_arprot[0], axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[29:24]};
+  // address bits 1:0 and wdata[29:24] have no use
+  assign unused_bits = {axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[29:24]};
 
   // local reset register, so the wide reset net is timed within clk_axi
   always_ff @(posedge clk_axi) begin
@@ -171,11 +171,11 @@
   always_ff @(posedge clk_axi) begin
     if (!rst_n) begin
       ar_addr <= 15'd0;
-      ar_prot <= 2'd0;
+      ar_prot <= 3'd0;
     end
     else if (state == READ_GRANT && axi_arvalid) begin
       ar_addr <= axi_araddr[16:2];
-      ar_prot <= axi_arprot[2:1];
+      ar_prot <= axi_arprot;
     end
   end
 
@@ -184,7 +184,8 @@
   assign read_peer = ar_addr[16];
   assign read_counter = read_word >= 14'd8 && read_word <= 14'd19;
   assign read_ctx = read_word[13:6] == 8'd1;
-  assign read_peer_ok = !ar_prot[2] && !ar_prot[1] && read_peer && online;
+  // peer entries are read only with privilege
+  assign read_peer_ok = !ar_prot[2] && !ar_prot[1] && ar_prot[0] && read_peer && online;
   assign ctx_read_ctx = ar_addr[7:2];
 
   always_comb begin
