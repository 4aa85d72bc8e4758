diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -15,7 +15,8 @@
 
     python3 -m pytest -v model/tests
 
-The whole suite takes about two seconds. To print a few vectors for the
+The whole suite takes about six seconds, most of it in the test that runs
+the saturation count up to its limit. To print a few vectors for the
 record, run the package from ``model/``::
 
     cd model && python3 -m ilvaite_hrc_model --taps 2 --samples 12
@@ -28,7 +29,7 @@
 ==================  ============================================================
 ``fixedpoint``      rounding to 10 bits, saturation to 511, 12 and 24 bits
 ``samplepath``      quarter-wave table, NCO phase, rotation, the three FIRs,
-                    residue, output and ``dac_valid``
+                    residue, output, ``dac_valid`` and the clamp flag
 ``refline``         reference word, bank, word and half of each sample
 ``aligner``         origin setting, prediction, tracking and pairing
 ``lms``             error, update terms, update table and zero mark
@@ -38,6 +39,26 @@
                     together
 ==================  ============================================================
 
+.. CLIPS, release 1.1 ECO
+
+Saturation count
+----------------
+
+Release 1.1 adds the ``CLIPS`` register. The model keeps its count in
+``Core.clips`` and counts every output of ``Core.sample()`` whose ``dac_valid``
+is high and whose I or Q value was clamped, which ``Step.clipped`` flags. A
+sample with correction disabled is never clamped. The count stops at 65,535.
+``Core.core_reset()`` clears it and ``Core.cfg_reset()`` keeps it.
+
+``Core.read_clips()`` returns the count and clears it, and
+``Core.write_clips()`` changes nothing. The read acts between two calls of
+``Core.sample()``, so the sample of the next call is the one that the DAC
+interface takes at the take edge, and it is the first of the next count.
+
+The model has no register map, so it has no release option either. The
+``SLVERR`` that release 1.0 gives at 0x040 must be checked in the RTL
+testbench.
+
 Using it against the RTL
 ------------------------
 
@@ -53,4 +74,13 @@
 * the cycle at which a word leaves the FIFO is known only to within one core
   cycle, so the sample index ``W`` of a word is an input of ``Core.word()``,
 * save and restore take no time in the model, so it never sees a word that
-  arrives while the tap store is busy.
+  arrives while the tap store is busy,
+* a ``CLIPS`` read must be placed just before the call for the sample that the
+  DAC interface takes at the take edge, which is the seventh ``clk_core``
+  edge after the read address handshake when the register file is idle,
+* whether the first 16 outputs after ``CORR_EN`` rises are counted is
+  unspecified, so you must not compare a ``CLIPS`` read whose count includes
+  them,
+* a ``CLIPS`` read that a configuration reset cuts off after its take edge
+  loses its count in the hardware, which the model cannot show because its
+  read takes no time.
diff -ruN a/model/ilvaite_hrc_model/core.py b/model/ilvaite_hrc_model/core.py
--- a/model/ilvaite_hrc_model/core.py
+++ b/model/ilvaite_hrc_model/core.py
@@ -7,6 +7,9 @@
 from .samplepath import SamplePath
 from .tapstore import TapStore
 
+# CLIPS, release 1.1 ECO
+CLIPS_LIMIT = 0xFFFF
+
 
 class Core:
     """The core domain with its register values, one call per sample or word.
@@ -28,7 +31,8 @@
         """Return the configuration registers to their defaults.
 
         BAND is core-domain state and keeps its value, so the live taps still
-        belong to the set that it names.
+        belong to the set that it names. The CLIPS count of release 1.1 is
+        core-domain state too and is kept.
         """
         self.corr_en = 0
         self.adapt_en = 0
@@ -50,6 +54,9 @@
         self.restore_index = None
         self.obs_words = 0
 
+        # CLIPS, release 1.1 ECO
+        self.clips = 0
+
     def obs_reset(self):
         self.aligner.clear()
 
@@ -94,12 +101,32 @@
     def read_stored(self, w):
         return self.store.read_stored(self.store_set, w)
 
+    # CLIPS, release 1.1 ECO
+    def read_clips(self):
+        """Return the saturation count and clear it.
+
+        The read acts between two calls of sample(). The sample of the next
+        call is the one that the DAC interface takes at the take edge, so it
+        is the first of the next count.
+        """
+        count = self.clips
+        self.clips = 0
+        return count
+
+    # CLIPS, release 1.1 ECO
+    def write_clips(self, value):
+        """Ignore a write of the read-only CLIPS register."""
+
     # sample and word
     def sample(self, tx_valid, tx_i, tx_q):
         step = self.path.step(tx_valid, tx_i, tx_q, self.accumulators, self.nco3_word, self.nco5_word, self.corr_en)
         if self.adapt_en:
             self.line.write(step.index, step.reference)
             self.written += 1
+
+        # count a saturated valid output, CLIPS release 1.1 ECO
+        if step.dac_valid and step.clipped:
+            self.clips = min(self.clips + 1, CLIPS_LIMIT)
         return step
 
     def word(self, count, frame, obs_i, obs_q, index=None):
diff -ruN a/model/ilvaite_hrc_model/samplepath.py b/model/ilvaite_hrc_model/samplepath.py
--- a/model/ilvaite_hrc_model/samplepath.py
+++ b/model/ilvaite_hrc_model/samplepath.py
@@ -92,6 +92,8 @@
     dac_q: int
     reference: int
     residue: tuple
+    # CLIPS, release 1.1 ECO
+    clipped: int = 0
 
 
 class SamplePath:
@@ -133,8 +135,13 @@
         r12 = (residue(total_i), residue(total_q))
 
         # subtract when correction is on
+        clipped = 0
         if corr_en:
-            dac = (clamp12(x12[0] - r12[0]), clamp12(x12[1] - r12[1]))
+            wide = (x12[0] - r12[0], x12[1] - r12[1])
+            dac = (clamp12(wide[0]), clamp12(wide[1]))
+
+            # flag a clamp on I or Q, CLIPS release 1.1 ECO
+            clipped = int(dac != wide)
         else:
             dac = x12
-        return Step(n, int(bool(tx_valid)), dac[0], dac[1], reference_word(tx_valid, x12, x10, basis), r12)
+        return Step(n, int(bool(tx_valid)), dac[0], dac[1], reference_word(tx_valid, x12, x10, basis), r12, clipped)
diff -ruN a/model/tests/test_clips.py b/model/tests/test_clips.py
--- a/model/tests/test_clips.py
+++ b/model/tests/test_clips.py
@@ -0,0 +1,169 @@
+# Saturation count tests, CLIPS release 1.1 ECO
+
+import random
+
+import pytest
+
+from ilvaite_hrc_model import Core, clamp12
+from ilvaite_hrc_model.core import CLIPS_LIMIT
+from ilvaite_hrc_model.samplepath import component_index
+
+TAPS = 3
+LOUD = -512 << 14
+
+
+def clipping_core(history=False):
+    """Return a core with correction on whose residue is -x10 of the current sample.
+
+    The output is then x12 + x10, which clamps at full scale. With history set,
+    six more taps of -512 bring the residue of the two previous samples in at
+    about three times their x10, enough to clamp an invalid sample whose own
+    input is zero.
+    """
+    core = Core(TAPS)
+    core.write_ctrl(1)
+    core.accumulators[component_index(0, 1, 0, 0, TAPS)] = LOUD
+    if history:
+        for t in (1, 2):
+            core.accumulators[component_index(0, 1, t, 0, TAPS)] = LOUD
+            core.accumulators[component_index(1, 0, t, 0, TAPS)] = LOUD
+            core.accumulators[component_index(2, 0, t, 0, TAPS)] = LOUD
+    return core
+
+
+def test_i_only_q_only_and_both_count_once():
+    core = clipping_core()
+    for tx_i, tx_q, dac in [(2047, 0, (2047, 0)), (0, -2048, (0, -2048)), (2047, -2048, (2047, -2048))]:
+        step = core.sample(1, tx_i, tx_q)
+        print(f"input ({tx_i}, {tx_q}) gives {(step.dac_i, step.dac_q)}, residue {step.residue}")
+        assert (step.dac_i, step.dac_q) == dac
+        assert step.clipped == 1
+    assert core.read_clips() == 3
+
+
+def test_unclamped_outputs_not_counted():
+    core = clipping_core()
+
+    # stay just inside the clamp, 1636 + 409 = 2045
+    for tx_i, tx_q in [(1636, 0), (0, -1636), (1000, 1000), (0, 0)]:
+        step = core.sample(1, tx_i, tx_q)
+        assert step.clipped == 0
+    assert core.read_clips() == 0
+
+
+def test_invalid_sample_not_counted():
+    core = clipping_core(history=True)
+    core.sample(1, 2047, 2047)
+    core.sample(1, 2047, 2047)
+    core.read_clips()
+
+    # the invalid sample clamps on the residue of the two before it
+    step = core.sample(0, 2047, 2047)
+    print(f"invalid sample: residue {step.residue}, dac ({step.dac_i}, {step.dac_q})")
+    assert step.dac_valid == 0
+    assert step.clipped == 1
+    assert core.read_clips() == 0
+
+
+def test_correction_off_not_counted():
+    core = clipping_core(history=True)
+    core.write_ctrl(0)
+    for tx_i, tx_q in [(2047, 2047), (-2048, -2048), (2047, -2048)] * 4:
+        step = core.sample(1, tx_i, tx_q)
+        assert (step.dac_i, step.dac_q) == (tx_i, tx_q)
+    assert core.read_clips() == 0
+
+    # the same inputs with correction on do clamp
+    core.write_ctrl(1)
+    core.sample(1, 2047, 2047)
+    assert core.read_clips() == 1
+
+
+def test_read_clears():
+    core = clipping_core()
+    for _ in range(5):
+        core.sample(1, 2047, 0)
+    assert core.read_clips() == 5
+    assert core.read_clips() == 0
+
+    core.sample(1, -2048, 0)
+    core.sample(1, 100, 0)
+    assert core.read_clips() == 1
+
+
+def test_take_edge_sample_starts_next_count():
+    core = clipping_core()
+    core.sample(1, 2047, 0)
+    core.sample(1, 2047, 0)
+    assert core.read_clips() == 2
+
+    # the next call is the sample taken at the take edge
+    core.sample(1, 2047, 0)
+    assert core.clips == 1
+    assert core.read_clips() == 1
+
+    # an unsaturated sample at the take edge leaves the new count at 0
+    core.sample(1, 0, 0)
+    assert core.clips == 0
+
+
+def test_count_matches_residue():
+    rng = random.Random(7)
+    core = clipping_core(history=True)
+    expected = 0
+    reads = []
+    for n in range(3000):
+        tx_valid = rng.random() < 0.8
+        step = core.sample(tx_valid, rng.randint(-2048, 2047), rng.randint(-2048, 2047))
+
+        # recompute the clamp from the residue
+        x12 = (step.reference & 0xFFF, step.reference >> 12 & 0xFFF)
+        x12 = tuple(v - 4096 if v >= 2048 else v for v in x12)
+        wide = (x12[0] - step.residue[0], x12[1] - step.residue[1])
+        if tx_valid and (clamp12(wide[0]), clamp12(wide[1])) != wide:
+            expected += 1
+        if n % 500 == 499:
+            reads.append(core.read_clips())
+            assert reads[-1] == expected
+            expected = 0
+    print("counts per read of 500 samples:", reads)
+    assert sum(reads) > 0
+
+
+def test_count_stops_at_limit():
+    core = clipping_core()
+    for n in range(CLIPS_LIMIT + 5):
+        core.sample(1, 2047, 0)
+        if n % 20000 == 19999:
+            print(f"{n + 1} saturated samples, count {core.clips}")
+    assert core.clips == CLIPS_LIMIT
+    assert core.read_clips() == CLIPS_LIMIT
+
+    core.sample(1, 2047, 0)
+    assert core.read_clips() == 1
+
+
+def test_core_reset_clears_cfg_reset_keeps():
+    core = clipping_core()
+    for _ in range(4):
+        core.sample(1, 2047, 0)
+
+    # a configuration reset turns correction off but keeps the count
+    core.cfg_reset()
+    assert core.corr_en == 0
+    core.sample(1, 2047, 0)
+    assert core.clips == 4
+
+    core.write_ctrl(1)
+    core.sample(1, 2047, 0)
+    core.core_reset()
+    assert core.read_clips() == 0
+
+
+@pytest.mark.parametrize("value", [0, 1, 0x1234, 0xFFFFFFFF])
+def test_write_ignored(value):
+    core = clipping_core()
+    for _ in range(3):
+        core.sample(1, 2047, 0)
+    core.write_clips(value)
+    assert core.read_clips() == 3
