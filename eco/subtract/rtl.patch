--- a/rtl/dsp_pkg.sv
+++ b/rtl/dsp_pkg.sv
@@ -19,6 +19,7 @@
   // ADDEND SOURCES
   localparam logic [1:0] ADDEND_ZERO = 2'd0;
   localparam logic [1:0] ADDEND_C = 2'd1;
+  localparam logic [1:0] ADDEND_CASCADE_SUBTRACT = 2'd3;
 
   // FP CONSTANTS
   localparam logic [31:0] FP_CANONICAL_NAN = 32'h7fc0_0000;
--- a/rtl/dsp_slice.sv
+++ b/rtl/dsp_slice.sv
@@ -248,6 +248,8 @@
   logic [53:0] product;
   logic [9:0] normalized_exponent;
   logic [31:0] zero_addend;
+  logic [63:0] selected_addend;
+  logic subtract_cascade;
   logic [63:0] fresh_addend;
 
   product_adder u_product_adder (
@@ -267,12 +269,17 @@
 
   always_comb begin
     case (m2_addend)
-      ADDEND_ZERO: fresh_addend = {32'd0, zero_addend};
-      ADDEND_C: fresh_addend = {{32{m2_c[31] & ~m2_fp}}, m2_c};
-      default: fresh_addend = casc_in_valid ? casc_in_data : {32'd0, zero_addend};
+      ADDEND_ZERO: selected_addend = {32'd0, zero_addend};
+      ADDEND_C: selected_addend = {{32{m2_c[31] & ~m2_fp}}, m2_c};
+      default: selected_addend = casc_in_valid ? casc_in_data : {32'd0, zero_addend};
     endcase
   end
 
+  // Code 3 in FP subtracts a valid cascade word by inverting its sign. The
+  // integer accumulate keeps code 3 equal to code 2.
+  assign subtract_cascade = m2_fp & (m2_addend == ADDEND_CASCADE_SUBTRACT) & casc_in_valid;
+  assign fresh_addend = {selected_addend[63:32], selected_addend[31] ^ subtract_cascade, selected_addend[30:0]};
+
   logic m3_operation;
   logic m3_read;
   logic m3_pass;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -22,6 +22,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = {16'h4453, 8'(TILES), 8'(SLICES_PER_TILE)};
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
   localparam int CTRL_OFFSET = 5;
 
   // CROSSING FROM THE FABRIC DOMAIN
@@ -127,6 +128,9 @@
     if (command_addr == 8'h00) begin
       read_value = ID_VALUE;
     end
+    if (command_addr == 8'h01) begin
+      read_value = REVISION_VALUE;
+    end
     for (int t = 0; t < TILES; t++) begin
       if (tile_select[t]) begin
         read_value = read_value | tile_rdata[32*t +: 32];
