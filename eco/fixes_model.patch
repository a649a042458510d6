--- a/model/channel.py
+++ b/model/channel.py
@@ -24,6 +24,13 @@
 FIRST_PHASE = tuple(sum(LENGTHS[:j]) for j in range(len(LENGTHS)))
 CRT_FACTORS = (504735, 721050, 642390, 134596, 850080, 175560)
 
+# weights in the T4B code, sign(4 C1 + C2 - C3 - C4 + C5 - C6)
+WEIGHTS = (4, 1, -1, -1, 1, -1)
+
+# the bank correlates against C3, C4 and C6 negated, as they enter the code
+REPLICAS = tuple(tuple(chip if weight > 0 else -chip for chip in sequence)
+                 for weight, sequence in zip(WEIGHTS, SEQUENCES))
+
 QUARTER_SINE = (
     0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46,
     49, 51, 54, 57, 60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88,
@@ -73,6 +80,9 @@
 
 RESET_VALUES = {CARRIER_GAIN: 0x00001F1F, INTEGRATION: 0x000003E8, CHIP_GAIN: 0x00001F1F}
 
+# gain register fields
+GAIN_FIELDS = 0x00001F1F
+
 ARMED = 0
 PASS = 1
 WAIT = 2
@@ -107,7 +117,7 @@
 
 
 def combined_chip(counters):
-    total = 4 * SEQUENCES[0][counters[0]] + sum(SEQUENCES[j][counters[j]] for j in range(1, 6))
+    total = sum(weight * sequence[count] for weight, sequence, count in zip(WEIGHTS, SEQUENCES, counters))
     return 1 if total > 0 else -1
 
 
@@ -276,6 +286,8 @@
             return
         if offset == STATUS:
             return
+        if offset in (CARRIER_GAIN, CHIP_GAIN):
+            data &= GAIN_FIELDS
         self.registers[offset] = data
         if offset == CONTROL and not data & ENABLE:
             self.reset_tracking()
@@ -417,7 +429,7 @@
         low = 0 if self.pass_number == 0 else self.range_correlators
         high = min(PHASE_COUNT, low + self.range_correlators)
         for j, length in enumerate(LENGTHS):
-            sequence = SEQUENCES[j]
+            sequence = REPLICAS[j]
             count = self.counters[j]
             first = FIRST_PHASE[j]
             for k in range(max(0, low - first), min(length, high - first)):
@@ -476,7 +488,8 @@
         prompt_i, prompt_q, early_i, early_q, late_i, late_q = (signed(value, 28) for value in self.sums)
         self.sums = [0] * 6
 
-        # carrier lock detector
+        # carrier lock detector, which the chip loop sees only after this dump
+        locked_at_dump = bool(self.carrier_lock)
         passing = abs(prompt_i) - abs(prompt_q) >= (self.register(CARRIER_THRESHOLD) & 0xFFFFFFF)
         carrier_lost = False
         if passing != bool(self.carrier_lock):
@@ -495,7 +508,7 @@
         if control & CARRIER_LOOP:
             aid_active, aid_word = self.aid_inputs(len(self.dumps)) if self.aid_inputs else (False, 0)
             word = self.carrier_update(prompt_q, bool(control & AID_ENABLE and aid_active), aid_word)
-        if control & CHIP_LOOP:
+        if control & CHIP_LOOP and locked_at_dump:
             error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
             gain = self.register(CHIP_GAIN)
             self.chip_integrator = (self.chip_integrator + loop_term(error, (gain >> 8) & 0x1F)) & MASK32
--- a/model/cases.py
+++ b/model/cases.py
@@ -376,7 +376,7 @@
     """Range acquisition on both channels, each taking its lane in one of the formats of release 1.2."""
     case = Case(name)
     ka_integration = 256
-    ka_dumps = lock_dump(4, range_correlators) + 4
+    ka_dumps = lock_dump(8, range_correlators) + 4
     ka_tone = Tone(frequency=frequency_word(INTERMEDIATE + 52_300), phase=0.07, amplitude=1050.0, modulation=0.9,
                    chip_rate=chip_word("0.4993"), code_start=611_902 + 1_117 * seeds[0], noise=270, seed=seeds[0])
     x_integration = 320
@@ -389,7 +389,7 @@
         (ch.INTEGRATION, ka_integration),
         (ch.CARRIER_THRESHOLD, 100 * ka_integration),
         (ch.CHIP_RATE, ka_tone.chip_rate),
-        (ch.RANGE_INTERVAL, 3),
+        (ch.RANGE_INTERVAL, 7),
         (ch.RANGE_THRESHOLD, 9_000),
     ])
     case.write_channel(X_BASE, [
@@ -423,6 +423,59 @@
     return format_case("model_format_c", ((True, True), (True, False)), (55, 56), range_correlators)
 
 
+def model_loops(range_correlators):
+    """Both loops on both channels, with chip rates off the received ones, so that the records follow the chip loop."""
+    case = Case("model_loops")
+    ka_integration = 256
+    ka_pass = 16
+    ka_dumps = lock_dump(ka_pass, range_correlators) + 4
+    ka_tone = Tone(frequency=frequency_word(INTERMEDIATE + 41_300), phase=0.03, amplitude=1000.0, modulation=0.8,
+                   chip_rate=chip_word("0.2493"), code_start=283_117, noise=280, seed=71)
+    x_integration = 320
+    x_pass = 13
+    x_dumps = lock_dump(x_pass, range_correlators) + 4
+    x_tone = Tone(frequency=frequency_word(INTERMEDIATE - 18_700), phase=-0.02, amplitude=950.0, modulation=0.8,
+                  chip_rate=chip_word("0.2489"), code_start=702_410, noise=260, seed=72)
+
+    # The chip rates are 2^18 below and above the received ones, about 1/60 chip per interval, which the chip loops
+    # take up once carrier lock has risen. Until then the early and late sums already differ, and the loops must hold.
+    case.write_channel(KA_BASE, [
+        (ch.CARRIER_BASE, ka_tone.frequency),
+        (ch.CARRIER_GAIN, 0x0000100C),
+        (ch.INTEGRATION, ka_integration),
+        (ch.CARRIER_THRESHOLD, 100 * ka_integration),
+        (ch.CHIP_RATE, ka_tone.chip_rate - (1 << 18)),
+        (ch.CHIP_GAIN, 0x00000B07),
+        (ch.RANGE_INTERVAL, ka_pass - 1),
+        (ch.RANGE_THRESHOLD, 9_000),
+    ])
+    case.write_channel(X_BASE, [
+        (ch.CARRIER_BASE, x_tone.frequency),
+        (ch.CARRIER_GAIN, 0x00000F0C),
+        (ch.INTEGRATION, x_integration),
+        (ch.CARRIER_THRESHOLD, 100 * x_integration),
+        (ch.CHIP_RATE, x_tone.chip_rate + (1 << 18)),
+        (ch.CHIP_GAIN, 0x00000B08),
+        (ch.RANGE_INTERVAL, x_pass - 1),
+        (ch.RANGE_THRESHOLD, 9_000),
+    ])
+    loops = ch.ENABLE | ch.CARRIER_LOOP | ch.CHIP_LOOP
+    case.write_channel(KA_BASE, [(ch.CONTROL, loops)])
+    case.write_channel(X_BASE, [(ch.CONTROL, loops)])
+
+    case.ka_samples = synthesize(ka_tone, ka_dumps * ka_integration)
+    case.x_samples = synthesize(x_tone, x_dumps * x_integration)
+
+    # CARRIER_WORD and CHIP_PHASE are not read, because the last loop words land after the last sample and the chip
+    # phase moves with the sample at which each word lands.
+    case.read_addresses = [base + offset for base in (KA_BASE, X_BASE)
+                           for offset in (ch.CONTROL, ch.CARRIER_GAIN, ch.CHIP_GAIN, ch.CARRIER_CYCLES, ch.CODE_PHASE,
+                                          ch.RANGE_OFFSET)]
+    expect_code_phase(case, 0, ka_dumps, ka_tone, ka_integration)
+    expect_code_phase(case, 1, x_dumps, x_tone, x_integration)
+    return case
+
+
 CASES = {
     "model_channels": model_channels,
     "model_range": model_range,
@@ -431,6 +484,7 @@
     "model_format_a": model_format_a,
     "model_format_b": model_format_b,
     "model_format_c": model_format_c,
+    "model_loops": model_loops,
 }
 
 
@@ -438,10 +492,12 @@
     case = CASES[name](range_correlators)
     block, ka_records, x_records, reads, schedule = simulate(case, range_correlators)
 
-    # the records must not depend on where the loop words land between samples
-    _, ka_later, x_later, reads_later, _ = simulate(case, range_correlators, delivery_lag=7)
-    if (ka_later, x_later, reads_later) != (ka_records, x_records, reads):
-        raise RuntimeError("%s depends on the loop delivery point" % name)
+    # The records must not depend on where the loop words land between samples. A word lands on the seventh or eighth
+    # sample after the dump's last with 1.25 core cycles a sample, and on the sixth or seventh with 1.5.
+    for lag in (5, 7):
+        _, ka_later, x_later, reads_later, _ = simulate(case, range_correlators, delivery_lag=lag)
+        if (ka_later, x_later, reads_later) != (ka_records, x_records, reads):
+            raise RuntimeError("%s depends on the loop delivery point" % name)
 
     for band, dump, code_phase in case.checks:
         records = ka_records if band == 0 else x_records
