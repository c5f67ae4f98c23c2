#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Stimulus and expected report words for the testbench
# ============================================================================

import argparse
import math
import pathlib
import shutil
import sys

import numpy as np

import npd_model as model

REPO = pathlib.Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"

# Beam amplitude per unit of sample amplitude: 5 symbols x 16 antennas x 1024 / 2^12
BEAM_GAIN = 20

# ----------------------------------------------------------------------------
# Window description
# ----------------------------------------------------------------------------


class Device:
    def __init__(self, candidate, beam, delay, level, phase=None):
        self.candidate = candidate
        self.beam = beam
        self.delay = delay
        self.level = level
        self.phase = phase


class Window:
    def __init__(self, carrier, cell_id, reps, devices=(), sigma=0.0, seed=0,
                 detect=None, above=None, threshold=None, pattern=None):
        self.carrier = carrier
        self.cell_id = cell_id
        self.reps = reps
        self.devices = list(devices)
        self.sigma = sigma
        self.seed = seed
        self.detect = detect
        self.above = above
        self.threshold = threshold
        self.pattern = pattern


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def preamble_beats(window):
    """Devices as plane waves with a delay ramp, in Gaussian noise, 10-bit."""
    groups = 4 * window.reps
    shape = (groups, model.SUBCARRIERS, model.SYMBOLS, model.ANTENNAS)

    # RandomState keeps its stream fixed across numpy releases
    rng = np.random.RandomState(window.seed)
    field = np.zeros(shape, dtype=np.complex128)
    if window.sigma > 0:
        field += rng.normal(0.0, window.sigma, shape) + 1j * rng.normal(0.0, window.sigma, shape)

    offsets = model.hop_offsets(window.cell_id & 0x1FF, window.reps)
    antenna = np.arange(model.ANTENNAS)
    for device in window.devices:
        phase = device.phase if device.phase is not None else rng.uniform(0.0, 2.0 * math.pi)
        for group in range(groups):
            s = model.hop_forward(device.candidate, group, offsets)
            angle = (phase + 2.0 * math.pi * antenna * device.beam / 16.0
                     - 2.0 * math.pi * s * device.delay / 64.0)
            field[group, s, :, :] += device.level * np.exp(1j * angle)

    samples_i = np.clip(np.round(field.real), -512, 511).astype(np.int64)
    samples_q = np.clip(np.round(field.imag), -512, 511).astype(np.int64)
    beats = np.stack([samples_i, samples_q], axis=-1)
    return beats.reshape(-1, model.ANTENNAS, 2)


def corner_beats(window):
    """Full-scale in-phase samples at the sign corners, one corner per slot."""
    groups = 4 * window.reps
    rng = np.random.RandomState(window.seed)
    corners = [(-512, -512), (511, 511), (-512, 511), (511, -512)]
    beats = np.zeros((groups, model.SUBCARRIERS, model.SYMBOLS, model.ANTENNAS, 2),
                     dtype=np.int64)
    for group in range(groups):
        for s in range(model.SUBCARRIERS):
            sample_i, sample_q = corners[rng.randint(4)]
            if window.pattern == "corners":
                beats[group, s, :, :] = (sample_i, sample_q)
                continue

            # odd antennas at the opposite corner put the slot on beam 8
            beam8 = rng.randint(2) == 1
            for antenna in range(model.ANTENNAS):
                if beam8 and antenna % 2:
                    beats[group, s, :, antenna] = (-1 - sample_i, -1 - sample_q)
                else:
                    beats[group, s, :, antenna] = (sample_i, sample_q)

    # a run of slots at (-512, -512) on beam 0 so that both groups of a product sit there
    beats[0:3, 0:model.SET_SIZE] = -512
    return beats.reshape(-1, model.ANTENNAS, 2)


# ----------------------------------------------------------------------------
# Threshold choice
# ----------------------------------------------------------------------------

def ranked_ratios(trace):
    """Candidates by peak, ties to the lower candidate, with T bounds."""
    total = trace["noise_sum"]
    order = sorted(range(model.CANDIDATES), key=lambda c: (-trace["peaks"][c], c))
    return order, total


def bounded_threshold(trace, passing):
    """T that passes the first `passing` ranked candidates and fails the next one."""
    order, total = ranked_ratios(trace)
    peaks = trace["peaks"]
    scale = model.NOISE_PAIRS * (1 << model.THRESH_FRAC)
    high = (1 << 16) - 1
    if passing > 0:
        high = min(high, model.largest_passing_threshold(peaks[order[passing - 1]], total))
    low = -(-peaks[order[passing]] * scale // total) if passing < model.CANDIDATES else 0
    if low > high:
        raise ValueError("no threshold passes %d candidates (T from %d to %d)"
                         % (passing, low, high))
    if low == 0:
        return max(1, high // 2)

    # keep T at 4.0 or more where the bounds allow it
    low = max(low, min(4 << model.THRESH_FRAC, high))
    return int(round(math.sqrt(low * high)))


def count_above(trace, threshold):
    return sum(1 for peak in trace["peaks"]
               if model.passes_threshold(peak, threshold, trace["noise_sum"]))


# ----------------------------------------------------------------------------
# Case sets
# ----------------------------------------------------------------------------

def workload_windows():
    table = [
        (0, [(5, 3, 10, 90), (29, 11, 37, 55)], 1, None),
        (1, [(0, 0, 0, 85), (20, 6, 51, 70), (47, 15, 63, 50)], 2, None),
        (97, [(12, 8, 22, 90), (13, 2, 5, 75), (33, 13, 44, 65), (41, 4, 30, 50)], 3, None),
        (150, [(3, 1, 12, 80), (16, 5, 28, 78), (26, 9, 47, 76), (38, 12, 57, 74),
               (45, 14, 2, 72)], None, 5),
        (255, [(7, 7, 15, 88), (31, 10, 41, 84)], 2, None),
        (301, [(2, 4, 8, 90), (18, 0, 33, 80), (44, 15, 60, 70)], 3, None),
        (400, [(9, 6, 19, 85), (21, 3, 26, 80), (34, 9, 41, 75), (40, 12, 53, 70)], 4, None),
        (503, [(1, 2, 4, 90), (11, 5, 17, 70), (23, 8, 29, 60), (35, 11, 45, 55),
               (46, 14, 61, 50)], 2, None),
    ]
    windows = []
    for carrier, (cell_id, devices, detect, above) in enumerate(table):
        windows.append(Window(carrier, cell_id, 8, [Device(*d) for d in devices], sigma=20.0,
                              seed=1000 + carrier, detect=detect, above=above))
    return windows


def reps1_windows():
    table = [
        (0, 42, [(6, 5, 12, 90), (30, 10, 50, 45)], 1),
        (1, 123, [(14, 1, 7, 90), (25, 13, 33, 85), (43, 7, 58, 45)], 2),
        (2, 256, [(4, 9, 20, 88), (19, 3, 44, 86), (37, 15, 1, 84)], 3),
        (3, 499, [(10, 0, 63, 90), (22, 6, 31, 87), (28, 11, 16, 84), (39, 2, 48, 81)], 4),
    ]
    return [Window(carrier, cell_id, 1, [Device(*d) for d in devices], sigma=10.0,
                   seed=2000 + carrier, detect=detect)
            for carrier, cell_id, devices, detect in table]


def reps32_windows():
    devices = [(8, 4, 13, 70), (19, 12, 36, 55), (32, 7, 55, 45), (45, 1, 27, 35)]
    return [Window(6, 222, 32, [Device(*d) for d in devices], sigma=24.0, seed=3000,
                   detect=3)]


def saturation_windows():
    return [Window(2, 17, 1, seed=4000, detect=2, pattern="corners"),
            Window(5, 333, 2, seed=4001, detect=3, pattern="beams")]


def threshold_windows(trace_of):
    # seven devices of one level keep the strongest peak near 200 N, within the 16-bit T
    devices = [(15, 10, 21, 76), (27, 3, 48, 76), (40, 13, 9, 76), (4, 6, 33, 76),
               (33, 0, 58, 76), (46, 8, 14, 76), (20, 15, 40, 76)]
    base = Window(4, 77, 2, [Device(*d) for d in devices], sigma=16.0, seed=5000)
    trace = trace_of(base)
    order, total = ranked_ratios(trace)
    largest = model.largest_passing_threshold(trace["peaks"][order[0]], total)
    if largest is None or largest >= (1 << 16) - 1:
        raise ValueError("threshold set: strongest peak is not thresholdable")
    passing = Window(4, 77, 2, base.devices, sigma=16.0, seed=5000, threshold=largest)
    failing = Window(4, 77, 2, base.devices, sigma=16.0, seed=5000, threshold=largest + 1)
    return [passing, failing]


def ties_windows():
    # Delays that are multiples of 4 turn the 12-subcarrier offset into quarter turns,
    # so the quantized samples of c, c+12, c+24 and c+36 are exact rotations.
    devices = [Device(9, 6, 36, 95, 0.4)]
    for band in range(4):
        devices.append(Device(2 + 12 * band, 11, 20, 70, 1.1))
    return [Window(3, 60, 1, devices, sigma=0.0, seed=6000, above=5)]


def accsat_windows():
    # Full-scale devices without noise: a delay of 0 adds +1023 per hop-1 product and a
    # delay of 32 adds -1024, so 64 products over 32 repetitions pass both 16-bit limits.
    devices = [Device(5, 0, 0, 2000, 1.25 * math.pi), Device(30, 0, 32, 2000, 1.25 * math.pi)]
    return [Window(1, 5, 32, devices, sigma=0.0, seed=9000, detect=2)]


def rising_windows():
    # Peaks rise along the candidate order, so each new candidate enters the list
    # above the ones it holds and pushes them down.
    devices = [Device(3 + 7 * index, (5 * index) % 16, 6 * index + 2, 60 + 10 * index)
               for index in range(7)]
    return [Window(4, 123, 1, devices, sigma=3.0, seed=9100, above=7)]


def quiet_windows():
    return [Window(7, 411, 1, sigma=40.0, seed=7000, above=0)]


def short_windows():
    table = [
        (5, 88, [(17, 2, 40, 90)], 1),
        (2, 199, [(3, 14, 9, 90), (36, 5, 27, 80)], 2),
        (7, 502, [(21, 8, 60, 88), (26, 0, 3, 86), (47, 12, 35, 84)], 3),
        (0, 3, [(11, 9, 18, 90), (12, 4, 50, 45)], 1),
        (3, 311, [(0, 15, 1, 90), (24, 10, 45, 86), (33, 6, 22, 84), (44, 3, 57, 82)], 4),
        (6, 145, [(8, 1, 30, 90), (31, 11, 14, 75)], 2),
    ]
    return [Window(carrier, cell_id, 1, [Device(*d) for d in devices], sigma=10.0,
                   seed=8000 + index, detect=detect)
            for index, (carrier, cell_id, devices, detect) in enumerate(table)]


# ----------------------------------------------------------------------------
# Evaluation and files
# ----------------------------------------------------------------------------

def window_beats(window):
    if window.pattern is not None:
        return corner_beats(window)
    return preamble_beats(window)


def evaluate(window, beats, threshold):
    trace = {}
    words = model.run_window(beats, window.carrier, window.cell_id, window.reps, threshold,
                             trace)
    return words, trace


def trace_of(window):
    return evaluate(window, window_beats(window), 0)[1]


def pick_threshold(window, trace):
    if window.threshold is not None:
        return window.threshold
    if window.detect is not None:
        return bounded_threshold(trace, window.detect)
    return bounded_threshold(trace, window.above)


def window_report(name, index, window, threshold, words, trace):
    detections = trace["detections"]
    devices = {device.candidate: device for device in window.devices}
    matched = 0
    for candidate, beam, timing_bin, _ in detections:
        device = devices.get(candidate)
        if device is not None and device.beam == beam and device.delay == timing_bin:
            matched += 1
    beams = np.concatenate([trace["beam_i"].ravel(), trace["beam_q"].ravel()])
    accumulators = np.concatenate([trace[key].ravel() for key in ("a1_i", "a1_q", "a6_i", "a6_q")])
    quiet = [c for c in range(model.CANDIDATES) if c not in devices]
    quiet_sum = sum(int(np.sum(trace[key][quiet] ** 2)) for key in ("a1_i", "a1_q", "a6_i", "a6_q"))
    line = ("%-10s w%02d carrier %d cell %3d reps %2d T 0x%04X  det %d (devices %d, bins ok %d)"
            "  above %2d  beams %5d..%4d clip %4d  products %5d..%4d clip %4d"
            "  acc %6d..%5d  N %.1f (quiet part %.1f)"
            % (name, index, window.carrier, window.cell_id, window.reps, threshold,
               len(detections), len(window.devices), matched, count_above(trace, threshold),
               beams.min(), beams.max(), trace["beam_clipped"],
               trace["product_range"][0], trace["product_range"][1], trace["product_clipped"],
               accumulators.min(), accumulators.max(), trace["noise_sum"] / model.NOISE_PAIRS,
               quiet_sum / model.NOISE_PAIRS))
    details = ["             c %2d beam %2d bin %2d M %d" % entry for entry in detections]
    return "\n".join([line] + details), matched


def write_set(name, windows, out_root, log):
    folder = out_root / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    lines = ["# written by model/gen_cases.py; do not edit",
             "# carrier cell_id reps threshold_hex beats words"]
    status = True
    for index, window in enumerate(windows):
        beats = window_beats(window)
        trace = evaluate(window, beats, 0)[1]
        threshold = pick_threshold(window, trace)
        words, trace = evaluate(window, beats, threshold)

        with open(folder / ("w%02d.beats" % index), "w") as handle:
            for row in beats:
                value = model.beat_to_int(row[:, 0], row[:, 1])
                handle.write("%080x\n" % value)
        with open(folder / ("w%02d.words" % index), "w") as handle:
            for word in words:
                handle.write("%016x\n" % word)
        lines.append("%d %d %d %04x %d %d" % (window.carrier, window.cell_id, window.reps,
                                            threshold, len(beats), len(words)))

        text, matched = window_report(name, index, window, threshold, words, trace)
        log.append(text)
        print(text)
        if window.devices and matched != len(trace["detections"]):
            print("  reported bin or beam differs from the applied delay or beam")
            status = False
        if window.detect is not None and len(trace["detections"]) != window.detect:
            print("  detection count differs from the target %d" % window.detect)
            status = False

    (folder / "windows.txt").write_text("\n".join(lines) + "\n")
    return status


SETS = {
    "workload": workload_windows,
    "reps1": reps1_windows,
    "reps32": reps32_windows,
    "saturation": saturation_windows,
    "threshold": lambda: threshold_windows(trace_of),
    "ties": ties_windows,
    "quiet": quiet_windows,
    "short": short_windows,
    "accsat": accsat_windows,
    "rising": rising_windows,
}

PURPOSE = {
    "workload": "Carriers 0 to 7, 8 repetitions, 1 to 4 detections each "
                "(five candidates above T on carrier 3).",
    "reps1": "Carriers 0 to 3 at 1 repetition.",
    "reps32": "One window of 32 repetitions.",
    "saturation": "Full-scale in-phase samples at the sign corners (beams and products "
                  "saturate).",
    "threshold": "One window with the largest detecting T, then with T + 1.",
    "ties": "Exactly equal peaks at candidates 2, 14, 26 and 38, five candidates above T.",
    "quiet": "Noise only, no detection.",
    "short": "Six windows of 1 repetition for stall, framing and reset runs.",
    "accsat": "32 repetitions of full-scale devices that drive accumulators to both "
              "16-bit limits.",
    "rising": "Peaks that rise along the candidate order, so entries of the four "
              "strongest move down.",
}

README = """\
Test cases
==========

The files below this folder are written by model/gen_cases.py; do not edit.
They are regenerated from the repository root with::

    python3 model/gen_cases.py

The random streams are seeded, so the output repeats exactly.
``python3 model/npd_model.py tests/cases/*`` reruns the reference model on every
window and compares its report words with the stored ones.

Each folder holds one case set.
``windows.txt`` has one line per window in replay order
(``carrier cell_id reps threshold_hex beats words``, after the leading comment lines),
``wNN.beats`` has one line of 80 hex digits per beat (``replay_data[319:0]``, the first
line is the ``replay_sop`` beat) and ``wNN.words`` has one line of 16 hex digits per
expected report word.
The results of a window depend only on its own beats and configuration, so a
testbench may drop, cut or repeat windows and still check every complete one.

The sets are listed in the following table.

{table}
"""


def write_readme(out_root):
    rows = []
    for name in SETS:
        listing = out_root / name / "windows.txt"
        count = len(model.read_windows(out_root / name)) if listing.exists() else 0
        rows.append((name, str(count), PURPOSE[name]))
    widths = [max(len(row[column]) for row in rows + [("Set", "Windows", "Contents")])
              for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in
                             zip(("Set", "Windows", "Contents"), widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    (out_root / "README.rst").write_text(README.format(table="\n".join(lines)))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case sets.")
    parser.add_argument("sets", nargs="*", default=list(SETS), help="case sets to write")
    parser.add_argument("--out", default=str(CASES), help="case folder root")
    parser.add_argument("--log", help="file for the window summary")
    args = parser.parse_args()

    out_root = pathlib.Path(args.out)
    log = []
    good = True
    for name in args.sets:
        if name not in SETS:
            sys.exit("unknown case set %s" % name)
        good = write_set(name, SETS[name](), out_root, log) and good
    write_readme(out_root)
    if args.log:
        pathlib.Path(args.log).write_text("\n".join(log) + "\n")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
