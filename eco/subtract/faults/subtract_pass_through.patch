deliberate test bug: the pass-through chain takes the cascade word with the sign inversion of addend
code 3, so a slice that passes the word on hands the inverted word to the slice above.
--- a/build/subtract/src/rtl/dsp_slice.sv
+++ b/build/subtract/src/rtl/dsp_slice.sv
@@ -620,7 +620,7 @@
 
     if (position == 0) begin : g_input
       assign load_valid = casc_in_valid;
-      assign load_data = casc_in_data;
+      assign load_data = {casc_in_data[63:32], casc_in_data[31] ^ subtract_cascade, casc_in_data[30:0]};
     end else begin : g_chain
       assign load_valid = pass_valid[position-1];
       assign load_data = pass_data[position-1];
