--- a/model/dsp_model.py
+++ b/model/dsp_model.py
@@ -11,6 +11,7 @@
 CANONICAL_NAN = 0x7FC0_0000
 POSITIVE_INFINITY = 0x7F80_0000
 NEGATIVE_ZERO = 0x8000_0000
+SIGN_BIT = 1 << 31
 
 RESULT_LATENCY = 8          # operation in cycle n, result in cycle n + 8
 CASCADE_IN_DELAY = 2        # casc_in in cycle m feeds slice 0 of tile 0 in cycle m - 2
@@ -108,7 +109,7 @@
 class Mode:
     fp: bool = False
     accumulate: bool = False
-    addend: int = 0             # 0 zero, 1 C, 2 or 3 cascade
+    addend: int = 0             # 0 zero, 1 C, 2 cascade, 3 cascade subtracted (FP) or added (integer)
     pass_through: bool = False
 
     @classmethod
@@ -137,7 +138,10 @@
         if mode.addend >= 2 and cascade_valid:
             if cascade_data is None:
                 return None
-            return cascade_data & MASK32 if mode.fp else cascade_data
+            if not mode.fp:
+                return cascade_data
+            # Code 3 inverts the sign bit of a valid word, so the FP sum subtracts it.
+            return (cascade_data ^ SIGN_BIT if mode.addend == 3 else cascade_data) & MASK32
         return NEGATIVE_ZERO if mode.fp else 0
 
     def operate(self, mode, a, b, c, c_valid, cascade_valid=False, cascade_data=None):
@@ -243,6 +247,7 @@
             else:
                 own_word = INVALID_WORD
             if mode.pass_through:
+                # Pass the word on as it arrived, without the code 3 inversion.
                 own_word = (cascade_valid, cascade_data)
             self.cascade_words[index][cycle] = own_word
         self.results[cycle + RESULT_LATENCY] = delivered
@@ -377,6 +382,8 @@
 # REGISTERS AND WRITE PORT
 
 ID_VALUE = 0x4453 << 16 | TILES << 8 | SLICES_PER_TILE
+REVISION_ADDRESS = 0x01
+REVISION_VALUE = 1          # 0 up to release 1.3.1, 1 from release 1.4
 MODE_MASK = 0x1F
 FEED_MASK = 0x7F_7F7F
 STATUS_RUNNING = 1 << 0
@@ -423,6 +430,8 @@
     def read(self, address):
         if address == 0:
             return ID_VALUE
+        if address == REVISION_ADDRESS:
+            return REVISION_VALUE
         location = self.decode_address(address)
         if location is None:
             return 0
