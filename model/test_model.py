# ============================================================================
# test_model.py
# Unit tests of the reference model
# ============================================================================

import cmath
import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import npd_model as model  # noqa: E402

CELLS = (0, 1, 97, 150, 255, 301, 400, 503, 511)


# ----------------------------------------------------------------------------
# Loop-by-loop reference of one window
# ----------------------------------------------------------------------------

def rha(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def table(points, sign):
    values = []
    for m in range(points):
        w = 1024 * cmath.exp(sign * 2j * math.pi * m / points)
        values.append((round(w.real), round(w.imag)))
    return values


def reference_window(beats, carrier, cell_id, reps, threshold):
    """Scalar Python form, hopping taken forward rather than inverted."""
    wr = table(16, -1)
    v = table(64, +1)
    groups = 4 * reps
    offsets = model.hop_offsets(cell_id, reps)

    beams = []
    for group in range(groups):
        row = []
        for s in range(48):
            base = (group * 48 + s) * 5
            comb = [(sum(int(beats[base + j][a][0]) for j in range(5)),
                     sum(int(beats[base + j][a][1]) for j in range(5))) for a in range(16)]
            out = []
            for k in range(16):
                total_i = 0
                total_q = 0
                for n in range(16):
                    w_i, w_q = wr[(k * n) % 16]
                    total_i += comb[n][0] * w_i - comb[n][1] * w_q
                    total_q += comb[n][0] * w_q + comb[n][1] * w_i
                out.append((sat(rha(total_i, 12), 12), sat(rha(total_q, 12), 12)))
            row.append(out)
        beams.append(row)

    acc = {1: {}, 6: {}}
    for group in range(1, groups):
        if group % 4 == 0:
            continue
        for c in range(48):
            s = model.hop_forward(c, group, offsets)
            previous = model.hop_forward(c, group - 1, offsets)
            hop = abs(s - previous)
            for b in range(16):
                cur_i, cur_q = beams[group][s][b]
                prev_i, prev_q = beams[group - 1][previous][b]
                p_i = cur_i * prev_i + cur_q * prev_q
                p_q = cur_q * prev_i - cur_i * prev_q
                if s < previous:
                    p_q = -p_q
                p_i = sat(rha(p_i, 13), 11)
                p_q = sat(rha(p_q, 13), 11)
                if (c, b) not in acc[hop]:
                    acc[hop][(c, b)] = (p_i, p_q)
                else:
                    old_i, old_q = acc[hop][(c, b)]
                    acc[hop][(c, b)] = (sat(old_i + p_i, 16), sat(old_q + p_q, 16))

    total = 0
    peaks = []
    for c in range(48):
        best = (-1, 0, 0)
        for b in range(16):
            a1 = acc[1].get((c, b), (0, 0))
            a6 = acc[6].get((c, b), (0, 0))
            total += a1[0] ** 2 + a1[1] ** 2 + a6[0] ** 2 + a6[1] ** 2
            for k in range(64):
                v1 = v[k]
                v6 = v[(6 * k) % 64]
                x_i = a1[0] * v1[0] - a1[1] * v1[1] + a6[0] * v6[0] - a6[1] * v6[1]
                x_q = a1[0] * v1[1] + a1[1] * v1[0] + a6[0] * v6[1] + a6[1] * v6[0]
                metric = rha(x_i, 10) ** 2 + rha(x_q, 10) ** 2
                if metric > best[0]:
                    best = (metric, b, k)
        peaks.append(best)

    ranked = sorted(range(48), key=lambda c: (-peaks[c][0], c))[:4]
    words = []
    for c in ranked:
        metric, b, k = peaks[c]
        if not metric * 768 * 256 > threshold * total:
            break
        words.append((carrier << 60) | (c << 54) | (b << 50) | (k << 44) | metric)
    words.append((1 << 63) | (carrier << 60) | (len(words) << 57) | total)
    return words


def random_window(rng, reps, level):
    count = reps * 4 * 48 * 5
    return rng.integers(-level, level, size=(count, 16, 2)).clip(-512, 511)


def tone_window(reps, cell_id, devices, noise, rng):
    """Devices as a real time-domain delay of a 64-sample symbol."""
    groups = 4 * reps
    offsets = model.hop_offsets(cell_id, reps)
    field = noise * (rng.standard_normal((groups, 48, 5, 16))
                     + 1j * rng.standard_normal((groups, 48, 5, 16)))
    antenna = np.arange(16)
    time = np.arange(64)
    for candidate, beam, delay, level in devices:
        for group in range(groups):
            s = model.hop_forward(candidate, group, offsets)
            symbol = np.exp(2j * math.pi * s * (time - delay) / 64)
            spectrum = np.fft.fft(symbol) / 64
            field[group, s] += level * spectrum[s] * np.exp(2j * math.pi * antenna * beam / 16)
    beats = np.stack([np.round(field.real), np.round(field.imag)], axis=-1)
    return beats.clip(-512, 511).astype(np.int64).reshape(-1, 16, 2)


# ----------------------------------------------------------------------------
# Beam transform
# ----------------------------------------------------------------------------

def test_dft_direct_equals_factored():
    rng = np.random.default_rng(11)
    x_i = rng.integers(-2560, 2561, size=(4000, 16))
    x_q = rng.integers(-2560, 2561, size=(4000, 16))
    x_i[:4] = [[-2560] * 16, [2555] * 16, [-2560, 2555] * 8, [2555, -2560] * 8]
    x_q[:4] = [[-2560] * 16, [2555] * 16, [2555, -2560] * 8, [-2560, 2555] * 8]

    direct = model.dft_direct(x_i, x_q)
    factored = model.dft_factored(x_i, x_q)
    assert np.array_equal(direct[0], factored[0])
    assert np.array_equal(direct[1], factored[1])
    assert np.array_equal(model.beam_round(*direct)[0], model.beam_round(*factored)[0])
    assert np.array_equal(model.beam_round(*direct)[1], model.beam_round(*factored)[1])
    assert np.abs(direct[0]).max() < (1 << 27)


def test_dft_matches_scalar_twiddles():
    rng = np.random.default_rng(12)
    wr = table(16, -1)
    x_i = rng.integers(-2560, 2561, size=(50, 16))
    x_q = rng.integers(-2560, 2561, size=(50, 16))
    sum_i, sum_q = model.dft_direct(x_i, x_q)
    for row in range(50):
        for k in range(16):
            expect = sum(complex(int(x_i[row, n]), int(x_q[row, n])) * complex(*wr[(k * n) % 16])
                         for n in range(16))
            assert (sum_i[row, k], sum_q[row, k]) == (expect.real, expect.imag)


# ----------------------------------------------------------------------------
# Differential product
# ----------------------------------------------------------------------------

def test_product_corner_saturates():
    assert model.product(-2048, -2048, -2048, -2048, False) == (1023, 0)
    assert model.product(-2048, -2048, 2047, 2047, False) == (-1024, 0)
    assert model.product(2047, 2047, 2047, 2047, False) == (1023, 0)

    corners = (-2048, 2047)
    for cur_i in corners:
        for cur_q in corners:
            for prev_i in corners:
                for prev_q in corners:
                    for minus in (False, True):
                        exact = complex(cur_i, cur_q) * complex(prev_i, -prev_q)
                        if minus:
                            exact = exact.conjugate()
                        p_i, p_q = model.product(cur_i, cur_q, prev_i, prev_q, minus)
                        for got, want in ((p_i, exact.real), (p_q, exact.imag)):
                            assert -1024 <= got <= 1023
                            assert abs(got - want / 8192) <= 1.0
                            assert got * want >= 0


def test_product_rounds_half_away():
    assert model.round_half_away(4096, 13) == 1
    assert model.round_half_away(-4096, 13) == -1
    assert model.round_half_away(4095, 13) == 0
    assert model.round_half_away(-4095, 13) == 0
    assert model.round_half_away(np.array([12288, -12288]), 13).tolist() == [2, -2]


# ----------------------------------------------------------------------------
# Timing search scale and order
# ----------------------------------------------------------------------------

def test_mean_metric_equals_noise_mean():
    rng = np.random.default_rng(21)
    for limit in (40, 3000, 32767):
        shape = (48, 16)
        parts = [rng.integers(-limit, limit + 1, size=shape) for _ in range(4)]
        metrics = model.timing_metrics(*parts)
        total = model.noise_sum(*parts)

        # Parseval with exact twiddles gives |A1|^2 + |A6|^2 per beam and candidate.
        # Twiddle and output rounding move X by at most delta in every bin.
        energy = sum(part.astype(np.float64) ** 2 for part in parts)
        delta = math.sqrt(0.5) * (1.0 + np.sqrt(2.0 * energy) / 1024.0)
        bound = 2.0 * np.sqrt(energy) * delta + delta ** 2
        mean = metrics.mean(axis=2)
        assert np.all(np.abs(mean - energy) <= bound)

        noise_mean = total / model.NOISE_PAIRS
        assert abs(metrics.mean() - noise_mean) <= bound.mean()
        assert noise_mean == energy.mean()


def test_strongest_list_order():
    assert model.strongest([5] * 48) == [0, 1, 2, 3]
    peaks = [0] * 48
    peaks[40], peaks[7], peaks[30], peaks[12], peaks[3] = 9, 9, 8, 8, 8
    assert model.strongest(peaks) == [7, 40, 3, 12]
    peaks[47] = 10
    assert model.strongest(peaks) == [47, 7, 40, 3]


def test_peak_tie_keeps_lower_beam_and_bin():
    parts = [np.zeros((48, 16), dtype=np.int64) for _ in range(4)]
    parts[0][5, 3] = 1000
    parts[0][5, 9] = 1000
    detections, total, peaks, metrics = model.search(*parts, threshold=0)
    assert detections[0][:3] == (5, 3, int(np.argmax(metrics[5, 3])))


# ----------------------------------------------------------------------------
# Hopping
# ----------------------------------------------------------------------------

def test_hop_maps_one_to_one():
    for cell in CELLS:
        offsets = model.hop_offsets(cell, 32)
        for group in range(128):
            occupied = [model.hop_forward(c, group, offsets) for c in range(48)]
            assert sorted(occupied) == list(range(48))
            for c in range(48):
                assert occupied[c] // 12 == c // 12
                assert model.hop_inverse(group, occupied[c], offsets)[0] == c


def test_hop_previous_and_sign():
    for cell in CELLS:
        offsets = model.hop_offsets(cell, 32)
        for group in range(1, 128):
            for s in range(48):
                candidate, previous, hop, minus = model.hop_inverse(group, s, offsets)
                if group % 4 == 0:
                    assert previous is None and hop == 0
                    continue
                assert previous == model.hop_forward(candidate, group - 1, offsets)
                assert abs(s - previous) == hop
                assert hop == (6 if group % 4 == 2 else 1)
                assert minus == (s < previous)


def test_hop_closed_form_matches_steps():
    for cell in CELLS:
        f = model.hop_f(cell, 32)
        assert all(0 <= value < 12 for value in f)
        assert all(f[t] != f[t - 1] for t in range(1, 32))
        offsets = model.hop_offsets(cell, 32)
        for c in range(48):
            local = model.hop_local_recursive(c % 12, 128, f)
            for group in range(128):
                assert model.hop_forward(c, group, offsets) == 12 * (c // 12) + local[group]


def test_gold_sequence_seed():
    # with c_init = 0 the sequence is x1 alone and keeps its recursion
    c = model.gold_sequence(0, 200)
    assert all(c[n + 31] == c[n + 3] ^ c[n] for n in range(160))
    c = model.gold_sequence(97, 200)
    assert c != model.gold_sequence(96, 200)


# ----------------------------------------------------------------------------
# Whole window
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("reps,level,seed", [(1, 512, 31), (2, 60, 32)])
def test_window_matches_scalar_reference(reps, level, seed):
    rng = np.random.default_rng(seed)
    beats = random_window(rng, reps, level)
    beats[: 48 * 5] = -512
    for threshold in (0, 0x0800):
        words = model.run_window(beats, 3, 150, reps, threshold)
        assert words == reference_window(beats.tolist(), 3, 150, reps, threshold)


@pytest.mark.parametrize("delay", [0, 1, 13, 37, 51, 63])
def test_delay_peaks_at_its_bin(delay):
    rng = np.random.default_rng(40 + delay)
    devices = [(17, 5, delay, 90)]
    beats = tone_window(2, 97, devices, 0.0, rng)
    trace = {}
    model.run_window(beats, 0, 97, 2, 0x0800, trace)
    assert trace["detections"][0][:3] == (17, 5, delay)


def test_threshold_boundary():
    rng = np.random.default_rng(50)
    devices = [(9, 12, 20, 70), (30, 2, 44, 70), (14, 7, 3, 70), (47, 0, 61, 70),
               (22, 9, 30, 70), (3, 4, 11, 70), (38, 15, 52, 70)]
    beats = tone_window(2, 255, devices, 8.0, rng)
    trace = {}
    model.run_window(beats, 1, 255, 2, 0, trace)
    first = trace["detections"][0]
    largest = model.largest_passing_threshold(first[3], trace["noise_sum"])
    assert 0 < largest < 0xFFFF

    words = model.run_window(beats, 1, 255, 2, largest)
    assert model.decode_word(words[0])["candidate"] == first[0]
    words = model.run_window(beats, 1, 255, 2, largest + 1)
    assert len(words) == 1 and model.decode_word(words[0])["count"] == 0

    for metric, total in ((1, 768 * 256), (3, 768 * 256 * 3), (1000, 12345678), (7, 100000)):
        largest = model.largest_passing_threshold(metric, total)
        assert model.passes_threshold(metric, largest, total)
        assert not model.passes_threshold(metric, largest + 1, total)

    # equality does not detect
    assert not model.passes_threshold(3, 768 * 256, 3)
    assert model.passes_threshold(3, 768 * 256 - 1, 3)
    assert not model.passes_threshold(0, 0, 0)


def test_accumulator_saturates():
    beats = np.full((32 * 4 * 48 * 5, 16, 2), -512, dtype=np.int64)
    trace = {}
    model.run_window(beats, 0, 0, 32, 0x0800, trace)
    assert np.all(trace["a1_i"][:, 0] == 32767)
    assert np.all(trace["a6_i"][:, 0] == 32 * 1023)
    assert not trace["a1_q"].any() and not trace["a1_i"][:, 1:].any()


def test_words_round_trip():
    word = model.detection_word(5, 47, 15, 63, (1 << 36) - 1)
    assert word == 0x5BFFF00FFFFFFFFF
    assert model.decode_word(word) == {"type": "detection", "carrier": 5, "candidate": 47,
                                       "beam": 15, "bin": 63, "metric": (1 << 36) - 1}
    word = model.summary_word(7, 4, (1 << 42) - 1)
    assert word == 0xF80003FFFFFFFFFF
    assert model.decode_word(word)["count"] == 4


def test_beat_packing():
    samples_i = list(range(-512, 512, 64))
    samples_q = [511 - 3 * a for a in range(16)]
    value = model.beat_to_int(samples_i, samples_q)
    assert value & 0x3FF == (-512) & 0x3FF
    assert (value >> 10) & 0x3FF == 511
    assert model.int_to_beat(value) == (samples_i, samples_q)
