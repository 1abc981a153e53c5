--- a/model/soria.py
+++ b/model/soria.py
@@ -31,6 +31,10 @@
     return quotient
 
 
+def saturates(value, bits=32):
+    return sat(value, bits) != value
+
+
 def half_up_shift(value, shift):
     if shift == 0:
         return value
@@ -139,11 +143,12 @@
     return table
 
 
-def transform(re, im, twiddles):
+def transform_with_clip(re, im, twiddles):
     re = list(re)
     im = list(im)
     cosines = [signed(word, 16) for word in twiddles]
     sines = [signed(word >> 16, 16) for word in twiddles]
+    clip = False
 
     span = PAIRS
     while span:
@@ -175,9 +180,18 @@
                         w_re, w_im = -sines[e - 256], -cosines[e - 256]
                     out_re = rhe_shift(d_re * w_re - d_im * w_im, 16)
                     out_im = rhe_shift(d_re * w_im + d_im * w_re, 16)
+
+                # Count a rounded lower output outside 32 bits
+                # A difference of 2^32 - 1 halves to 2^31 - 1/2, which rounds to even at 2^31 and so counts.
+                clip = clip or saturates(out_re) or saturates(out_im)
                 re[lower] = sat(out_re, 32)
                 im[lower] = sat(out_im, 32)
         span //= 2
+    return re, im, clip
+
+
+def transform(re, im, twiddles):
+    re, im, _ = transform_with_clip(re, im, twiddles)
     return re, im
 
 
@@ -187,8 +201,9 @@
     return bin_index & 0x3FF, (gain_im & 0xFFFF) << 16 | (gain_re & 0xFFFF)
 
 
-def tone_beats(re, im, tone_table, tones, record_number):
+def tone_beats_with_clip(re, im, tone_table, tones, record_number):
     beats = []
+    clip = False
     for tone in range(tones):
         low, high = tone_table[tone]
         k = low & 0x3FF
@@ -210,8 +225,13 @@
         # Subtract the gain product
         product_re = half_up_shift(gain_re * ref_re - gain_im * ref_im, 14)
         product_im = half_up_shift(gain_re * ref_im + gain_im * ref_re, 14)
-        error_re = sat(test_re - product_re, 32)
-        error_im = sat(test_im - product_im, 32)
+        difference_re = test_re - product_re
+        difference_im = test_im - product_im
+        error_re = sat(difference_re, 32)
+        error_im = sat(difference_im, 32)
+
+        # Count a residual part that the saturation changes
+        clip = clip or saturates(difference_re) or saturates(difference_im)
 
         header = (record_number & MASK32) << 32 | k << 8 | tone
         beats += [
@@ -220,6 +240,11 @@
             pair_word(test_re, test_im),
             pair_word(error_re, error_im),
         ]
+    return beats, clip
+
+
+def tone_beats(re, im, tone_table, tones, record_number):
+    beats, _ = tone_beats_with_clip(re, im, tone_table, tones, record_number)
     return beats
 
 
@@ -228,9 +253,10 @@
 def process(ref_sums, test_sums, lag_start, shift, corr_in, twiddles, tone_table, tones,
             record_number, lags=LAGS):
     corr = correlate(ref_sums, test_sums, lag_start, shift, corr_in, lags)
-    re, im = transform(ref_sums, test_sums, twiddles)
-    beats = tone_beats(re, im, tone_table, tones, record_number)
-    return {"corr": corr, "re": re, "im": im, "beats": beats}
+    re, im, transform_clip = transform_with_clip(ref_sums, test_sums, twiddles)
+    beats, tone_clip = tone_beats_with_clip(re, im, tone_table, tones, record_number)
+    return {"corr": corr, "re": re, "im": im, "beats": beats, "transform_clip": transform_clip,
+            "tone_clip": tone_clip, "clip": transform_clip or tone_clip}
 
 
 # Record sequence
--- a/model/test_soria.py
+++ b/model/test_soria.py
@@ -10,7 +10,8 @@
 from model.soria import (
     LAGS, Aligner, average, bit_reverse, correlate, correlation_start, data_window_address,
     data_window_words, half_up_shift, memory_words, pack_word, process, records, rhe_shift,
-    sat, tone_beats, tone_entry, transform, twiddle_table, unpack_word,
+    sat, saturates, tone_beats, tone_beats_with_clip, tone_entry, transform, transform_with_clip,
+    twiddle_table, unpack_word,
 )
 
 MAX32 = 2**31 - 1
@@ -317,6 +318,179 @@
     assert result["corr"] == [sat(reference >> 8, 8) * sat(test >> 8, 8) * 1024] * LAGS
 
 
+# Saturation status
+
+def one_butterfly(index, a, b):
+    """Zero sums but for the first-stage butterfly of x[index] and x[index + 512]."""
+    re = [0] * 1024
+    im = [0] * 1024
+    re[index], im[index] = a
+    re[index + 512], im[index + 512] = b
+    return re, im
+
+
+def bin_zero(value_re, value_im):
+    """A spectrum that holds X[0] alone."""
+    re = [0] * 1024
+    im = [0] * 1024
+    re[0], im[0] = value_re, value_im
+    return re, im
+
+
+def test_saturates():
+    assert saturates(MAX32 + 1) and saturates(MIN32 - 1)
+    assert not saturates(MAX32) and not saturates(MIN32) and not saturates(0)
+    assert saturates(128, 8) and not saturates(-128, 8)
+
+
+@pytest.mark.parametrize("a, b, clip", [
+    ((MAX32, MAX32), (MIN32, MIN32), True),
+    ((MAX32, MIN32), (MIN32, MAX32), True),
+    ((2**30, 2**30), (-2**30, -2**30), False),
+    ((MAX32, 0), (MIN32, 0), False),
+])
+def test_clip_general_twiddle(a, b, clip):
+    # W^128 turns a difference of (1 + j)(2^32 - 1) into sqrt(2)(2^32 - 1) in the real part,
+    # and one of (1 - j)(2^32 - 1) into the same magnitude, negative, in the imaginary part
+    re, im = one_butterfly(128, a, b)
+    out_re, out_im, flagged = transform_with_clip(re, im, twiddle_table())
+    assert flagged == clip
+    assert (out_re, out_im) == transform(re, im, twiddle_table())
+
+
+@pytest.mark.parametrize("a, b, clip", [
+    ((MAX32, 0), (MIN32, 0), True),
+    ((0, MAX32), (0, MIN32), True),
+    ((MAX32, 0), (MIN32 + 1, 0), False),
+    ((0, MAX32), (0, MIN32 + 1), False),
+    ((MIN32, MIN32), (MAX32, MAX32), False),
+])
+def test_clip_unity_twiddle(a, b, clip):
+    # d = 2^32 - 1 rounds to even at 2^31, d = 2^32 - 2 gives 2^31 - 1 exactly, and
+    # d = 1 - 2^32 rounds to -2^31, which is in range
+    re, im = one_butterfly(0, a, b)
+    assert transform_with_clip(re, im, twiddle_table())[2] == clip
+
+
+@pytest.mark.parametrize("a, b, clip", [
+    ((MIN32, 0), (MAX32, 0), True),
+    ((0, MAX32), (0, MIN32), True),
+    ((MIN32 + 1, 0), (MAX32, 0), False),
+    ((MAX32, 0), (MIN32, 0), False),
+    ((0, MIN32), (0, MAX32), False),
+])
+def test_clip_minus_j_twiddle(a, b, clip):
+    # W^256 gives real rhe(d_im / 2) and imaginary rhe(-d_re / 2)
+    re, im = one_butterfly(256, a, b)
+    assert transform_with_clip(re, im, twiddle_table())[2] == clip
+
+
+@pytest.mark.parametrize("value", [MAX32, MIN32])
+def test_clip_ignores_full_scale_upper_outputs(value):
+    # Every upper output is the full-scale value itself, and every difference is zero
+    out_re, out_im, clip = transform_with_clip([value] * 1024, [value] * 1024, twiddle_table())
+    assert not clip
+    assert (out_re[0], out_im[0]) == (value, value)
+
+
+def test_clip_in_a_later_stage():
+    # Stage 1 only halves equal pairs, and stage 2 meets 2^31 - 1 against -2^31 at W^0
+    re = [0] * 1024
+    im = [0] * 1024
+    re[0] = re[512] = MAX32
+    re[256] = re[768] = MIN32
+    assert transform_with_clip(re, im, twiddle_table())[2]
+    re[256] = re[768] = MIN32 + 1
+    assert not transform_with_clip(re, im, twiddle_table())[2]
+
+
+def test_clip_matches_an_unsaturated_transform(monkeypatch):
+    rng = np.random.default_rng(11)
+    cases = []
+    for amplitude in (2**29, 2**31):
+        for _ in range(3):
+            re = [int(v) for v in rng.integers(-amplitude, amplitude, 1024)]
+            im = [int(v) for v in rng.integers(-amplitude, amplitude, 1024)]
+            cases.append((re, im, transform_with_clip(re, im, twiddle_table())))
+
+    # Widen the 32-bit saturation and check that the flag says whether that changes anything
+    narrow = soria.sat
+    monkeypatch.setattr(soria, "sat", lambda value, bits: value if bits == 32 else narrow(value, bits))
+    flags = []
+    for re, im, (out_re, out_im, clip) in cases:
+        wide = soria.transform(re, im, twiddle_table())
+        assert clip == (wide != (out_re, out_im))
+        flags.append(clip)
+    assert flags[:3] == [False] * 3 and True in flags[3:]
+
+
+@pytest.mark.parametrize("value_re, value_im, gain, clip, error", [
+    (-2**30, 2**30 - 1, (0x4000, 0), False, (MAX32, 0)),
+    (-2**30, 2**30, (0x4000, 0), True, (MAX32, 0)),
+    (2**30, -2**30, (0x4000, 0), False, (MIN32, 0)),
+    (2**30, -2**30 - 1, (0x4000, 0), True, (MIN32, 0)),
+    (-2**30, 2**30, (0, -0x8000), False, (2**30, MIN32)),
+    (-2**30 - 1, 2**30, (0, -0x8000), True, (2**30, MIN32)),
+    (MIN32, MAX32, (0x7FFF, 0x7FFF), True, (MAX32, MAX32)),
+])
+def test_clip_residual_parts(value_re, value_im, gain, clip, error):
+    re, im = bin_zero(value_re, value_im)
+    table = [tone_entry(0, *gain)]
+    beats, flagged = tone_beats_with_clip(re, im, table, 1, 0)
+    assert flagged == clip
+    assert lanes(beats[3]) == error
+    assert beats == tone_beats(re, im, table, 1, 0)
+
+
+def test_clip_counts_tones_read_out():
+    re, im = bin_zero(-2**30, 2**30)
+    table = [tone_entry(0, 0, 0), tone_entry(0, 0x4000, 0), tone_entry(0, 0, 0)]
+    assert [tone_beats_with_clip(re, im, table, tones, 0)[1] for tones in (1, 2, 3)] == [False, True, True]
+
+
+def test_clip_ignores_bin_separation():
+    # X[1] at location 512 and X[1023] at location 1023 saturate R_im and T_im
+    re = [0] * 1024
+    im = [0] * 1024
+    re[512], im[512] = MIN32, MAX32
+    re[1023], im[1023] = MAX32, MIN32
+    beats, clip = tone_beats_with_clip(re, im, [tone_entry(1, 0, 0)], 1, 0)
+    assert lanes(beats[1]) == (0, MAX32)
+    assert lanes(beats[2]) == (0, MAX32)
+    assert lanes(beats[3]) == (0, MAX32)
+    assert not clip
+
+
+@pytest.mark.parametrize("reference, test", [(-32768, 32767), (32767, -32768)])
+def test_process_reports_clip(reference, test):
+    ref_sums = [reference * 65536] * 1024
+    test_sums = [test * 65536] * 1024
+    result = process(ref_sums, test_sums, 0, 24, [0] * LAGS, twiddle_table(), unity_tone_table([0]), 1, 7)
+    assert (result["transform_clip"], result["tone_clip"], result["clip"]) == (False, True, True)
+
+    # Zero gain sends T as the residual, which fits
+    table = [tone_entry(0, 0, 0)] + [(0, 0)] * 255
+    result = process(ref_sums, test_sums, 0, 24, [0] * LAGS, twiddle_table(), table, 1, 7)
+    assert not result["clip"]
+
+    re, im = one_butterfly(128, (MAX32, MAX32), (MIN32, MIN32))
+    result = process(re, im, 0, 0, [0] * LAGS, twiddle_table(), unity_tone_table([0]), 1, 7)
+    assert (result["transform_clip"], result["clip"]) == (True, True)
+
+
+def test_transform_saturation_is_reported():
+    re = [0] * 1024
+    im = [0] * 1024
+    re[128] = im[128] = MAX32
+    re[640] = im[640] = MIN32
+    assert transform_with_clip(re, im, twiddle_table())[2]
+
+    rng = np.random.default_rng(13)
+    re = [int(v) for v in rng.integers(-2**29, 2**29, 1024)]
+    im = [int(v) for v in rng.integers(-2**29, 2**29, 1024)]
+    assert not transform_with_clip(re, im, twiddle_table())[2]
+
+
 # Record sequence and layout
 
 def test_records_split_valid_words():
