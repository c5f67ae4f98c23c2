# ============================================================================
# bench.patch
# Release 1.1 model, case generator and testbench
# ============================================================================
--- a/design.json
+++ b/design.json
@@ -49,7 +49,9 @@
       "+test=ties",
       "+test=framing +seed=3",
       "+test=resets +seed=4",
-      "+test=axi +seed=5"
+      "+test=axi +seed=5",
+      "+test=clipping",
+      "+test=abandon +seed=6"
     ]
   }
 }
--- a/model/compare_cases.py
+++ b/model/compare_cases.py
@@ -0,0 +1,156 @@
+#!/usr/bin/env python3
+# ============================================================================
+# compare_cases.py
+# Regenerated case sets against those of release 1.0
+# ============================================================================
+"""Every set of the old root must be found unchanged in the new root, except
+bit 56 (SAT) of its summary words. Sets that only the new root holds are not
+compared. Exit status 0 when nothing else differs, 1 otherwise.
+With --fault-test, damaged copies of the new sets are compared and each must fail.
+"""
+
+import argparse
+import pathlib
+import shutil
+import sys
+import tempfile
+
+SUMMARY_BIT = 63
+SAT_BIT = 56
+FAULTS_SHOWN = 20
+
+
+def read_words(path):
+    return [int(line, 16) for line in path.read_text().split()]
+
+
+def compare_set(old, new):
+    """Faults of one set and the number of summary words whose SAT differs."""
+    faults = []
+    changed = 0
+    if not (new / "windows.txt").is_file():
+        return ["%s: no windows.txt in the new sets" % old.name], 0
+    if (old / "windows.txt").read_text() != (new / "windows.txt").read_text():
+        faults.append("%s: windows.txt differs" % old.name)
+
+    names = sorted(path.name for path in old.glob("w[0-9][0-9].*"))
+    if sorted(path.name for path in new.glob("w[0-9][0-9].*")) != names:
+        faults.append("%s: the window files differ in name or number" % old.name)
+    for name in names:
+        if not (new / name).is_file():
+            continue
+        if name.endswith(".beats"):
+            if (old / name).read_bytes() != (new / name).read_bytes():
+                faults.append("%s/%s: beats differ" % (old.name, name))
+            continue
+
+        # Words: bit 56 of a summary word may differ, nothing else
+        before = read_words(old / name)
+        after = read_words(new / name)
+        if len(before) != len(after):
+            faults.append("%s/%s: %d words, 1.0 has %d" % (old.name, name, len(after), len(before)))
+            continue
+        for index, (word, other) in enumerate(zip(before, after)):
+            mask = 1 << SAT_BIT if word >> SUMMARY_BIT else 0
+            if (word ^ other) & ~mask:
+                faults.append("%s/%s word %d: %016x, 1.0 has %016x" % (old.name, name, index, other,
+                                                                       word))
+            elif word != other:
+                changed += 1
+    return faults, changed
+
+
+def compare(old_root, new_root):
+    sets = sorted(path.parent for path in old_root.glob("*/windows.txt"))
+    if not sets:
+        return ["no case sets in %s" % old_root], 0
+    faults = []
+    changed = 0
+    for old in sets:
+        try:
+            found, count = compare_set(old, new_root / old.name)
+        except (OSError, ValueError) as error:
+            found, count = ["%s: %s" % (old.name, error)], 0
+        faults += found
+        changed += count
+        print("%-10s %s" % (old.name, "match" if not found else "DIFFERS"))
+    return faults, changed
+
+
+# ----------------------------------------------------------------------------
+# Damaged copies
+# ----------------------------------------------------------------------------
+
+def flip_word(folder, window, index, bit):
+    path = folder / ("w%02d.words" % window)
+    lines = path.read_text().split()
+    lines[index] = "%016x" % (int(lines[index], 16) ^ (1 << bit))
+    path.write_text("\n".join(lines) + "\n")
+
+
+def drop_last_word(folder, window):
+    path = folder / ("w%02d.words" % window)
+    path.write_text("\n".join(path.read_text().split()[:-1]) + "\n")
+
+
+def change_beat(folder, window):
+    path = folder / ("w%02d.beats" % window)
+    lines = path.read_text().split()
+    lines[7] = "%080x" % (int(lines[7], 16) ^ 1)
+    path.write_text("\n".join(lines) + "\n")
+
+
+def fault_test(old_root, new_root, name):
+    """Each damaged copy of set `name` must fail, and the undamaged one pass."""
+    faults = [
+        ("a detection word with bit 56 flipped", lambda folder: flip_word(folder, 0, 0, SAT_BIT)),
+        ("a summary word with bit 55 flipped", lambda folder: flip_word(folder, 0, -1, SAT_BIT - 1)),
+        ("a summary word with bit 57 flipped", lambda folder: flip_word(folder, 0, -1, SAT_BIT + 1)),
+        ("a missing word", lambda folder: drop_last_word(folder, 0)),
+        ("a changed beat", lambda folder: change_beat(folder, 0)),
+        ("a missing words file", lambda folder: (folder / "w00.words").unlink()),
+        ("a missing set", lambda folder: shutil.rmtree(folder)),
+    ]
+    good = True
+    with tempfile.TemporaryDirectory() as scratch:
+        root = pathlib.Path(scratch)
+        shutil.copytree(old_root / name, root / "old" / name)
+        for index, (what, damage) in enumerate([("no damage", None)] + faults):
+            folder = root / str(index) / name
+            shutil.copytree(new_root / name, folder)
+            if damage is not None:
+                damage(folder)
+            found, _ = compare(root / "old", root / str(index))
+            failed = bool(found)
+            expected = damage is not None
+            print("fault test: %-38s %s" % (what, "fails" if failed else "passes"))
+            if failed != expected:
+                good = False
+                print("fault test: %s should %s" % (what, "fail" if expected else "pass"))
+    return good
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Compare case sets with those of release 1.0.")
+    parser.add_argument("old", help="case root of release 1.0")
+    parser.add_argument("new", help="regenerated case root")
+    parser.add_argument("--fault-test", metavar="SET",
+                        help="compare damaged copies of one set, each of which must fail")
+    args = parser.parse_args()
+    old_root = pathlib.Path(args.old)
+    new_root = pathlib.Path(args.new)
+
+    if args.fault_test:
+        good = fault_test(old_root, new_root, args.fault_test)
+        print("fault test %s" % ("PASS" if good else "FAIL"))
+        return 0 if good else 1
+
+    faults, changed = compare(old_root, new_root)
+    for fault in faults[:FAULTS_SHOWN]:
+        print("FAULT " + fault)
+    print("%d summary words differ in SAT alone, %d faults" % (changed, len(faults)))
+    return 1 if faults else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -36,7 +36,8 @@
 
 class Window:
     def __init__(self, carrier, cell_id, reps, devices=(), sigma=0.0, seed=0,
-                 detect=None, above=None, threshold=None, pattern=None):
+                 detect=None, above=None, threshold=None, pattern=None, clips=None,
+                 combined=None, cut=False):
         self.carrier = carrier
         self.cell_id = cell_id
         self.reps = reps
@@ -47,6 +48,9 @@
         self.above = above
         self.threshold = threshold
         self.pattern = pattern
+        self.clips = clips
+        self.combined = combined
+        self.cut = cut
 
 
 # ----------------------------------------------------------------------------
@@ -70,7 +74,8 @@
         phase = device.phase if device.phase is not None else rng.uniform(0.0, 2.0 * math.pi)
         for group in range(groups):
             s = model.hop_forward(device.candidate, group, offsets)
-            angle = (phase + 2.0 * math.pi * antenna * device.beam / 16.0
+            start = phase[group] if isinstance(phase, list) else phase
+            angle = (start + 2.0 * math.pi * antenna * device.beam / 16.0
                      - 2.0 * math.pi * s * device.delay / 64.0)
             field[group, s, :, :] += device.level * np.exp(1j * angle)
 
@@ -107,6 +112,26 @@
     return beats.reshape(-1, model.ANTENNAS, 2)
 
 
+def combined_beats(window):
+    """Beam 0 of one candidate per group from its combined sums, all antennas equal.
+
+    A combined sum C on every antenna gives beam 0 = sat12(4 C) and zero on the other
+    beams, so each product of the candidate is set exactly.
+    """
+    groups = 4 * window.reps
+    beats = np.zeros((groups, model.SUBCARRIERS, model.SYMBOLS, model.ANTENNAS, 2),
+                     dtype=np.int64)
+    offsets = model.hop_offsets(window.cell_id & 0x1FF, window.reps)
+    for candidate, sums in window.combined.items():
+        for group in range(groups):
+            s = model.hop_forward(candidate, group, offsets)
+            for part, total in enumerate(sums[group]):
+                low, extra = divmod(total, model.SYMBOLS)
+                for symbol in range(model.SYMBOLS):
+                    beats[group, s, symbol, :, part] = low + (1 if symbol < extra else 0)
+    return beats.reshape(-1, model.ANTENNAS, 2)
+
+
 # ----------------------------------------------------------------------------
 # Threshold choice
 # ----------------------------------------------------------------------------
@@ -233,6 +258,81 @@
     return [Window(7, 411, 1, sigma=40.0, seed=7000, above=0)]
 
 
+# A product lies between -1024 and 1023 and a first write stores it, so an accumulator
+# clips no earlier than its 33rd product. Only hop-1 accumulators clip, and only from 17
+# repetitions on. A device at delay 0, 16, 32 or 48 turns its hop-1 products to +I, -Q,
+# -I or +Q. Candidate 47, beam 15 is the last pair that the search reads, so its sums
+# are the stale bank words that the next window's first writes meet.
+def clipping_windows():
+    def clip(carrier, cell_id, devices, seed, parts):
+        return Window(carrier, cell_id, 17, [Device(*d) for d in devices], sigma=4.0,
+                      seed=seed, detect=len(devices), clips=parts)
+
+    def clean(carrier, cell_id, reps, devices, seed):
+        return Window(carrier, cell_id, reps, [Device(*d) for d in devices], sigma=8.0,
+                      seed=seed, detect=len(devices), clips="")
+
+    full = 1.25 * math.pi
+    return [
+        clip(0, 19, [(47, 15, 16, 200, full), (10, 6, 40, 90, None)], 9200, "q"),
+        clean(1, 230, 1, [(22, 9, 16, 400, full), (5, 2, 30, 90, None)], 9201),
+        clip(2, 61, [(47, 15, 0, 200, full)], 9202, "i"),
+        clean(3, 402, 2, [(33, 1, 0, 400, full), (14, 12, 50, 80, None)], 9203),
+        clip(4, 333, [(47, 15, 32, 200, full), (20, 3, 48, 200, full)], 9204, "iq"),
+        clean(5, 117, 8, [(2, 7, 32, 120, full), (40, 11, 21, 60, None)], 9205),
+        boundary_window(6, 88, True),
+        boundary_window(7, 88, False),
+        near_limit_window(0, 260),
+    ]
+
+
+def boundary_window(carrier, cell_id, clips):
+    """32 repetitions whose hop-1 I sum of candidate 13, beam 0 ends at 32768 or 32767.
+
+    Beam 2047 on every group gives hop-1 products of 512 (2047^2 / 2^13 = 511.5001), and
+    64 of them reach 32768 at the last add. Beam 2044 on the last group makes that last
+    product 511 and the sum 32767.
+    """
+    sums = [(512, 0)] * (4 * 32)
+    if not clips:
+        sums[-1] = (511, 0)
+    return Window(carrier, cell_id, 32, combined={13: sums}, seed=9206, detect=1,
+                  clips="i" if clips else "")
+
+
+def near_limit_window(carrier, cell_id):
+    """20 repetitions whose hop-1 I sums of band 3, beam 15 stay just below the limit.
+
+    Products of +1023 bring each sum to 32736 after 16 repetitions. From then on the
+    group-1 product is +1023 and the group-3 product -1023, and a 90-degree step in
+    repetition 16 moves one product to Q, so the sum swings between 31713 and 32736
+    without a clip. The group-0 slots carry no add, but their stale product of +1023
+    would overflow the stale bank word of 32736.
+    """
+    full = 1.25 * math.pi
+    phases = [full] * (4 * 20)
+    phases[65] = full + 0.5 * math.pi
+    for group in range(67, 4 * 20, 4):
+        phases[group] = full - math.pi
+    devices = [Device(candidate, 15, 0, 200, phases) for candidate in range(36, 48)]
+    return Window(carrier, cell_id, 20, devices, sigma=0.0, seed=9207, threshold=0x0800,
+                  clips="")
+
+
+# An abandoned window whose only clip is still in the lanes when the next window starts,
+# and two clean carriers that follow it or wait behind a stalled report port.
+def abandon_windows():
+    full = 1.25 * math.pi
+    return [
+        Window(2, 145, 17, [Device(47, 15, 0, 200, full), Device(25, 4, 12, 90)], sigma=4.0,
+               seed=9300, detect=2, clips="i", cut=True),
+        Window(3, 276, 1, [Device(8, 10, 0, 400, full), Device(30, 5, 44, 90)], sigma=8.0,
+               seed=9301, detect=2, clips=""),
+        Window(5, 390, 1, [Device(17, 0, 0, 400, full)], sigma=8.0, seed=9302, detect=1,
+               clips=""),
+    ]
+
+
 def short_windows():
     table = [
         (5, 88, [(17, 2, 40, 90)], 1),
@@ -254,9 +354,26 @@
 def window_beats(window):
     if window.pattern is not None:
         return corner_beats(window)
+    if window.combined is not None:
+        return combined_beats(window)
     return preamble_beats(window)
 
 
+def cut_after_first_clip(trace, beats):
+    """Beats up to the fifth of the slot that holds the window's first clip."""
+    if not trace["clip_slots"]:
+        raise ValueError("the window to be cut has no clip")
+    group, subcarrier, _ = min(trace["clip_slots"])
+    cut = (group * model.SUBCARRIERS + subcarrier + 1) * model.SYMBOLS
+    if cut >= beats:
+        raise ValueError("the first clip is in the last slot, so no window is left to cut")
+    return cut
+
+
+def clip_parts(trace):
+    return ("i" if trace["clips_i"] else "") + ("q" if trace["clips_q"] else "")
+
+
 def evaluate(window, beats, threshold):
     trace = {}
     words = model.run_window(beats, window.carrier, window.cell_id, window.reps, threshold,
@@ -290,13 +407,14 @@
     quiet_sum = sum(int(np.sum(trace[key][quiet] ** 2)) for key in ("a1_i", "a1_q", "a6_i", "a6_q"))
     line = ("%-10s w%02d carrier %d cell %3d reps %2d T 0x%04X  det %d (devices %d, bins ok %d)"
             "  above %2d  beams %5d..%4d clip %4d  products %5d..%4d clip %4d"
-            "  acc %6d..%5d  N %.1f (quiet part %.1f)"
+            "  acc %6d..%5d  N %.1f (quiet part %.1f)  SAT %d (clips %d, I %d, Q %d)"
             % (name, index, window.carrier, window.cell_id, window.reps, threshold,
                len(detections), len(window.devices), matched, count_above(trace, threshold),
                beams.min(), beams.max(), trace["beam_clipped"],
                trace["product_range"][0], trace["product_range"][1], trace["product_clipped"],
                accumulators.min(), accumulators.max(), trace["noise_sum"] / model.NOISE_PAIRS,
-               quiet_sum / model.NOISE_PAIRS))
+               quiet_sum / model.NOISE_PAIRS, trace["clips"] > 0, trace["clips"],
+               trace["clips_i"], trace["clips_q"]))
     details = ["             c %2d beam %2d bin %2d M %d" % entry for entry in detections]
     return "\n".join([line] + details), matched
 
@@ -322,12 +440,22 @@
         with open(folder / ("w%02d.words" % index), "w") as handle:
             for word in words:
                 handle.write("%016x\n" % word)
-        lines.append("%d %d %d %04x %d %d" % (window.carrier, window.cell_id, window.reps,
-                                            threshold, len(beats), len(words)))
+        line = "%d %d %d %04x %d %d" % (window.carrier, window.cell_id, window.reps, threshold,
+                                       len(beats), len(words))
+        if window.cut:
+            cut = cut_after_first_clip(trace, len(beats))
+            line += " %d" % cut
+        lines.append(line)
 
         text, matched = window_report(name, index, window, threshold, words, trace)
+        if window.cut:
+            text += "\n             cut after beat %d, first clip at group %d subcarrier %d" \
+                    " beam %d" % ((cut - 1,) + min(trace["clip_slots"]))
         log.append(text)
         print(text)
+        if window.clips is not None and clip_parts(trace) != window.clips:
+            print("  clips in %r, the set asks for %r" % (clip_parts(trace), window.clips))
+            status = False
         if window.devices and matched != len(trace["detections"]):
             print("  reported bin or beam differs from the applied delay or beam")
             status = False
@@ -350,6 +478,8 @@
     "short": short_windows,
     "accsat": accsat_windows,
     "rising": rising_windows,
+    "clipping": clipping_windows,
+    "abandon": abandon_windows,
 }
 
 PURPOSE = {
@@ -367,6 +497,10 @@
               "16-bit limits.",
     "rising": "Peaks that rise along the candidate order, so entries of the four "
               "strongest move down.",
+    "clipping": "Clipping windows of 17 repetitions, each followed by a clean one, then "
+                "sums at and just below the 16-bit limit.",
+    "abandon": "A clipping window of 17 repetitions, cut after the slot of its first clip, "
+               "and two clean windows of 1 repetition.",
 }
 
 README = """\
@@ -384,7 +518,9 @@
 
 Each folder holds one case set.
 ``windows.txt`` has one line per window in replay order
-(``carrier cell_id reps threshold_hex beats words``, after the leading comment lines),
+(``carrier cell_id reps threshold_hex beats words``, after the leading comment lines).
+A seventh field on a window that a testbench cuts short gives the beats sent before
+the cut, and the words are those of the whole window.
 ``wNN.beats`` has one line of 80 hex digits per beat (``replay_data[319:0]``, the first
 line is the ``replay_sop`` beat) and ``wNN.words`` has one line of 16 hex digits per
 expected report word.
--- a/model/npd_model.py
+++ b/model/npd_model.py
@@ -292,15 +292,16 @@
         | ((timing_bin & 63) << 44) | (metric & ((1 << METRIC_W) - 1))
 
 
-def summary_word(carrier, count, noise_sum):
-    return (1 << 63) | ((carrier & 7) << 60) | ((count & 7) << 57) \
+def summary_word(carrier, count, noise_sum, sat=False):
+    return (1 << 63) | ((carrier & 7) << 60) | ((count & 7) << 57) | (int(bool(sat)) << 56) \
         | (noise_sum & ((1 << NOISE_W) - 1))
 
 
 def decode_word(word):
     if word >> 63:
         return {"type": "summary", "carrier": (word >> 60) & 7,
-                "count": (word >> 57) & 7, "noise_sum": word & ((1 << NOISE_W) - 1)}
+                "count": (word >> 57) & 7, "sat": (word >> 56) & 1,
+                "noise_sum": word & ((1 << NOISE_W) - 1)}
     return {"type": "detection", "carrier": (word >> 60) & 7,
             "candidate": (word >> 54) & 63, "beam": (word >> 50) & 15,
             "bin": (word >> 44) & 63, "metric": word & ((1 << METRIC_W) - 1)}
@@ -324,6 +325,13 @@
     return saturate(p_i, PROD_W), saturate(p_q, PROD_W)
 
 
+def accumulate(total, term):
+    """Saturating 16-bit add, and whether the exact sum left the 16-bit range."""
+    exact = total + term
+    result = saturate(exact, ACC_W)
+    return result, exact != result
+
+
 def hop_tables(cell_id, reps):
     """Per group: candidate, previous subcarrier, hop distance, minus, indexed by s."""
     offsets = hop_offsets(cell_id, reps)
@@ -409,8 +417,8 @@
 # One window
 # ----------------------------------------------------------------------------
 
-def run_window(beats, carrier, cell_id, reps, threshold, trace=None):
-    """Report words of one window, in output order."""
+def run_window(beats, carrier, cell_id, reps, threshold, trace=None, stale=0):
+    """Report words of one window, in output order; stale is the banks' old content."""
     if not 1 <= reps <= MAX_REPS:
         raise ValueError("reps must be 1 to 32")
     groups = 4 * reps
@@ -428,12 +436,16 @@
     sum_i, sum_q = dft_direct(comb_i, comb_q)
     beam_i, beam_q = beam_round(sum_i, sum_q)
 
-    # differential product and accumulation
-    acc = {hop: [np.zeros((CANDIDATES, BEAMS), dtype=np.int64) for _ in range(2)]
-           for hop in (1, 6)}
+    # differential product and accumulation, from what the banks held before
+    base = np.broadcast_to(np.asarray(stale, dtype=np.int64), (CANDIDATES, BEAMS))
+    acc = {hop: [base.copy() for _ in range(2)] for hop in (1, 6)}
     low_product = 0
     high_product = 0
     product_clipped = 0
+    clips = 0
+    clips_i = 0
+    clips_q = 0
+    clip_slots = []
     tables = hop_tables(cell_id & 0x1FF, reps)
     for group in range(1, groups):
         table = tables[group]
@@ -452,18 +464,28 @@
         hop = table["hop"]
         first = (group == 1 and hop == 1) or (group == 2 and hop == 6)
         order = table["candidate"]
-        for part, value in zip(acc[hop], (p_i, p_q)):
-            if first:
-                part[order] = value
-            else:
-                part[order] = saturate(part[order] + value, ACC_W)
+        part_i, part_q = acc[hop]
+        if first:
+            part_i[order] = p_i
+            part_q[order] = p_q
+            continue
+
+        # a clip is an add, not a first write, that leaves the range in I or Q
+        part_i[order], clip_i = accumulate(part_i[order], p_i)
+        part_q[order], clip_q = accumulate(part_q[order], p_q)
+        clipped = clip_i | clip_q
+        clips += int(np.count_nonzero(clipped))
+        clips_i += int(np.count_nonzero(clip_i))
+        clips_q += int(np.count_nonzero(clip_q))
+        for s, beam in zip(*np.nonzero(clipped)):
+            clip_slots.append((group, int(s), int(beam)))
 
     # timing search and report
     a1_i, a1_q = acc[1]
     a6_i, a6_q = acc[6]
     detections, total, peaks, metrics = search(a1_i, a1_q, a6_i, a6_q, threshold)
     words = [detection_word(carrier, *entry) for entry in detections]
-    words.append(summary_word(carrier, len(detections), total))
+    words.append(summary_word(carrier, len(detections), total, clips > 0))
 
     if trace is not None:
         trace.update({
@@ -475,6 +497,7 @@
             "a1_i": a1_i, "a1_q": a1_q, "a6_i": a6_i, "a6_q": a6_q,
             "peaks": peaks, "noise_sum": total, "metrics": metrics,
             "detections": detections,
+            "clips": clips, "clips_i": clips_i, "clips_q": clips_q, "clip_slots": clip_slots,
         })
     return words
 
@@ -498,10 +521,13 @@
     for line in (folder / "windows.txt").read_text().splitlines():
         if not line.strip() or line.startswith("#"):
             continue
-        carrier, cell_id, reps, threshold, beats, words = line.split()
+        fields = line.split()
+        if len(fields) not in (6, 7):
+            raise ValueError("%s: bad windows.txt line: %s" % (folder, line))
+        carrier, cell_id, reps, threshold, beats, words = fields[:6]
         windows.append({"carrier": int(carrier), "cell_id": int(cell_id), "reps": int(reps),
                         "threshold": int(threshold, 16), "beats": int(beats),
-                        "words": int(words)})
+                        "words": int(words), "cut": int(fields[6]) if len(fields) == 7 else 0})
     return windows
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -65,6 +65,7 @@
         beams.append(row)
 
     acc = {1: {}, 6: {}}
+    clips = 0
     for group in range(1, groups):
         if group % 4 == 0:
             continue
@@ -86,6 +87,8 @@
                 else:
                     old_i, old_q = acc[hop][(c, b)]
                     acc[hop][(c, b)] = (sat(old_i + p_i, 16), sat(old_q + p_q, 16))
+                    if acc[hop][(c, b)] != (old_i + p_i, old_q + p_q):
+                        clips += 1
 
     total = 0
     peaks = []
@@ -112,10 +115,23 @@
         if not metric * 768 * 256 > threshold * total:
             break
         words.append((carrier << 60) | (c << 54) | (b << 50) | (k << 44) | metric)
-    words.append((1 << 63) | (carrier << 60) | (len(words) << 57) | total)
+    words.append((1 << 63) | (carrier << 60) | (len(words) << 57) | ((clips > 0) << 56) | total)
     return words
 
 
+def combined_window(reps, cell_id, candidate, sums):
+    """Beam 0 of one candidate set per group as sat12(4 C) from combined sums C."""
+    beats = np.zeros((4 * reps, 48, 5, 16, 2), dtype=np.int64)
+    offsets = model.hop_offsets(cell_id, reps)
+    for group in range(4 * reps):
+        s = model.hop_forward(candidate, group, offsets)
+        for part, total in enumerate(sums[group]):
+            low, extra = divmod(total, 5)
+            for symbol in range(5):
+                beats[group, s, symbol, :, part] = low + (1 if symbol < extra else 0)
+    return beats.reshape(-1, 16, 2)
+
+
 def random_window(rng, reps, level):
     count = reps * 4 * 48 * 5
     return rng.integers(-level, level, size=(count, 16, 2)).clip(-512, 511)
@@ -357,6 +373,90 @@
     assert not trace["a1_q"].any() and not trace["a1_i"][:, 1:].any()
 
 
+# ----------------------------------------------------------------------------
+# Accumulator clips (summary bit 56, SAT)
+# ----------------------------------------------------------------------------
+
+def summary_of(words):
+    return model.decode_word(words[-1])
+
+
+def test_accumulate_clips_only_outside_range():
+    totals = np.array([32767, 32767, -32768, -32768, -32767, 32766, 0])
+    terms = np.array([0, 1, 0, -1, -1, 1, -1024])
+    result, clipped = model.accumulate(totals, terms)
+    assert result.tolist() == [32767, 32767, -32768, -32768, -32768, 32767, -1024]
+    assert clipped.tolist() == [False, True, False, True, False, False, False]
+
+
+def test_sat_set_by_clipping_window():
+    beats = np.full((17 * 4 * 48 * 5, 16, 2), -512, dtype=np.int64)
+    trace = {}
+    words = model.run_window(beats, 2, 0, 17, 0x0800, trace)
+    assert summary_of(words)["sat"] == 1
+    assert trace["clips_i"] > 0 and trace["clips_q"] == 0
+    assert np.all(trace["a1_i"][:, 0] == 32767)
+
+    # 16 repetitions give 32 hop-1 products, which cannot clip
+    beats = beats[: 16 * 4 * 48 * 5]
+    trace = {}
+    words = model.run_window(beats, 2, 0, 16, 0x0800, trace)
+    assert summary_of(words)["sat"] == 0 and trace["clips"] == 0
+
+
+def test_sat_matches_scalar_reference():
+    rng = np.random.default_rng(33)
+    beats = random_window(rng, 17, 40)
+    beats += np.where(np.arange(16) % 2, 470, -470)[None, :, None]
+    words = model.run_window(beats, 4, 301, 17, 0x0800)
+    assert summary_of(words)["sat"] == 1
+    assert words == reference_window(beats.tolist(), 4, 301, 17, 0x0800)
+
+
+# Candidate 13, beam 0: beam 2047 on each group gives hop-1 products of 512, so 64 of
+# them end at 32768 exactly.
+@pytest.mark.parametrize("last,sat", [(512, 1), (511, 0)])
+def test_sat_upper_boundary(last, sat):
+    sums = [(512, 0)] * 128
+    sums[-1] = (last, 0)
+    trace = {}
+    words = model.run_window(combined_window(32, 88, 13, sums), 6, 88, 32, 0x0800, trace)
+    assert summary_of(words)["sat"] == sat
+    assert trace["clips"] == sat
+    assert trace["a1_i"][13, 0] == 32767
+
+
+# Beams of opposite signs give hop-1 products of -512, and 64 of them end at -32768,
+# which is in range. A small Q part on the last pair makes the last product -513.
+@pytest.mark.parametrize("tail,sat", [(0, 0), (25, 1)])
+def test_sat_lower_boundary(tail, sat):
+    sums = []
+    for group in range(128):
+        sums.append((512, 0) if group % 2 == 0 else (-512, 0))
+    sums[126] = (512, tail)
+    sums[127] = (-512, -tail)
+    trace = {}
+    words = model.run_window(combined_window(32, 88, 13, sums), 6, 88, 32, 0x0800, trace)
+    assert summary_of(words)["sat"] == sat
+    assert trace["clips"] == sat
+    assert trace["a1_i"][13, 0] == -32768
+
+
+def test_first_write_ignores_stale_banks():
+    # A bank word left at +32767 by an earlier window meets a first product of 1023.
+    # An overflow test on the raw bank data would fire, but a first write stores the
+    # product, so the window neither changes nor clips.
+    beats = combined_window(1, 230, 22, [(512, 512)] * 4)
+    clean = model.run_window(beats, 1, 230, 1, 0x0800)
+    first = model.product(2047, 2047, 2047, 2047, False)[0]
+    assert first == 1023 and model.accumulate(32767, first)[1]
+    for stale in (32767, -32768):
+        trace = {}
+        words = model.run_window(beats, 1, 230, 1, 0x0800, trace, stale=stale)
+        assert words == clean
+        assert summary_of(words)["sat"] == 0 and trace["clips"] == 0
+
+
 def test_words_round_trip():
     word = model.detection_word(5, 47, 15, 63, (1 << 36) - 1)
     assert word == 0x5BFFF00FFFFFFFFF
@@ -365,6 +465,10 @@
     word = model.summary_word(7, 4, (1 << 42) - 1)
     assert word == 0xF80003FFFFFFFFFF
     assert model.decode_word(word)["count"] == 4
+    assert model.decode_word(word)["sat"] == 0
+    word = model.summary_word(7, 4, (1 << 42) - 1, True)
+    assert word == 0xF90003FFFFFFFFFF
+    assert model.decode_word(word)["sat"] == 1
 
 
 def test_beat_packing():
--- a/tb/npd_tb.sv
+++ b/tb/npd_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] ADDR_CTRL   = 12'h004;
   localparam logic [11:0] ADDR_CMD    = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
-  localparam logic [31:0] ID_VALUE    = 32'h4E50_4431;
+  localparam logic [31:0] ID_VALUE    = 32'h4E50_4432;
 
   localparam int FRAME_ERR    = 0;
   localparam int CORE_RESET   = 1;
@@ -29,6 +29,9 @@
   localparam int IDLE_LIMIT   = 150000;
   localparam int CYCLE_LIMIT  = 4000000;
 
+  localparam int SAT_BIT      = 56;
+  localparam int FLIGHT_LIMIT = 27;
+
   localparam int GAP_NONE       = 0;
   localparam int GAP_RANDOM     = 1;
   localparam int GAP_SLOT_LATE  = 2;
@@ -230,6 +233,7 @@
   int    window_threshold [MAX_WINDOWS];
   int    window_beats     [MAX_WINDOWS];
   int    window_words     [MAX_WINDOWS];
+  int    window_cut       [MAX_WINDOWS];
 
   logic [319:0] beat_memory [MAX_BEATS];
   logic [63:0]  word_memory [MAX_WORDS];
@@ -245,6 +249,7 @@
     int    threshold;
     int    beats;
     int    words;
+    int    cut;
 
     file = $fopen({cases_root, "/", name, "/windows.txt"}, "r");
     if (file == 0) begin
@@ -262,8 +267,16 @@
       fields = $sscanf(line, "%d %d %d %h %d %d", carrier, cell_id, reps, threshold, beats, words);
       if (fields != 6)
         continue;
+      if ($sscanf(line, "%d %d %d %h %d %d %d", carrier, cell_id, reps, threshold, beats, words,
+                  cut) == 7)
+        fields = 7;
+      else
+        cut = 0;
+
+      // An optional seventh field is where a window is cut short, in beats
       if (window_count >= MAX_WINDOWS || beats > MAX_BEATS || words > MAX_WORDS
-          || beats != 4 * reps * SUBCARRIERS * SYMBOLS) begin
+          || beats != 4 * reps * SUBCARRIERS * SYMBOLS
+          || (fields == 7 && (cut <= 0 || cut >= beats || cut % SYMBOLS != 0))) begin
         fail($sformatf("bad line in %s/windows.txt: %s", name, line));
         $finish;
       end
@@ -273,6 +286,7 @@
       window_threshold[window_count] = threshold;
       window_beats[window_count]     = beats;
       window_words[window_count]     = words;
+      window_cut[window_count]       = cut;
       window_count++;
     end
     $fclose(file);
@@ -862,6 +876,7 @@
   int          search_max        = 0;
   bit          search_limit_check = 1'b0;
   int          summaries_seen    = 0;
+  int          sat_summaries [2] = '{0, 0};
   int          words_seen        = 0;
   int          report_progress_edge = 0;
 
@@ -940,6 +955,8 @@
       if (word !== expect_word[0])
         fail($sformatf("%s word %0d: expected %016h, seen %016h", uid_name[uid],
                        expect_index[0], expect_word[0], word));
+      else if (word[63])
+        sat_summaries[word[SAT_BIT]]++;
       if (expect_word[0][63]) begin
         search = cycle - uid_last_beat[uid];
         if (search > search_max)
@@ -2321,6 +2338,132 @@
   endtask
 
   // ==========================================================================
+  // Test: clipping
+  // ==========================================================================
+
+  task automatic expect_id();
+    logic [31:0] data;
+    axi_read(ADDR_ID, data);
+    if (data != ID_VALUE)
+      fail($sformatf("ID %08h, expected %08h", data, ID_VALUE));
+  endtask
+
+  task automatic expect_both_sat_values();
+    if (sat_summaries[1] == 0 || sat_summaries[0] == 0)
+      fail($sformatf("summaries checked with SAT 1: %0d, with SAT 0: %0d; both are needed",
+                     sat_summaries[1], sat_summaries[0]));
+    note($sformatf("summaries checked with SAT 1: %0d, with SAT 0: %0d", sat_summaries[1],
+                   sat_summaries[0]));
+  endtask
+
+  // Clipping windows, each followed by a clean one whose first writes meet the
+  // clipped accumulators as stale bank data, then 32 repetitions either side of
+  // the limit and 20 whose sums stay just below it
+  task automatic test_clipping();
+    expect_id();
+    search_limit_check = 1'b1;
+    run_set("clipping");
+    finish_run();
+    expect_both_sat_values();
+  endtask
+
+  // ==========================================================================
+  // Test: abandon
+  // ==========================================================================
+
+  // Window w up to its cut; the last beat sent is the fifth of a clipping slot
+  task automatic send_to_cut(input int w, output int fifth_edge);
+    if (window_cut[w] == 0) begin
+      fail($sformatf("%s w%02d has no cut", set_name, w));
+      $finish;
+    end
+    prepare_window(w);
+    send_window(w, 0, window_cut[w], 1'b0);
+    window_abandoned = 1'b1;
+    fifth_edge = beat_edge;
+  endtask
+
+  task automatic check_flight(input int fifth_edge, input string what);
+    int flight;
+    flight = window_first_edge - fifth_edge;
+    note($sformatf("%s: next start %0d cycles after the last fifth beat", what, flight));
+    if (flight < 1 || flight > FLIGHT_LIMIT)
+      fail($sformatf("%s: next start %0d cycles after the last fifth beat, meant for 1 to %0d",
+                     what, flight, FLIGHT_LIMIT));
+  endtask
+
+  task automatic test_abandon();
+    int fifth_edge;
+    int start_edge;
+
+    expect_id();
+    load_set("abandon");
+    for (int w = 0; w < window_count; w++)
+      prepare_window(w);
+    set_enable(1'b1);
+    clear_sticky();
+
+    // Early start right after the slot of the only clip, whose adds are still in the lanes
+    note("clipping window cut by an early start");
+    send_to_cut(0, fifth_edge);
+    prepare_window(1);
+    repeat (random_range(0, 3)) @(posedge clk_core);
+    send_window(1, 0, window_beats[1]);
+    check_flight(fifth_edge, "early start");
+    wait_words(120000);
+    expect_status(32'h1, 32'h1, "FRAME_ERR after the early start");
+    clear_sticky();
+
+    // Abort right after that slot. The core takes a command within 6 cycles of
+    // its write, so a start after that finds the window abandoned.
+    note("clipping window cut by an abort");
+    send_to_cut(0, fifth_edge);
+    prepare_window(2);
+    last_cmd_edge = -1;
+    fork
+      send_command();
+    join_none
+    while (last_cmd_edge < fifth_edge)
+      @(posedge clk_core);
+    start_edge = last_cmd_edge + 7;
+    wait_edge(start_edge - 1);
+    send_window(2, 0, 1);
+    if (window_first_edge != start_edge)
+      fail($sformatf("start after the abort taken at %0d, offered for %0d", window_first_edge,
+                     start_edge));
+    check_flight(fifth_edge, "abort");
+    send_window(2, 1, window_beats[2]);
+    wait_words(120000);
+    expect_status(32'h1, 32'h0, "FRAME_ERR after the abort");
+
+    // Report port stalled while the next carrier accumulates, in both orders. A
+    // detection word keeps each summary word out of the output register meanwhile.
+    if (window_words[0] < 2 || window_words[1] < 2)
+      fail("the stalled windows need a detection word ahead of the summary word");
+    note("clipping window's words wait while a clean window accumulates");
+    sink_hold = 1'b1;
+    send_full(0);
+    send_full(1);
+    if (summaries_pending() != 2)
+      fail("the stall does not span both windows");
+    repeat (200) @(posedge clk_core);
+    if (!report_valid)
+      fail("no word offered while the report port is stalled");
+    sink_hold = 1'b0;
+    while (summaries_pending() > 1)
+      @(posedge clk_core);
+    sink_hold = 1'b1;
+    note("clean window's words wait while a clipping window accumulates");
+    send_full(0);
+    if (summaries_pending() != 2)
+      fail("the stall does not span both windows");
+    repeat (200) @(posedge clk_core);
+    sink_hold = 1'b0;
+    finish_run();
+    expect_both_sat_values();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2341,7 +2484,7 @@
     if (random_state == 0)
       random_state = 1;
     if (!(test_name inside {"workload", "stalls", "gaps", "reps", "saturation", "threshold",
-                            "ties", "framing", "resets", "axi"})) begin
+                            "ties", "framing", "resets", "axi", "clipping", "abandon"})) begin
       fail({"unknown test ", test_name});
       $finish;
     end
@@ -2436,5 +2579,21 @@
       -> run_end;
     end
   end
+
+  initial begin
+    @(run_start);
+    if (test_name == "clipping") begin
+      test_clipping();
+      -> run_end;
+    end
+  end
+
+  initial begin
+    @(run_start);
+    if (test_name == "abandon") begin
+      test_abandon();
+      -> run_end;
+    end
+  end
 
 endmodule
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -12,7 +12,9 @@
 
 Each folder holds one case set.
 ``windows.txt`` has one line per window in replay order
-(``carrier cell_id reps threshold_hex beats words``, after the leading comment lines),
+(``carrier cell_id reps threshold_hex beats words``, after the leading comment lines).
+A seventh field on a window that a testbench cuts short gives the beats sent before
+the cut, and the words are those of the whole window.
 ``wNN.beats`` has one line of 80 hex digits per beat (``replay_data[319:0]``, the first
 line is the ``replay_sop`` beat) and ``wNN.words`` has one line of 16 hex digits per
 expected report word.
@@ -21,9 +23,9 @@
 
 The sets are listed in the following table.
 
-==========  =======  ==============================================================================================
+==========  =======  =================================================================================================================
 Set         Windows  Contents
-==========  =======  ==============================================================================================
+==========  =======  =================================================================================================================
 workload    8        Carriers 0 to 7, 8 repetitions, 1 to 4 detections each (five candidates above T on carrier 3).
 reps1       4        Carriers 0 to 3 at 1 repetition.
 reps32      1        One window of 32 repetitions.
@@ -34,4 +36,6 @@
 short       6        Six windows of 1 repetition for stall, framing and reset runs.
 accsat      1        32 repetitions of full-scale devices that drive accumulators to both 16-bit limits.
 rising      1        Peaks that rise along the candidate order, so entries of the four strongest move down.
-==========  =======  ==============================================================================================
+clipping    9        Clipping windows of 17 repetitions, each followed by a clean one, then sums at and just below the 16-bit limit.
+abandon     3        A clipping window of 17 repetitions, cut after the slot of its first clip, and two clean windows of 1 repetition.
+==========  =======  =================================================================================================================
