--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,6 +14,9 @@
 REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
 DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"
 
+# Bit of a symbols.hex line that marks a symbol with a clipped sample
+CLIPPED_BIT = 5
+
 
 @dataclass
 class Symbol:
@@ -23,6 +26,10 @@
     table_set: int
     sent: list = None
 
+    @property
+    def clipped(self):
+        return model.symbol_clipped(self.samples)
+
 
 @dataclass
 class Case:
@@ -100,6 +107,48 @@
     return case
 
 
+# Clipped samples of the clipping case, as (beat, lane, value) for each symbol
+# In each lane one symbol clips only at -128 there and one only at +127. Both prefix
+# beats and the last two beats clip alone, and one symbol clips in six beats, one of
+# them in all four lanes. The unclipped symbols hold values one step inside the range.
+NEAR_MISSES = [(0, 0, -127), (1, 1, 126), (2, 2, -127), (16, 3, 126), (32, 0, 126), (33, 1, -127)]
+CLIP_PATTERNS = [
+    [(0, 0, -128)],
+    [(1, 1, 127)],
+    NEAR_MISSES,
+    [(33, 2, -128)],
+    [(2, 3, 127)],
+    [(17, 0, 127)],
+    [],
+    [(24, 1, -128)],
+    [(9, 2, 127)],
+    [(30, 3, -128)],
+    [(0, 1, 127), (1, 2, -128), (6, 0, -128), (6, 1, 127), (6, 2, -128), (6, 3, 127), (19, 3, -128), (32, 0, 127), (33, 1, -128)],
+    [(b, lane, v) for b, lane, v in NEAR_MISSES if lane % 2 == 0] + [(20, 3, -127), (21, 2, 126)],
+    [(0, 3, 127)],
+    [(32, 2, 127)],
+    NEAR_MISSES[::-1],
+    [(33, 3, 127)],
+]
+
+
+def clipping_case(name, seed):
+    """Symbols of the workload's link, with samples placed at the ends of the range by pattern."""
+    channel = ssb_signal.smooth_channel()
+    mixed = ssb_signal.mixed_loading(channel)
+    count = len(CLIP_PATTERNS)
+    case = realistic_case(name, seed, [2] * count, [(0, 0)] * count, [(mixed, mixed)])
+    for symbol, pattern in zip(case.symbols, CLIP_PATTERNS):
+        samples = [max(model.CLIP_LOW + 1, min(model.CLIP_HIGH - 1, s)) for s in symbol.samples]
+        for beat, lane, value in pattern:
+            samples[4 * beat + lane] = value
+        symbol.samples = samples
+        symbol.sent = None
+        if symbol.clipped != any(model.sample_clipped(value) for _, _, value in pattern):
+            raise ValueError("a clipping pattern does not give the symbol that it stands for")
+    return case
+
+
 def build_cases():
     channel = ssb_signal.smooth_channel()
     mixed = ssb_signal.mixed_loading(channel)
@@ -128,6 +177,7 @@
 
     cases.append(random_case("random", 108, 16))
     cases.append(corners_case("corners", 109))
+    cases.append(clipping_case("clipping", 110))
     return cases
 
 
@@ -148,7 +198,8 @@
         tables += [f"{w:07x}" for w in equalizer + channel]
     for symbol in case.symbols:
         samples += [f"{start:01x}{data:08x}" for start, data in model.sample_beats(symbol.samples)]
-        symbols.append(f"{(symbol.table_set << 8) | (symbol.copy << 4) | symbol.iterations:03x}")
+        flags = (symbol.table_set << 8) | (int(symbol.clipped) << CLIPPED_BIT) | (symbol.copy << 4) | symbol.iterations
+        symbols.append(f"{flags:03x}")
         labels += [f"{beat:06x}" for beat in model.decision_beats(expected_labels(case, symbol))]
     return {
         f"{case.name}.samples.hex": "\n".join(samples) + "\n",
--- a/model/hurley_model.py
+++ b/model/hurley_model.py
@@ -336,6 +336,54 @@
     return beats
 
 
+# Clipped symbols
+
+CLIP_LOW = -128
+CLIP_HIGH = 127
+
+
+def sample_clipped(sample):
+    """True for a received sample at either end of the signed 8-bit range."""
+    return to_signed(int(sample), 8) in (CLIP_LOW, CLIP_HIGH)
+
+
+def beat_clipped(data):
+    """True when any of the four samples of a 32-bit input beat is clipped."""
+    return any(sample_clipped(data >> (8 * k)) for k in range(4))
+
+
+def symbol_clipped(samples):
+    """True when any of a symbol's 136 samples, the cyclic prefix included, is clipped."""
+    if len(samples) != SYMBOL_SAMPLES:
+        raise ValueError("a symbol has 136 samples with its prefix")
+    return any(sample_clipped(s) for s in samples)
+
+
+def count_clipped_symbols(beats, count=0):
+    """CLIPPED_SYMBOLS after a stream of accepted (start, data) beats, starting from count.
+
+    A symbol counts once, at its 34th beat, when any of its beats clipped. A start beat
+    abandons an open symbol together with its clipped samples, and a beat without a start
+    while no symbol is open is dropped. The count wraps at 2^16.
+    """
+    beats_in = 0
+    clipped = False
+    for start, data in beats:
+        if start:
+            beats_in = 0
+            clipped = False
+        elif beats_in == 0:
+            continue
+        beats_in += 1
+        clipped = clipped or beat_clipped(data)
+        if beats_in == SYMBOL_SAMPLES // 4:
+            if clipped:
+                count = (count + 1) % (1 << 16)
+            beats_in = 0
+            clipped = False
+    return count
+
+
 # Floating-point reference
 
 def as_complex(values):
--- a/model/test_hurley_model.py
+++ b/model/test_hurley_model.py
@@ -338,3 +338,110 @@
             gen_cases.expected_labels(case, symbol)
     assert model.SATURATIONS["square"] > 0
     assert model.SATURATIONS["equalizer"] > 0
+
+
+# Clipped symbols
+
+def quiet_symbol():
+    """A symbol whose samples stay one step inside the range or closer to zero."""
+    return [(-127, 126, 0, -1, 1)[n % 5] for n in range(model.SYMBOL_SAMPLES)]
+
+
+def test_quiet_symbol_reaches_both_near_misses():
+    samples = quiet_symbol()
+    assert -127 in samples and 126 in samples
+    assert not model.symbol_clipped(samples)
+    assert model.count_clipped_symbols(model.sample_beats(samples)) == 0
+
+
+def test_sample_ends_of_the_range():
+    assert model.sample_clipped(-128) and model.sample_clipped(127)
+    assert model.sample_clipped(0x80) and model.sample_clipped(0x7F)
+    for value in range(-127, 127):
+        assert not model.sample_clipped(value)
+    assert model.beat_clipped(0x0000_0080) and model.beat_clipped(0x7F00_0000)
+    assert not model.beat_clipped(0x7E81_FF00)
+
+
+@pytest.mark.parametrize("value", [-128, 127])
+@pytest.mark.parametrize("lane", range(4))
+@pytest.mark.parametrize("beat", [0, 1, 2, 17, 32, 33])
+def test_one_clipped_sample_clips_its_symbol(value, lane, beat):
+    samples = quiet_symbol()
+    samples[4 * beat + lane] = value
+    assert model.symbol_clipped(samples)
+    assert model.count_clipped_symbols(model.sample_beats(samples)) == 1
+
+
+def test_symbol_counts_once_however_many_samples_clip():
+    samples = [(-128, 127)[n % 2] for n in range(model.SYMBOL_SAMPLES)]
+    assert model.count_clipped_symbols(model.sample_beats(samples)) == 1
+    stream = model.sample_beats(samples) + model.sample_beats(quiet_symbol()) + model.sample_beats(samples)
+    assert model.count_clipped_symbols(stream) == 2
+
+
+@pytest.mark.parametrize("cut", [1, 2, 12, 33])
+def test_abandoned_symbol_is_not_counted(cut):
+    clipped = [-128] * model.SYMBOL_SAMPLES
+    quiet = quiet_symbol()
+    assert model.count_clipped_symbols(model.sample_beats(clipped)[:cut]) == 0
+
+    # The restart counts afresh from its own first beat
+    assert model.count_clipped_symbols(model.sample_beats(clipped)[:cut] + model.sample_beats(quiet)) == 0
+    assert model.count_clipped_symbols(model.sample_beats(quiet)[:cut] + model.sample_beats(clipped)) == 1
+
+
+def test_dropped_beats_are_not_counted():
+    stray = [(0, 0x7F80_7F80)] * 3
+    quiet = model.sample_beats(quiet_symbol())
+    clipped = model.sample_beats([127] * model.SYMBOL_SAMPLES)
+    assert model.count_clipped_symbols(stray) == 0
+    assert model.count_clipped_symbols(stray + quiet + stray) == 0
+    assert model.count_clipped_symbols(stray + clipped + stray + quiet) == 1
+
+
+def test_clipped_count_wraps_at_16_bits():
+    clipped = model.sample_beats([127] * model.SYMBOL_SAMPLES)
+    assert model.count_clipped_symbols(clipped, count=0xFFFE) == 0xFFFF
+    assert model.count_clipped_symbols(clipped + clipped, count=0xFFFF) == 1
+
+
+def test_case_files_mark_clipped_symbols():
+    clipped = 0
+    for case in gen_cases.build_cases():
+        lines = gen_cases.render(case)[f"{case.name}.symbols.hex"].splitlines()[1:]
+        for symbol, line in zip(case.symbols, lines):
+            flag = (int(line, 16) >> gen_cases.CLIPPED_BIT) & 1
+            assert flag == model.symbol_clipped(symbol.samples), case.name
+            clipped += flag
+    assert clipped > 0
+
+
+def test_clipping_case_covers_the_rule():
+    cases = {case.name: case for case in gen_cases.build_cases()}
+    case = cases["clipping"]
+
+    # The bench switches to it from the workload's tables without rewriting them
+    assert case.tables == cases["workload"].tables
+    assert all(symbol.iterations == 2 and symbol.copy == 0 for symbol in case.symbols)
+    assert case.symbols[0].clipped and case.symbols[-1].clipped
+
+    places = []
+    for symbol in case.symbols:
+        places.append({(n // 4, n % 4, s) for n, s in enumerate(symbol.samples) if model.sample_clipped(s)})
+    alone = {next(iter(p)) for p in places if len(p) == 1}
+
+    # Each end of the range alone in each lane, and alone in each prefix beat and the last beat
+    assert {(lane, value) for _, lane, value in alone} == {(lane, value) for lane in range(4) for value in (-128, 127)}
+    assert {0, 1, 33} <= {beat for beat, _, _ in alone}
+
+    # Several clipped beats in one symbol, one of them in all four lanes
+    several = max(places, key=len)
+    assert len({beat for beat, _, _ in several}) >= 3
+    assert any(len({lane for b, lane, _ in several if b == beat}) == 4 for beat, _, _ in several)
+
+    # Unclipped symbols, with values one step inside the range in every lane
+    quiet = [symbol.samples for symbol, p in zip(case.symbols, places) if not p]
+    assert len(quiet) >= 3
+    near = {(n % 4, s) for samples in quiet for n, s in enumerate(samples) if s in (-127, 126)}
+    assert near == {(lane, value) for lane in range(4) for value in (-127, 126)}
