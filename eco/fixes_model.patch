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
