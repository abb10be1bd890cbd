--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -284,6 +284,78 @@
     assert slice_model.operate(cascade, NEGATIVE_ZERO, ONE, 0, True, False, 0)[0] == NEGATIVE_ZERO
 
 
+def fp_subtract(a, b, cascade_valid, cascade_data):
+    """Result of one FP restart with addend code 3."""
+    return model.Slice().operate(model.Mode(fp=True, addend=3), a, b, 0, True, cascade_valid, cascade_data)[0]
+
+
+@pytest.mark.parametrize("a, b, cascade, expected", [
+    (0x4040_0000, 0x4000_0000, 0x3F80_0000, 0x40A0_0000),     # 3 x 2 - 1 = 5
+    (ONE, ONE, 0x4040_0000, 0xC000_0000),                     # 1 - 3 = -2
+    (0xC000_0000, 0x3FC0_0000, 0xBF80_0000, 0xC000_0000),     # -3 - (-1) = -2
+    (0x3FC0_0000, 0x4000_0000, 0x4040_0000, 0x0000_0000),     # exact cancellation is +0
+    (0xBFC0_0000, 0x4000_0000, 0xC040_0000, 0x0000_0000),
+    (0x00C0_0000, ONE, 0x0080_0000, 0x0000_0000),             # 2^-127 flushes to +0
+    (0x0080_0000, ONE, 0x00C0_0000, NEGATIVE_ZERO),           # -2^-127 flushes to -0
+    (0x7F7F_FFFF, ONE, 0xFF7F_FFFF, 0x7F80_0000),             # overflow
+    (0xFF7F_FFFF, ONE, 0x7F7F_FFFF, 0xFF80_0000),
+    (ONE, ONE, 0x7F80_0000, 0xFF80_0000),                     # finite - inf
+    (ONE, ONE, 0xFF80_0000, 0x7F80_0000),
+    (0x7F80_0000, ONE, 0x7F80_0000, 0x7FC0_0000),             # inf - inf
+    (0xFF80_0000, ONE, 0xFF80_0000, 0x7FC0_0000),
+    (0x7F80_0000, ONE, 0xFF80_0000, 0x7F80_0000),             # inf - (-inf)
+    (ONE, ONE, 0x7FC0_0001, 0x7FC0_0000),                     # NaN cascade word
+    (ONE, ONE, 0xFFFF_FFFF, 0x7FC0_0000),
+    (0x7F80_0001, ONE, ONE, 0x7FC0_0000),                     # NaN product
+    (0x0000_0000, ONE, ONE, 0xBF80_0000),                     # zero product
+    (NEGATIVE_ZERO, ONE, 0x0000_0000, NEGATIVE_ZERO),         # -0 - (+0) = -0
+    (NEGATIVE_ZERO, ONE, NEGATIVE_ZERO, 0x0000_0000),         # -0 - (-0) = +0
+    (0x0000_0000, ONE, 0x0000_0000, 0x0000_0000),
+    (0x0000_0000, ONE, NEGATIVE_ZERO, 0x0000_0000),
+    (NEGATIVE_ZERO, ONE, 0x0000_0001, NEGATIVE_ZERO),         # subnormal word as a signed zero
+    (NEGATIVE_ZERO, ONE, 0x8000_0001, 0x0000_0000),
+    (ONE, ONE, 0xFFFF_FFFF_3F80_0000, 0x0000_0000),           # bits 63:32 are not read
+], ids=lambda word: f"{word:08x}")
+def test_fp_addend_3_subtracts_a_valid_cascade_word(a, b, cascade, expected):
+    assert fp_subtract(a, b, True, cascade) == expected
+    assert model.fma(a, b, cascade & model.MASK32 ^ 1 << 31) == expected
+
+
+def test_fp_addend_3_adds_negative_zero_for_an_invalid_word():
+    for cascade in (0, NEGATIVE_ZERO, ONE, 0x7FC0_0000):
+        assert fp_subtract(NEGATIVE_ZERO, ONE, False, cascade) == NEGATIVE_ZERO
+        assert fp_subtract(0x0000_0000, ONE, False, cascade) == 0x0000_0000
+        assert fp_subtract(0x4040_0000, ONE, False, cascade) == 0x4040_0000
+
+
+def test_fp_addend_3_against_addend_2():
+    rng = random.Random(5)
+    for _ in range(2000):
+        a, b, cascade = (random_word(rng, -40, 40) for _ in range(3))
+        plus = model.Slice().operate(model.Mode(fp=True, addend=2), a, b, 0, True, True, cascade ^ 1 << 31)[0]
+        assert fp_subtract(a, b, True, cascade) == plus, (hex(a), hex(b), hex(cascade))
+
+
+def test_integer_addend_3_adds_the_cascade_word():
+    for cascade in (0xFFFF_FFFF_8000_0000, 0x0000_0000_8000_0001, 0x8000_0000_0000_0000, 1 << 40):
+        subtract = model.Slice().operate(model.Mode(addend=3), 3, 5, 0, True, True, cascade)
+        add = model.Slice().operate(model.Mode(addend=2), 3, 5, 0, True, True, cascade)
+        assert subtract == add == ((cascade + 15) & model.MASK32, (cascade + 15) & model.MASK64)
+
+
+def test_fp_addend_3_accumulates_without_the_cascade_word():
+    slice_model = model.Slice()
+    mode = model.Mode(fp=True, accumulate=True, addend=3)
+    two = 0x4000_0000
+    assert slice_model.operate(mode, ONE, ONE, 0, True, True, 0x4040_0000)[0] == 0xC000_0000     # 1 - 3
+    slice_model.operate(mode, ONE, ONE, 0, True, True, ONE)                                  # channel 1 = 0
+    slice_model.operate(mode, ONE, ONE, 0, True, False, ONE)                                 # channel 2 = 1
+    assert slice_model.operate(mode, ONE, two, 0, False, True, 0x4040_0000)[0] == 0          # -2 + 2
+    assert slice_model.operate(mode, ONE, ONE, 0, False, True, 0x7FC0_0000)[0] == ONE        # 0 + 1
+    assert slice_model.operate(mode, ONE, ONE, 0, False, False, 0)[0] == two                 # 1 + 1
+    assert slice_model.operate(mode, ONE, ONE, 0, True, True, 0xC000_0000)[0] == 0x4040_0000  # restart: 1 + 2
+
+
 def test_fp_channels_follow_operation_count():
     slice_model = model.Slice()
     two, three = 0x4000_0000, 0x4040_0000
@@ -370,6 +442,34 @@
     assert trace[24][0][2] == 13
 
 
+def test_pass_through_word_is_not_inverted():
+    column = model.Column()
+    modes = [model.Mode(fp=True, addend=3)] * model.SLICES
+    modes[0] = model.Mode(fp=True, addend=3, pass_through=True)
+    column.modes = modes
+    stimulus = {(0, 0): model.SliceInput(True, False, ONE, ONE, 0),
+                (5, 1): model.SliceInput(True, False, ONE, 0x4000_0000, 0)}
+    word = 0x1234_5678_3F80_0000
+    trace = run_column(column, stimulus, 20, {2: (True, word)})
+    assert trace[8][0][0] == 0
+    assert trace[13][0][1] == 0x3F80_0000                     # 2 - 1 with the word as it arrived
+
+
+def test_subtract_chain_through_the_column():
+    column = model.Column()
+    column.modes = [model.Mode(fp=True, addend=3)] * model.SLICES
+    stimulus = {}
+    for index in range(model.SLICES):
+        stimulus[(chain_cycle(index // 2, index % 2), index)] = model.SliceInput(True, False, ONE, ONE, 0)
+    trace = run_column(column, stimulus, 110, {chain_cycle(0, 0) + 2: (True, 0x4180_0000)})
+
+    # results alternate between 1 - 16 and 1 - (-15)
+    for index in range(model.SLICES):
+        results, valid, _ = trace[chain_cycle(index // 2, index % 2) + model.RESULT_LATENCY]
+        assert valid[index] and results[index] == (0xC170_0000 if index % 2 == 0 else 0x4180_0000)
+    assert trace[chain_cycle(7, 1) + 9][2] == (True, 0x4180_0000)
+
+
 def test_fp_slice_adds_low_half_of_integer_cascade():
     column = model.Column()
     modes = [model.Mode(addend=2)] * model.SLICES
@@ -481,6 +581,7 @@
     registers = model.RegisterMap()
     values = {address: registers.read(address) for address in range(256)}
     assert values.pop(0) == 0x4453_0802
+    assert values.pop(1) == 1
     assert set(values.values()) == {0}
 
 
@@ -493,7 +594,8 @@
         if address not in mapped and address != 0:
             registers.write(address, 0xFFFF_FFFF)
     registers.write(0, 0)
-    assert {registers.read(address) for address in range(1, 256)} == {0}
+    assert registers.read(1) == 1
+    assert {registers.read(address) for address in range(2, 256)} == {0}
 
     registers.write(0x20, 0xFFFF_FFFF)
     registers.write(0x21, 0x0000_0015)
@@ -505,6 +607,16 @@
     assert registers.read(0) == 0x4453_0802
 
 
+def test_revision_register():
+    registers = model.RegisterMap()
+    registers.write(1, 0)
+    registers.write(1, 0xFFFF_FFFF)
+    assert registers.read(1) == model.REVISION_VALUE == 1
+    registers.main_reset()
+    registers.fabric_reset()
+    assert registers.read(1) == 1 and registers.read(0) == 0x4453_0802 and registers.read(2) == 0
+
+
 def test_feeder_start_stop_and_status():
     registers = model.RegisterMap()
     registers.write(0x14, 64 | 1 << 8 | 64 << 16)
