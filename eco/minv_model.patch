--- a/model/minv_model.py
+++ b/model/minv_model.py
@@ -275,12 +275,13 @@
     output_exponent, mantissas = state.renormalize(packer_name, results, OUTPUT_BITS)
     output_exponent += state.input_shift
     state.check_exponent("Eo", output_exponent)
-    singular = bool(state.store["pzero"])
+    # a tone whose biased exponent leaves eight bits is written as singular rather than clamped
+    singular = bool(state.store["pzero"]) or not fits(output_exponent + bias, 8)
     if singular:
         mantissas = [0] * 16
         exponent_field = 0
     else:
-        exponent_field = saturate(output_exponent + bias, 8)
+        exponent_field = output_exponent + bias
     assert set(state.store) == set(VALUES) | set(EXPONENTS), set(VALUES) ^ set(state.store)
 
     trace = {
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@
 
 import make_vectors
 import minv_model
-from minv_model import SEED, bit_length, round_even, tone
+from minv_model import SEED, bit_length, fits, round_even, tone
 
 OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
 CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -112,9 +112,30 @@
     assert result["words"][0] & 0x7fff == 0x4000
 
 
-def test_exponent_field_saturates():
-    assert tone(diagonal(1, 1, 1, 1), bias=127)["exponent"] == 127
-    assert tone(diagonal(-32768, -32768, -32768, -32768), bias=-128)["exponent"] == -128
+@pytest.mark.parametrize("values, eo", [
+    (diagonal(1, 1, 1, 1), 1),
+    (diagonal(3, 5, 7, 11), 0),
+    (diagonal(-32768, -32768, -32768, -32768), -14),
+])
+def test_exponent_range(values, eo):
+    assert tone(values)["eo"] == eo
+    for bias in (127 - eo, -128 - eo):
+        if fits(bias, 8):
+            result = tone(values, bias=bias)
+            assert (result["exponent"], result["singular"]) == (eo + bias, False)
+            assert result["mantissas"] == tone(values)["mantissas"]
+    for bias in (128 - eo, -129 - eo):
+        if fits(bias, 8):
+            result = tone(values, bias=bias)
+            assert (result["exponent"], result["singular"], result["mantissas"]) == (0, True, [0] * 16)
+            assert result["words"] == (0, 1 << 120)
+            assert result["trace"]["store"]["pzero"] == 0
+
+
+@pytest.mark.parametrize("bias", [127, -128])
+def test_singular_at_extreme_bias(bias):
+    result = tone([0] * 16, bias=bias)
+    assert (result["exponent"], result["singular"], result["words"]) == (0, True, (0, 1 << 120))
 
 
 def test_negative_determinant():
@@ -232,7 +253,8 @@
         values, mantissas, output_exponent, zero, singular = decode(line)
         result = tone(values)
         assert zero == 0
-        assert singular == result["singular"]
+        # bit 0 is the zero product, which the bench combines with its own bias
+        assert singular == result["singular"] == result["trace"]["store"]["pzero"]
         if singular:
             assert (mantissas, output_exponent) == ([0] * 16, 0)
         else:
