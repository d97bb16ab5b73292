diff -ruN a/model/ccf.py b/model/ccf.py
--- a/model/ccf.py	2026-12-25 04:10:30.136217238 +0000
+++ b/model/ccf.py	2026-12-25 04:10:30.145610979 +0000
@@ -67,6 +67,21 @@
             for t in range(BANK_TAPS)]
 
 
+def round_nearest(value):
+    """Round an exact Q.25 sum at bit 10, to nearest with ties to even, without saturation."""
+    value = np.asarray(value, dtype=np.int64)
+    floor = value >> 10
+    rest = value & 0x3FF
+    up = (rest > 512) | ((rest == 512) & ((floor & 1) == 1))
+    return floor + up
+
+
+def out_of_range(value):
+    """Tell whether the rounded sum lies outside the 16-bit range, as SATURATED counts it."""
+    rounded = round_nearest(value)
+    return (rounded < SAMPLE_MIN) | (rounded > SAMPLE_MAX)
+
+
 def round_saturate(value):
     """Round an exact Q.25 sum at bit 10, to nearest with ties to even, and saturate."""
     value = np.asarray(value, dtype=np.int64)
@@ -86,6 +101,9 @@
         self.active = 0
         self.swap_requested = False
         self.order_error = False
+        self.saturated = False
+        self.sat_chain = 0
+        self.blocks = []
         self.outputs = []
         self._lose_sync()
 
@@ -115,13 +133,22 @@
         self.swap_requested = True
 
     def clear_error(self):
+        """CLEAR_ERROR clears ORDER_ERROR, SATURATED and SAT_CHAIN."""
         self.order_error = False
+        self.saturated = False
+        self.sat_chain = 0
 
     def core_reset(self):
         """Reset the core domain alone: owed outputs are lost, the banks stay."""
         self.order_error = False
+        self.saturated = False
+        self.sat_chain = 0
         self._lose_sync()
 
+    def status_saturation(self):
+        """Return STATUS bits 11..5, SAT_CHAIN and SATURATED in place."""
+        return (self.sat_chain << 8 | 1 << 5) if self.saturated else 0
+
     # Stream side
 
     def _lose_sync(self):
@@ -129,12 +156,14 @@
         self.primed = False
         self.index = 0
         self.owed = deque()
+        self.round_saturated = [False] * CHAINS
 
     def _start_stream(self):
         self.synced = True
         self.primed = False
         self.index = 0
         self.owed = deque()
+        self.round_saturated = [False] * CHAINS
         self.history_real = np.zeros((CHAINS, BANK_TAPS - 1), dtype=np.int64)
         self.history_imag = np.zeros((CHAINS, BANK_TAPS - 1), dtype=np.int64)
         self.block_real = np.zeros((CHAINS, BANK_TAPS), dtype=np.int64)
@@ -161,8 +190,24 @@
             x_imag = line_imag[1 - k:1 - k + self.taps]
             out_real[k] = np.sum(tap_real * x_real - tap_imag * x_imag)
             out_imag[k] = np.sum(tap_real * x_imag + tap_imag * x_real)
+        if np.any(out_of_range(out_real)) or np.any(out_of_range(out_imag)):
+            self.round_saturated[chain] = True
         return pack_samples(round_saturate(out_real), round_saturate(out_imag))
 
+    def _compute_round(self):
+        """Take the blocks of a written round in the sequencer's order, chain 0 first.
+
+        The round counts as computed at its last beat. The block computes it in
+        the 585 cycles after that beat, even after an order error, so a clear
+        in that time may fall on either side of its blocks.
+        """
+        for chain in range(CHAINS):
+            self.blocks.append((chain, self.round_saturated[chain]))
+            if self.round_saturated[chain] and not self.saturated:
+                self.saturated = True
+                self.sat_chain = chain
+        self.round_saturated = [False] * CHAINS
+
     def _order_error(self):
         """Discard the beat and resynchronize.
 
@@ -203,6 +248,8 @@
 
         self.owed.append(OutputBeat(self._filter(chain, data), chain, slot_start))
         self.index += 1
+        if self.index % ROUND_BEATS == 0:
+            self._compute_round()
 
         released = []
         if len(self.owed) > LAG_BEATS:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-25 04:10:30.142038910 +0000
+++ b/tests/test_model.py	2026-12-25 04:10:30.151614933 +0000
@@ -285,3 +285,105 @@
         CcfModel(taps=9)
     with pytest.raises(ValueError):
         CcfModel().write_shadow(0, 0, [(2048, 0)])
+
+
+# Saturation status
+
+SAT_WORD = ccf.pack_word([(-2048, 0), (1, 0)])
+
+
+def saturation_model():
+    model = CcfModel()
+    for c in range(16):
+        model.write_shadow_word(c, 0, SAT_WORD)
+    model.request_swap()
+    return model
+
+
+def later_sample(a, b=0):
+    """Beat whose later sample filters to -2048 a + b in I with SAT_WORD."""
+    return ccf.pack_samples([b, a], [0, 0])
+
+
+def quiet_round(marks=None, slot=True):
+    marks = marks or {}
+    return [InputBeat(marks.get((row, chain), 0), chain, 0, slot and row == 0 and chain == 0)
+            for row in range(32) for chain in range(16)]
+
+
+def feed(model, beats):
+    for item in beats:
+        model.beat(item.data, item.chain, item.gain, item.slot_start)
+
+
+def test_out_of_range_at_the_limits():
+    assert ccf.out_of_range(32767 * 1024 + 512)
+    assert not ccf.out_of_range(32767 * 1024 + 511)
+    assert ccf.out_of_range(32768 * 1024)
+    assert not ccf.out_of_range(-32768 * 1024)
+    assert not ccf.out_of_range(-32768 * 1024 - 512)
+    assert not ccf.out_of_range(-32768 * 1024 - 1)
+    assert ccf.out_of_range(-32768 * 1024 - 513)
+    assert ccf.round_saturate(-32768 * 1024 - 513) == -32768
+
+
+@pytest.mark.parametrize("chain", range(16))
+@pytest.mark.parametrize("a", [-16384, 16385])
+def test_saturated_on_every_chain_and_sign(chain, a):
+    model = saturation_model()
+    feed(model, quiet_round({(9, chain): later_sample(a)}))
+    assert model.saturated and model.sat_chain == chain
+    assert model.status_saturation() == 0x20 | chain << 8
+
+
+def test_sum_rounding_to_the_limit_is_not_saturated():
+    model = saturation_model()
+    feed(model, quiet_round({(3, 4): later_sample(-16384, -513), (5, 6): later_sample(16384, -512)}))
+    assert not model.saturated and model.status_saturation() == 0
+    feed(model, quiet_round({(3, 4): later_sample(-16384, -512)}, slot=False))
+    assert model.saturated and model.sat_chain == 4
+
+
+def test_first_block_in_computing_order():
+    model = saturation_model()
+    feed(model, quiet_round({(2, 7): later_sample(-20000), (20, 3): later_sample(20000)}))
+    assert model.sat_chain == 3
+    feed(model, quiet_round({(0, 0): later_sample(-20000)}, slot=False))
+    assert model.sat_chain == 3
+    assert [chain for chain, saturated in model.blocks if saturated] == [3, 7, 0]
+    assert [chain for chain, _ in model.blocks] == list(range(16)) * 2
+
+
+def test_clear_and_rearm():
+    model = saturation_model()
+    feed(model, quiet_round({(1, 5): later_sample(-20000)}))
+    model.clear_error()
+    assert not model.saturated and model.sat_chain == 0
+    feed(model, quiet_round({(30, 11): later_sample(20000), (31, 12): later_sample(20000)}, slot=False))
+    assert model.saturated and model.sat_chain == 11
+
+
+def test_blocks_after_an_order_error_count_and_a_cut_round_does_not():
+    model = saturation_model()
+    feed(model, quiet_round())
+    feed(model, quiet_round({(31, 15): later_sample(26000)}, slot=False))
+    cut = quiet_round({(0, 1): later_sample(26000)}, slot=False)[:3]
+    feed(model, cut)
+    model.beat(0, 9)
+    assert model.order_error and not model.synced
+    assert model.saturated and model.sat_chain == 15
+    assert len(model.outputs) == 2 * ROUND_BEATS + 3 - LAG_BEATS
+    model.clear_error()
+    assert not model.order_error and not model.saturated
+
+    # the cut round's beats never reach the sequencer
+    feed(model, quiet_round())
+    assert not model.saturated
+
+
+def test_core_reset_clears_saturation():
+    model = saturation_model()
+    feed(model, quiet_round({(4, 2): later_sample(30000)}))
+    assert model.saturated
+    model.core_reset()
+    assert not model.saturated and model.sat_chain == 0 and model.status_saturation() == 0
