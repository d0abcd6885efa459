--- a/model/hurley_model.py
+++ b/model/hurley_model.py
@@ -359,13 +359,59 @@
     return any(sample_clipped(s) for s in samples)
 
 
+# Register map of the AHB-Lite port
+WORD_SIZE = 2
+LAST_REGISTER_OFFSET = 0x014
+TABLE_OFFSETS = ((0x400, 0x4FC), (0x800, 0x8FC))
+CLIPPED_SYMBOLS_OFFSET = 0x014
+CLIPPED_COUNT_LIMIT = 0xFFFF
+
+
+def transfer_reaches_core(offset, hsize=WORD_SIZE):
+    """True when the front end passes a transfer to the core: a 32-bit access to a register or table word.
+
+    Any other size, an unaligned offset or an unmapped one ends with ERROR at the front end.
+    """
+    if hsize != WORD_SIZE or offset % 4:
+        return False
+    return offset <= LAST_REGISTER_OFFSET or any(low <= offset <= high for low, high in TABLE_OFFSETS)
+
+
+class ClippedSymbols:
+    """CLIPPED_SYMBOLS as the register bank holds it, one step for each core_clk edge."""
+
+    def __init__(self, count=0):
+        self.count = count
+
+    def edge(self, clipped=False, write=None, hsize=WORD_SIZE):
+        """Take one edge, with the count pulse of a clipped symbol and the offset of a write taken at it.
+
+        A write to CLIPPED_SYMBOLS clears the count. It wins over a pulse at the same edge, so
+        that symbol is never counted. The count holds at 65,535.
+        """
+        if write == CLIPPED_SYMBOLS_OFFSET and transfer_reaches_core(write, hsize):
+            self.count = 0
+        elif clipped:
+            self.count = min(self.count + 1, CLIPPED_COUNT_LIMIT)
+        return self.count
+
+    def reset(self, domain):
+        """A reset of one clock domain alone. core_rst_n clears the count and fab_rst_n keeps it."""
+        if domain == "core":
+            self.count = 0
+        elif domain != "fabric":
+            raise ValueError("a reset belongs to the core or the fabric domain")
+        return self.count
+
+
 def count_clipped_symbols(beats, count=0):
     """CLIPPED_SYMBOLS after a stream of accepted (start, data) beats, starting from count.
 
     A symbol counts once, at its 34th beat, when any of its beats clipped. A start beat
     abandons an open symbol together with its clipped samples, and a beat without a start
-    while no symbol is open is dropped. The count wraps at 2^16.
+    while no symbol is open is dropped. The count holds at 65,535.
     """
+    register = ClippedSymbols(count)
     beats_in = 0
     clipped = False
     for start, data in beats:
@@ -377,11 +423,10 @@
         beats_in += 1
         clipped = clipped or beat_clipped(data)
         if beats_in == SYMBOL_SAMPLES // 4:
-            if clipped:
-                count = (count + 1) % (1 << 16)
+            register.edge(clipped=clipped)
             beats_in = 0
             clipped = False
-    return count
+    return register.count
 
 
 # Floating-point reference
--- a/model/test_hurley_model.py
+++ b/model/test_hurley_model.py
@@ -400,10 +400,94 @@
     assert model.count_clipped_symbols(stray + clipped + stray + quiet) == 1
 
 
-def test_clipped_count_wraps_at_16_bits():
+# Saturation, clear on write and resets of CLIPPED_SYMBOLS
+
+OTHER_REGISTERS = [0x000, 0x004, 0x008, 0x00C, 0x010]
+TABLE_WORDS = [0x400, 0x414, 0x4FC, 0x800, 0x814, 0x8FC]
+REFUSED_WRITES = [(0x014, 0), (0x014, 1), (0x015, 2), (0x016, 2), (0x017, 2), (0x018, 2), (0x01C, 2), (0x3FC, 2), (0x500, 2)]
+
+
+def test_clipped_count_holds_at_65535():
+    register = model.ClippedSymbols()
+    for expected in range(1, 0x10000):
+        assert register.edge(clipped=True) == expected
+    for _ in range(3):
+        assert register.edge(clipped=True) == 0xFFFF
+    assert register.edge() == 0xFFFF
+
+
+def test_clipped_stream_holds_at_65535():
     clipped = model.sample_beats([127] * model.SYMBOL_SAMPLES)
     assert model.count_clipped_symbols(clipped, count=0xFFFE) == 0xFFFF
-    assert model.count_clipped_symbols(clipped + clipped, count=0xFFFF) == 1
+    assert model.count_clipped_symbols(clipped + clipped, count=0xFFFE) == 0xFFFF
+    assert model.count_clipped_symbols(clipped, count=0xFFFF) == 0xFFFF
+
+
+@pytest.mark.parametrize("count", [0, 1, 0x1234, 0xFFFE, 0xFFFF])
+def test_write_clears_clipped_count(count):
+    register = model.ClippedSymbols(count)
+    assert register.edge(write=model.CLIPPED_SYMBOLS_OFFSET) == 0
+    assert register.edge() == 0
+
+    # Counting resumes from zero at the next pulse
+    assert register.edge(clipped=True) == 1
+
+
+@pytest.mark.parametrize("count", [0, 7, 0xFFFF])
+def test_clear_wins_over_a_pulse_at_the_same_edge(count):
+    register = model.ClippedSymbols(count)
+    assert register.edge(clipped=True, write=model.CLIPPED_SYMBOLS_OFFSET) == 0
+    assert register.edge(clipped=True) == 1
+
+
+def test_pulses_next_to_the_clear_edge():
+    register = model.ClippedSymbols(7)
+    assert register.edge(clipped=True) == 8
+    assert register.edge(write=model.CLIPPED_SYMBOLS_OFFSET) == 0
+    assert register.edge(clipped=True) == 1
+    assert register.edge(clipped=True, write=model.CLIPPED_SYMBOLS_OFFSET) == 0
+    assert register.edge() == 0
+
+
+@pytest.mark.parametrize("offset", OTHER_REGISTERS + TABLE_WORDS)
+def test_other_writes_keep_clipped_count(offset):
+    assert model.transfer_reaches_core(offset)
+    for count in (0, 9, 0xFFFF):
+        register = model.ClippedSymbols(count)
+        assert register.edge(write=offset) == count
+        assert register.edge(clipped=True, write=offset) == min(count + 1, 0xFFFF)
+
+
+@pytest.mark.parametrize("offset, hsize", REFUSED_WRITES)
+def test_refused_writes_keep_clipped_count(offset, hsize):
+    assert not model.transfer_reaches_core(offset, hsize)
+    register = model.ClippedSymbols(9)
+    assert register.edge(write=offset, hsize=hsize) == 9
+    assert register.edge(clipped=True, write=offset, hsize=hsize) == 10
+
+
+@pytest.mark.parametrize("count", [0, 9, 0xFFFF])
+def test_core_reset_clears_clipped_count(count):
+    register = model.ClippedSymbols(count)
+    assert register.reset("core") == 0
+    assert register.edge(clipped=True) == 1
+
+    # A symbol that completes after the reset counts from zero
+    clipped = model.sample_beats([-128] * model.SYMBOL_SAMPLES)
+    assert model.count_clipped_symbols(clipped, count=model.ClippedSymbols(count).reset("core")) == 1
+
+
+@pytest.mark.parametrize("count", [0, 9, 0xFFFF])
+def test_fabric_reset_keeps_clipped_count(count):
+    register = model.ClippedSymbols(count)
+    assert register.reset("fabric") == count
+    assert register.edge(clipped=True) == min(count + 1, 0xFFFF)
+    assert register.edge(write=model.CLIPPED_SYMBOLS_OFFSET) == 0
+
+
+def test_reset_needs_a_known_domain():
+    with pytest.raises(ValueError):
+        model.ClippedSymbols(3).reset("table")
 
 
 def test_case_files_mark_clipped_symbols():
