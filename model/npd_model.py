#!/usr/bin/env python3
# ============================================================================
# npd_model.py
# Bit-exact reference model of the detector
# ============================================================================

import math
import pathlib
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and word widths
# ----------------------------------------------------------------------------

ANTENNAS = 16
BEAMS = 16
SUBCARRIERS = 48
SYMBOLS = 5
SET_SIZE = 12
BINS = 64
CANDIDATES = SUBCARRIERS
MAX_REPS = 32
LIST_SIZE = 4

SAMPLE_W = 10
BEAM_W = 12
PROD_W = 11
ACC_W = 16
XSEARCH_W = 18
METRIC_W = 36
NOISE_W = 42

BEAM_SHIFT = 12
PROD_SHIFT = 13
METRIC_SHIFT = 10
THRESH_FRAC = 8
NOISE_PAIRS = CANDIDATES * BEAMS

GOLD_NC = 1600


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def round_half_away(value, shift):
    """(v + 2^(k-1) - (v < 0)) >>> k, for ints and int64 arrays."""
    half = 1 << (shift - 1)
    if isinstance(value, np.ndarray):
        return (value + half - (value < 0)) >> shift
    return (value + half - (1 if value < 0 else 0)) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


# ----------------------------------------------------------------------------
# Twiddle tables
# ----------------------------------------------------------------------------

def twiddle(m, points, sign):
    angle = sign * 2.0 * math.pi * m / points
    return round(1024 * math.cos(angle)), round(1024 * math.sin(angle))


# Wr(m) = round(1024 exp(-j 2 pi m / 16))
WR_I = np.array([twiddle(m, 16, -1)[0] for m in range(16)], dtype=np.int64)
WR_Q = np.array([twiddle(m, 16, -1)[1] for m in range(16)], dtype=np.int64)

# V(m) = round(1024 exp(+j 2 pi m / 64)), positive so that bin k is delay k
V_I = np.array([twiddle(m, 64, +1)[0] for m in range(64)], dtype=np.int64)
V_Q = np.array([twiddle(m, 64, +1)[1] for m in range(64)], dtype=np.int64)


# ----------------------------------------------------------------------------
# Beam transform
# ----------------------------------------------------------------------------

def complex_matmul(x_i, x_q, w_i, w_q):
    """Rows of x times the transposed matrix w, exact in int64."""
    y_i = x_i @ w_i.T - x_q @ w_q.T
    y_q = x_i @ w_q.T + x_q @ w_i.T
    return y_i, y_q


_DIRECT_INDEX = np.array([[(k * n) % 16 for n in range(16)] for k in range(16)])
_DIRECT_I = WR_I[_DIRECT_INDEX]
_DIRECT_Q = WR_Q[_DIRECT_INDEX]


def dft_direct(x_i, x_q):
    """X(k) = sum_n x(n) Wr(kn mod 16), exact, rows of 16 antennas."""
    return complex_matmul(np.asarray(x_i, dtype=np.int64),
                          np.asarray(x_q, dtype=np.int64),
                          _DIRECT_I, _DIRECT_Q)


# (-j)^m as exact unit entries
_ROT_I = np.array([1, 0, -1, 0], dtype=np.int64)
_ROT_Q = np.array([0, -1, 0, 1], dtype=np.int64)
_RADIX4_INDEX = np.array([[(a * b) % 4 for b in range(4)] for a in range(4)])
_RADIX4_I = _ROT_I[_RADIX4_INDEX]
_RADIX4_Q = _ROT_Q[_RADIX4_INDEX]


def dft_factored(x_i, x_q):
    """Radix-4 x 4 form: n = 4 n1 + n2, k = k1 + 4 k2, middle Wr(k1 n2)."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    rows = x_i.shape[:-1]

    # first stage over n1, for every n2
    a_i = x_i.reshape(rows + (4, 4)).swapaxes(-1, -2)
    a_q = x_q.reshape(rows + (4, 4)).swapaxes(-1, -2)
    s1_i, s1_q = complex_matmul(a_i, a_q, _RADIX4_I, _RADIX4_Q)

    # middle twiddles Wr(k1 n2), array index [n2][k1]
    mid = np.array([[(k1 * n2) for k1 in range(4)] for n2 in range(4)])
    m_i = s1_i * WR_I[mid] - s1_q * WR_Q[mid]
    m_q = s1_i * WR_Q[mid] + s1_q * WR_I[mid]

    # second stage over n2, for every k1
    b_i = m_i.swapaxes(-1, -2)
    b_q = m_q.swapaxes(-1, -2)
    s2_i, s2_q = complex_matmul(b_i, b_q, _RADIX4_I, _RADIX4_Q)

    # array index [k1][k2] to k = k1 + 4 k2
    out_i = s2_i.swapaxes(-1, -2).reshape(rows + (16,))
    out_q = s2_q.swapaxes(-1, -2).reshape(rows + (16,))
    return out_i, out_q


def beam_round(sum_i, sum_q):
    return (saturate(round_half_away(sum_i, BEAM_SHIFT), BEAM_W),
            saturate(round_half_away(sum_q, BEAM_SHIFT), BEAM_W))


# ----------------------------------------------------------------------------
# Hopping, 3GPP TS 36.211 sections 7.2 and 10.1.6.1
# ----------------------------------------------------------------------------

def gold_sequence(c_init, length):
    total = GOLD_NC + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length)]


def hop_f(cell_id, count):
    """f(t) for t = 0 .. count-1."""
    c = gold_sequence(cell_id, 10 * count + 10)
    values = []
    previous = 0
    for t in range(count):
        word = 0
        for n in range(10 * t + 1, 10 * t + 10):
            word += c[n] << (n - (10 * t + 1))
        previous = (previous + word % (SET_SIZE - 1) + 1) % SET_SIZE
        values.append(previous)
    return values


def hop_offsets(cell_id, reps):
    """O_t = f(t) for t >= 1 and O_0 = 0, for t = 0 .. reps-1."""
    f = hop_f(cell_id, reps)
    offsets = [0]
    for t in range(1, reps):
        offsets.append(f[t])
    return offsets


def hop_local_recursive(l0, groups, f):
    """Local index per group from the step rule, for checking the closed form."""
    local = [l0]
    for i in range(1, groups):
        previous = local[-1]
        if i % 4 in (1, 3):
            local.append(previous ^ 1)
        elif i % 4 == 2:
            local.append((previous + 6) % SET_SIZE)
        else:
            local.append((local[0] + f[i // 4]) % SET_SIZE)
    return local


def hop_forward(candidate, group, offsets):
    """Subcarrier that candidate occupies in a group (closed form)."""
    t, r = divmod(group, 4)
    base = (candidate % SET_SIZE + offsets[t]) % SET_SIZE
    if r == 0:
        local = base
    elif r == 1:
        local = base ^ 1
    elif r == 2:
        local = ((base ^ 1) + 6) % SET_SIZE
    else:
        local = (base + 6) % SET_SIZE
    return SET_SIZE * (candidate // SET_SIZE) + local


def hop_inverse(group, subcarrier, offsets):
    """Candidate, previous subcarrier, hop distance and minus flag of a beat."""
    t, r = divmod(group, 4)
    local = subcarrier % SET_SIZE
    band = SET_SIZE * (subcarrier // SET_SIZE)
    if r == 0:
        base = local
    elif r == 1:
        base = local ^ 1
    elif r == 2:
        base = ((local + 6) % SET_SIZE) ^ 1
    else:
        base = (local + 6) % SET_SIZE
    candidate = band + (base - offsets[t]) % SET_SIZE
    if r == 0:
        return candidate, None, 0, False
    if r == 2:
        previous = band + (local + 6) % SET_SIZE
        return candidate, previous, 6, local < 6
    previous = band + (local ^ 1)
    return candidate, previous, 1, local % 2 == 0


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def beats_to_arrays(beats):
    """Beats as int64 arrays I and Q of shape (n, 16)."""
    data = np.asarray(beats)
    if np.iscomplexobj(data):
        samples_i = np.real(data)
        samples_q = np.imag(data)
    elif data.ndim == 3 and data.shape[-1] == 2:
        samples_i = data[..., 0]
        samples_q = data[..., 1]
    else:
        raise ValueError("beats must be complex (n, 16) or integer (n, 16, 2)")
    if not (np.all(samples_i == np.round(samples_i)) and np.all(samples_q == np.round(samples_q))):
        raise ValueError("samples must be integers")
    samples_i = samples_i.astype(np.int64)
    samples_q = samples_q.astype(np.int64)
    limit = 1 << (SAMPLE_W - 1)
    for part in (samples_i, samples_q):
        if part.shape[-1] != ANTENNAS or part.min() < -limit or part.max() > limit - 1:
            raise ValueError("samples must be 16 per beat, 10-bit signed")
    return samples_i, samples_q


def beat_to_int(sample_i, sample_q):
    value = 0
    mask = (1 << SAMPLE_W) - 1
    for antenna in range(ANTENNAS):
        field = (int(sample_i[antenna]) & mask) | ((int(sample_q[antenna]) & mask) << SAMPLE_W)
        value |= field << (20 * antenna)
    return value


def int_to_beat(value):
    mask = (1 << SAMPLE_W) - 1
    sign = 1 << (SAMPLE_W - 1)
    samples_i = []
    samples_q = []
    for antenna in range(ANTENNAS):
        field = value >> (20 * antenna)
        sample_i = field & mask
        sample_q = (field >> SAMPLE_W) & mask
        samples_i.append(sample_i - 2 * sign if sample_i & sign else sample_i)
        samples_q.append(sample_q - 2 * sign if sample_q & sign else sample_q)
    return samples_i, samples_q


# ----------------------------------------------------------------------------
# Report words
# ----------------------------------------------------------------------------

def detection_word(carrier, candidate, beam, timing_bin, metric):
    return ((carrier & 7) << 60) | ((candidate & 63) << 54) | ((beam & 15) << 50) \
        | ((timing_bin & 63) << 44) | (metric & ((1 << METRIC_W) - 1))


def summary_word(carrier, count, noise_sum):
    return (1 << 63) | ((carrier & 7) << 60) | ((count & 7) << 57) \
        | (noise_sum & ((1 << NOISE_W) - 1))


def decode_word(word):
    if word >> 63:
        return {"type": "summary", "carrier": (word >> 60) & 7,
                "count": (word >> 57) & 7, "noise_sum": word & ((1 << NOISE_W) - 1)}
    return {"type": "detection", "carrier": (word >> 60) & 7,
            "candidate": (word >> 54) & 63, "beam": (word >> 50) & 15,
            "bin": (word >> 44) & 63, "metric": word & ((1 << METRIC_W) - 1)}


# ----------------------------------------------------------------------------
# Differential product and accumulation
# ----------------------------------------------------------------------------

def product_rounded(cur_i, cur_q, prev_i, prev_q, minus):
    """round_half_away(B(cur) conj(B(prev)) / 2^13), conj first on a minus hop."""
    p_i = cur_i * prev_i + cur_q * prev_q
    p_q = cur_q * prev_i - cur_i * prev_q
    p_q = np.where(minus, -p_q, p_q) if isinstance(p_q, np.ndarray) else (-p_q if minus else p_q)
    return round_half_away(p_i, PROD_SHIFT), round_half_away(p_q, PROD_SHIFT)


def product(cur_i, cur_q, prev_i, prev_q, minus):
    """Differential product as it enters the accumulator, 11 bits."""
    p_i, p_q = product_rounded(cur_i, cur_q, prev_i, prev_q, minus)
    return saturate(p_i, PROD_W), saturate(p_q, PROD_W)


def hop_tables(cell_id, reps):
    """Per group: candidate, previous subcarrier, hop distance, minus, indexed by s."""
    offsets = hop_offsets(cell_id, reps)
    tables = []
    for group in range(4 * reps):
        rows = [hop_inverse(group, s, offsets) for s in range(SUBCARRIERS)]
        tables.append({
            "candidate": np.array([row[0] for row in rows]),
            "previous": np.array([row[1] if row[1] is not None else 0 for row in rows]),
            "hop": rows[0][2],
            "minus": np.array([row[3] for row in rows]),
        })
    return tables


# ----------------------------------------------------------------------------
# Timing search
# ----------------------------------------------------------------------------

def timing_metrics(a1_i, a1_q, a6_i, a6_q):
    """M(c, b, k) for accumulators shaped (48, 16)."""
    bins = np.arange(BINS)
    v1_i = V_I[bins]
    v1_q = V_Q[bins]
    v6_i = V_I[(6 * bins) % BINS]
    v6_q = V_Q[(6 * bins) % BINS]
    a1_i = a1_i[..., None]
    a1_q = a1_q[..., None]
    a6_i = a6_i[..., None]
    a6_q = a6_q[..., None]
    x_i = a1_i * v1_i - a1_q * v1_q + a6_i * v6_i - a6_q * v6_q
    x_q = a1_i * v1_q + a1_q * v1_i + a6_i * v6_q + a6_q * v6_i
    x_i = round_half_away(x_i, METRIC_SHIFT)
    x_q = round_half_away(x_q, METRIC_SHIFT)
    limit = 1 << (XSEARCH_W - 1)
    assert x_i.min() >= -limit and x_i.max() < limit
    assert x_q.min() >= -limit and x_q.max() < limit
    return x_i * x_i + x_q * x_q


def noise_sum(a1_i, a1_q, a6_i, a6_q):
    total = 0
    for part in (a1_i, a1_q, a6_i, a6_q):
        total += int(np.sum(part.astype(np.int64) ** 2))
    assert total < (1 << NOISE_W)
    return total


def passes_threshold(metric, threshold, total):
    return metric * NOISE_PAIRS * (1 << THRESH_FRAC) > threshold * total


def strongest(peaks):
    """Candidates of the four-entry list, strongest first; peaks[c] = M."""
    entries = []
    for candidate, peak in enumerate(peaks):
        if len(entries) == LIST_SIZE and not peak > entries[-1][1]:
            continue
        position = len(entries)
        while position > 0 and entries[position - 1][1] < peak:
            position -= 1
        entries.insert(position, (candidate, peak))
        del entries[LIST_SIZE:]
    return [entry[0] for entry in entries]


def search(a1_i, a1_q, a6_i, a6_q, threshold):
    metrics = timing_metrics(a1_i, a1_q, a6_i, a6_q)
    flat = metrics.reshape(CANDIDATES, BEAMS * BINS)
    where = flat.argmax(axis=1)
    peaks = [int(flat[c, where[c]]) for c in range(CANDIDATES)]
    total = noise_sum(a1_i, a1_q, a6_i, a6_q)
    detections = []
    for candidate in strongest(peaks):
        if not passes_threshold(peaks[candidate], threshold, total):
            break
        beam, timing_bin = divmod(int(where[candidate]), BINS)
        detections.append((candidate, beam, timing_bin, peaks[candidate]))
    return detections, total, peaks, metrics


# ----------------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------------

def run_window(beats, carrier, cell_id, reps, threshold, trace=None):
    """Report words of one window, in output order."""
    if not 1 <= reps <= MAX_REPS:
        raise ValueError("reps must be 1 to 32")
    groups = 4 * reps
    samples_i, samples_q = beats_to_arrays(beats)
    if samples_i.shape[0] != groups * SUBCARRIERS * SYMBOLS:
        raise ValueError("window has %d beats, expected %d"
                         % (samples_i.shape[0], groups * SUBCARRIERS * SYMBOLS))

    # combiner
    shape = (groups, SUBCARRIERS, SYMBOLS, ANTENNAS)
    comb_i = samples_i.reshape(shape).sum(axis=2)
    comb_q = samples_q.reshape(shape).sum(axis=2)

    # beam transform
    sum_i, sum_q = dft_direct(comb_i, comb_q)
    beam_i, beam_q = beam_round(sum_i, sum_q)

    # differential product and accumulation
    acc = {hop: [np.zeros((CANDIDATES, BEAMS), dtype=np.int64) for _ in range(2)]
           for hop in (1, 6)}
    low_product = 0
    high_product = 0
    product_clipped = 0
    tables = hop_tables(cell_id & 0x1FF, reps)
    for group in range(1, groups):
        table = tables[group]
        if table["hop"] == 0:
            continue
        previous = table["previous"]
        minus = table["minus"][:, None]
        raw_i, raw_q = product_rounded(beam_i[group], beam_q[group],
                                       beam_i[group - 1][previous], beam_q[group - 1][previous],
                                       minus)
        p_i = saturate(raw_i, PROD_W)
        p_q = saturate(raw_q, PROD_W)
        product_clipped += int(np.count_nonzero(raw_i != p_i) + np.count_nonzero(raw_q != p_q))
        low_product = min(low_product, int(p_i.min()), int(p_q.min()))
        high_product = max(high_product, int(p_i.max()), int(p_q.max()))
        hop = table["hop"]
        first = (group == 1 and hop == 1) or (group == 2 and hop == 6)
        order = table["candidate"]
        for part, value in zip(acc[hop], (p_i, p_q)):
            if first:
                part[order] = value
            else:
                part[order] = saturate(part[order] + value, ACC_W)

    # timing search and report
    a1_i, a1_q = acc[1]
    a6_i, a6_q = acc[6]
    detections, total, peaks, metrics = search(a1_i, a1_q, a6_i, a6_q, threshold)
    words = [detection_word(carrier, *entry) for entry in detections]
    words.append(summary_word(carrier, len(detections), total))

    if trace is not None:
        trace.update({
            "beam_i": beam_i, "beam_q": beam_q,
            "beam_clipped": int(np.count_nonzero(round_half_away(sum_i, BEAM_SHIFT) != beam_i)
                                + np.count_nonzero(round_half_away(sum_q, BEAM_SHIFT) != beam_q)),
            "product_range": (low_product, high_product),
            "product_clipped": product_clipped,
            "a1_i": a1_i, "a1_q": a1_q, "a6_i": a6_i, "a6_q": a6_q,
            "peaks": peaks, "noise_sum": total, "metrics": metrics,
            "detections": detections,
        })
    return words


def largest_passing_threshold(metric, total):
    """Largest T (16 bits) with M 768 256 > T sum, or None."""
    if total == 0:
        return None
    scaled = metric * NOISE_PAIRS * (1 << THRESH_FRAC)
    largest = (scaled - 1) // total
    return min(largest, (1 << 16) - 1) if largest >= 0 else None


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_windows(folder):
    folder = pathlib.Path(folder)
    windows = []
    for line in (folder / "windows.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        carrier, cell_id, reps, threshold, beats, words = line.split()
        windows.append({"carrier": int(carrier), "cell_id": int(cell_id), "reps": int(reps),
                        "threshold": int(threshold, 16), "beats": int(beats),
                        "words": int(words)})
    return windows


def read_beats(path):
    rows = []
    for line in pathlib.Path(path).read_text().split():
        samples_i, samples_q = int_to_beat(int(line, 16))
        rows.append(list(zip(samples_i, samples_q)))
    return np.array(rows, dtype=np.int64)


def check_set(folder):
    """Rerun the model on a case set; returns the number of mismatching windows."""
    folder = pathlib.Path(folder)
    failures = 0
    for index, window in enumerate(read_windows(folder)):
        beats = read_beats(folder / ("w%02d.beats" % index))
        expected = [int(line, 16) for line in
                    (folder / ("w%02d.words" % index)).read_text().split()]
        words = run_window(beats, window["carrier"], window["cell_id"], window["reps"],
                           window["threshold"])
        good = (words == expected and len(beats) == window["beats"]
                and len(words) == window["words"])
        failures += 0 if good else 1
        print("%s w%02d %s" % (folder.name, index, "match" if good else "MISMATCH"))
    return failures


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: npd_model.py CASE_FOLDER...")
    bad = sum(check_set(folder) for folder in sys.argv[1:] if pathlib.Path(folder).is_dir())
    sys.exit(1 if bad else 0)
