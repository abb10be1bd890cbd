deliberate test bug: addend code 3 inverts bit 31 of a valid cascade word in integer mode too, where it
must add the word as code 2 does.
--- a/build/subtract/src/rtl/dsp_slice.sv
+++ b/build/subtract/src/rtl/dsp_slice.sv
@@ -277,7 +277,7 @@
 
   // Code 3 in FP subtracts a valid cascade word by inverting its sign. The
   // integer accumulate keeps code 3 equal to code 2.
-  assign subtract_cascade = m2_fp & (m2_addend == ADDEND_CASCADE_SUBTRACT) & casc_in_valid;
+  assign subtract_cascade = (m2_addend == ADDEND_CASCADE_SUBTRACT) & casc_in_valid;
   assign fresh_addend = {selected_addend[63:32], selected_addend[31] ^ subtract_cascade, selected_addend[30:0]};
 
   logic m3_operation;
