diff --git a/model/block.py b/model/block.py
index 2a622e5..931b24c 100644
--- a/model/block.py
+++ b/model/block.py
@@ -86,9 +86,14 @@ class Block:
             return self.filter.read(address - FILTER_BASE)
         raise ValueError("address %02X is not modelled for reads" % address)
 
-    def run(self, ka_samples, x_samples):
-        ka_samples = lane_capture([pin_halves(sample) for sample in ka_samples])
-        x_samples = lane_capture([pin_halves(sample) for sample in x_samples])
+    def run(self, ka_lane, x_lane):
+        """Records of both channels from the words that cross each lane's pins after the core reset."""
+        ka_words = lane_capture([pin_halves(word) for word in ka_lane])
+        x_words = lane_capture([pin_halves(word) for word in x_lane])
+        ka_samples = self.ka.form(ka_words)
+        x_samples = self.x.form(x_words)
+        self.ka.lead_words = len(ka_words) - len(ka_samples)
+        self.x.lead_words = len(x_words) - len(x_samples)
 
         # the Ka loop takes the aid of the filter, which takes the residuals of the Ka channel, so the run is
         # repeated with the aid timeline of the previous run until the timeline no longer changes
@@ -130,7 +135,8 @@ class Block:
 
     @staticmethod
     def dump_time(channel, index):
-        return CYCLES_PER_SAMPLE * ((index + 1) * channel.integration_length() - 1) + DUMP_DELAY
+        """Core cycle of a dump, counted from the first word read, one word per lane cycle."""
+        return CYCLES_PER_SAMPLE * (channel.lead_words + (index + 1) * channel.integration_length() - 1) + DUMP_DELAY
 
     def run_filter(self, ka_count, x_count):
         """Replay the filter updates on the Ka dumps at nominal clock rates."""
@@ -138,7 +144,7 @@ class Block:
             raise TimingError("the filter schedule is modelled with the X channel idle")
         dumps = self.ka.dumps
         dump_times = [self.dump_time(self.ka, index) for index in range(len(dumps))]
-        break_time = CYCLES_PER_SAMPLE * (ka_count - 1) + STARVED_CYCLES
+        break_time = CYCLES_PER_SAMPLE * (self.ka.lead_words + ka_count - 1) + STARVED_CYCLES
 
         def require_margin(a, b, what):
             if abs(a - b) < MARGIN:
diff --git a/model/cases.py b/model/cases.py
index fbaf65c..c377826 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -15,9 +15,21 @@ SAMPLE_RATE = 60_000_000
 INTERMEDIATE = 15_000_000
 
 
-def synthesize(tone, count):
-    """The lane stream of a tone, led by the samples that the lane drops while it leaves reset."""
-    return [0] * ch.LANE_START_SAMPLES + synthesize_tone(tone, count)
+# rising half of the first word and falling half of the last in a falling-start format, which belong to no sample
+FILLER_HALF = 0x2A
+
+
+def synthesize(tone, count, falling_start=False, upper_second=False):
+    """The lane words of a tone, led by the words that the lane drops while it leaves reset."""
+    samples = synthesize_tone(tone, count)
+    words = ch.lane_words(samples, falling_start, upper_second, FILLER_HALF)
+    if ch.form_samples(words, falling_start, upper_second) != samples:
+        raise RuntimeError("the lane words of the format do not form the tone's samples")
+    return [0] * ch.LANE_START_SAMPLES + words
+
+
+def format_bits(falling_start, upper_second):
+    return (ch.FALLING_START if falling_start else 0) | (ch.UPPER_SECOND if upper_second else 0)
 
 
 def frequency_word(hertz):
@@ -360,11 +372,65 @@ def model_filter(range_correlators):
     return case
 
 
+def format_case(name, formats, seeds, range_correlators):
+    """Range acquisition on both channels, each taking its lane in one of the formats of release 1.2."""
+    case = Case(name)
+    ka_integration = 256
+    ka_dumps = lock_dump(4, range_correlators) + 4
+    ka_tone = Tone(frequency=frequency_word(INTERMEDIATE + 52_300), phase=0.07, amplitude=1050.0, modulation=0.9,
+                   chip_rate=chip_word("0.4993"), code_start=611_902 + 1_117 * seeds[0], noise=270, seed=seeds[0])
+    x_integration = 320
+    x_dumps = lock_dump(6, range_correlators) + 3
+    x_tone = Tone(frequency=frequency_word(INTERMEDIATE - 23_800), phase=-0.05, amplitude=950.0, modulation=0.8,
+                  chip_rate=chip_word("0.4989"), code_start=48_215 + 2_311 * seeds[1], noise=260, seed=seeds[1])
+
+    case.write_channel(KA_BASE, [
+        (ch.CARRIER_BASE, ka_tone.frequency),
+        (ch.INTEGRATION, ka_integration),
+        (ch.CARRIER_THRESHOLD, 100 * ka_integration),
+        (ch.CHIP_RATE, ka_tone.chip_rate),
+        (ch.RANGE_INTERVAL, 3),
+        (ch.RANGE_THRESHOLD, 9_000),
+    ])
+    case.write_channel(X_BASE, [
+        (ch.CARRIER_BASE, x_tone.frequency),
+        (ch.INTEGRATION, x_integration),
+        (ch.CARRIER_THRESHOLD, 100 * x_integration),
+        (ch.CHIP_RATE, x_tone.chip_rate),
+        (ch.RANGE_INTERVAL, 5),
+        (ch.RANGE_THRESHOLD, 9_000),
+    ])
+    case.write_channel(KA_BASE, [(ch.CONTROL, ch.ENABLE | format_bits(*formats[0]))])
+    case.write_channel(X_BASE, [(ch.CONTROL, ch.ENABLE | format_bits(*formats[1]))])
+
+    case.ka_samples = synthesize(ka_tone, ka_dumps * ka_integration, *formats[0])
+    case.x_samples = synthesize(x_tone, x_dumps * x_integration, *formats[1])
+    case.read_addresses = channel_reads(KA_BASE) + channel_reads(X_BASE)
+    expect_code_phase(case, 0, ka_dumps, ka_tone, ka_integration)
+    expect_code_phase(case, 1, x_dumps, x_tone, x_integration)
+    return case
+
+
+def model_format_a(range_correlators):
+    return format_case("model_format_a", ((True, False), (False, True)), (51, 52), range_correlators)
+
+
+def model_format_b(range_correlators):
+    return format_case("model_format_b", ((False, True), (True, True)), (53, 54), range_correlators)
+
+
+def model_format_c(range_correlators):
+    return format_case("model_format_c", ((True, True), (True, False)), (55, 56), range_correlators)
+
+
 CASES = {
     "model_channels": model_channels,
     "model_range": model_range,
     "model_r1": model_r1,
     "model_filter": model_filter,
+    "model_format_a": model_format_a,
+    "model_format_b": model_format_b,
+    "model_format_c": model_format_c,
 }
 
 
diff --git a/model/channel.py b/model/channel.py
index 91ab56a..0f53e41 100644
--- a/model/channel.py
+++ b/model/channel.py
@@ -66,6 +66,8 @@ ENABLE = 1 << 0
 AID_ENABLE = 1 << 1
 CARRIER_LOOP = 1 << 2
 CHIP_LOOP = 1 << 3
+FALLING_START = 1 << 4
+UPPER_SECOND = 1 << 5
 ACQUIRE = 1 << 0
 LOAD_PREDICTION = 1 << 1
 
@@ -124,20 +126,63 @@ def code_offset(best_phases):
     return sum(phase * factor for phase, factor in zip(best_phases, CRT_FACTORS)) % CODE_LENGTH
 
 
-def pin_halves(sample):
-    """The two 6-bit halves of a sample in the order they cross the lane pins, rising edge first."""
-    return (sample >> 6) & 0x3F, sample & 0x3F
+def pin_halves(word):
+    """The two 6-bit halves of a lane word in the order they cross the lane pins, rising edge first."""
+    return (word >> 6) & 0x3F, word & 0x3F
 
 
 def lane_capture(halves):
-    """Samples written into the FIFO when the lane clock first runs after a core reset.
+    """Words written into the FIFO when the lane clock first runs after a core reset.
 
-    The lane leaves reset on its second rising edge and releases lane_reset_active two edges later, so the samples
-    whose first halves arrive on the first four rising edges are never written.
+    The lane leaves reset on its second rising edge and releases lane_reset_active two edges later, so the words
+    whose rising halves arrive on the first four rising edges are never written.
     """
     return [(rise_half << 6) | fall_half for rise_half, fall_half in halves[LANE_START_SAMPLES:]]
 
 
+def sample_halves(sample, upper_second):
+    """First and second half of a sample."""
+    upper, lower = (sample >> 6) & 0x3F, sample & 0x3F
+    return (lower, upper) if upper_second else (upper, lower)
+
+
+def join_halves(first, second, upper_second):
+    return (second << 6) | first if upper_second else (first << 6) | second
+
+
+def lane_words(samples, falling_start, upper_second, filler=0):
+    """Lane words that carry a sample stream in one format, each word as {rising half, falling half}.
+
+    In a falling-start format the first word's rising half and the last word's falling half belong to no sample and
+    carry the filler, so n samples take n + 1 words.
+    """
+    if not falling_start:
+        return [(first << 6) | second for first, second in (sample_halves(s, upper_second) for s in samples)]
+    words = []
+    carried = filler
+    for sample in samples:
+        first, second = sample_halves(sample, upper_second)
+        words.append((carried << 6) | first)
+        carried = second
+    words.append((carried << 6) | filler)
+    return words
+
+
+def form_samples(words, falling_start, upper_second):
+    """Samples that the channel forms from the words it reads, with half_held clear before the first word."""
+    samples = []
+    held = None
+    for word in words:
+        rise_half, fall_half = pin_halves(word)
+        if not falling_start:
+            samples.append(join_halves(rise_half, fall_half, upper_second))
+            continue
+        if held is not None:
+            samples.append(join_halves(held, rise_half, upper_second))
+        held = fall_half
+    return samples
+
+
 @dataclass
 class Bank:
     range_rate: int = 0
@@ -179,6 +224,7 @@ class Channel:
         self.range_offset = 0
         self.dumps = []
         self.aid_inputs = None
+        self.lead_words = 0
         self.reset_tracking()
 
     def register(self, offset):
@@ -273,7 +319,7 @@ class Channel:
 
     def read(self, offset):
         if offset == CONTROL:
-            return self.register(CONTROL) & 0xF
+            return self.register(CONTROL) & 0x3F
         if offset == CARRIER_WORD:
             return self.frequency
         if offset == CARRIER_CYCLES:
@@ -296,6 +342,11 @@ class Channel:
             raise ValueError("offset %02X is not modelled for reads" % offset)
         return self.register(offset)
 
+    def form(self, words):
+        """Samples formed from the words read after ENABLE, in the format that CONTROL holds."""
+        control = self.register(CONTROL)
+        return form_samples(words, bool(control & FALLING_START), bool(control & UPPER_SECOND))
+
     # per sample
 
     def process(self, sample):
