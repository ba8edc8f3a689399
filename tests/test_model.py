import filecmp
import os
import random
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import wiq_model as model

SOLVE_TOLERANCE = 1e-4


def random_sample(rng):
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def complex_of(pair):
    return complex(pair[0], pair[1])


# corrector

@pytest.mark.parametrize("taps", range(3, 7))
def test_zero_taps_pass_samples(taps):
    rng = random.Random(taps)
    corrector = model.Corrector(taps)
    for n in range(400):
        antenna = rng.randrange(4)
        sample = random_sample(rng)
        assert corrector.issue(antenna, sample) == sample


def test_rounding_half_up():
    corrector = model.Corrector(4)
    corrector.write_tap(0, 0, (16384, 0))
    expected = {(1, 0): (2, 0), (-1, 0): (-1, 0), (3, 0): (5, 0), (-3, 0): (-4, 0),
                (0, 1): (0, 1), (0, -1): (0, 0), (0, 3): (0, 2), (0, -3): (0, -1)}
    for sample, out in expected.items():
        corrector.clear(0)
        assert corrector.issue(0, sample) == out


def test_saturation_at_both_edges():
    corrector = model.Corrector(3)
    corrector.commit(0, [(32767, 0)] * 3)
    assert corrector.issue(0, (32767, 0)) == (32767, 0)
    corrector.clear(0)
    assert corrector.issue(0, (-32768, 0)) == (-32768, 0)
    corrector.clear(0)
    assert corrector.issue(0, (32767, 32767)) == (32767, 1)
    corrector.commit(1, [(0, 32767)] * 3)
    assert corrector.issue(1, (-32768, -32768)) == (-32768, -32768)
    corrector.clear(1)
    assert corrector.issue(1, (32767, 32767)) == (32767, 32767)


@pytest.mark.parametrize("taps", range(3, 7))
def test_corrector_against_float(taps):
    rng = random.Random(10 + taps)
    corrector = model.Corrector(taps)
    coefs = [[random_sample(rng) for _ in range(taps)] for _ in range(4)]
    for antenna in range(4):
        corrector.commit(antenna, coefs[antenna])
    streams = [[] for _ in range(4)]
    for n in range(600):
        antenna = rng.randrange(4)
        sample = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        streams[antenna].append(sample)
        out = corrector.issue(antenna, sample)
        history = streams[antenna][::-1][:taps]
        value = complex_of(sample) + sum(complex_of(w) / 32768 * complex_of(x).conjugate()
                                         for w, x in zip(coefs[antenna], history))
        expected = tuple(int(min(32767, max(-32768, np.floor(v + 0.5)))) for v in (value.real, value.imag))
        assert out == expected


def test_history_clear_and_per_antenna_shift():
    corrector = model.Corrector(3)
    corrector.commit(2, [(0, 0), (32767, 0), (0, 0)])
    corrector.issue(2, (1000, 0))
    corrector.issue(1, (-5000, 0))
    assert corrector.issue(2, (2000, 0)) == (3000, 0)
    corrector.clear(2)
    assert corrector.issue(2, (0, 0)) == (0, 0)


# solver float

def float_value(a):
    return complex(a[0], a[1]) * 2.0 ** a[2]


def test_norm_keeps_24_bits():
    rng = random.Random(1)
    values = [(1 << 23) - 1, -(1 << 23), 1 << 23, -(1 << 23) - 1, 1, -1, (1 << 47) - 1, -(1 << 47)]
    for n in range(2000):
        bits = rng.randint(1, 100)
        values.append(rng.randint(-(1 << bits), 1 << bits))
    for re in values:
        im = rng.choice(values)
        if re == 0 and im == 0:
            assert model.norm(re, im, 5) == (0, 0, 0)
            continue
        mre, mim, e = model.norm(re, im, 7)
        assert max(model.nbits(mre), model.nbits(mim)) == 24
        shift = e - 7
        if shift <= 0:
            assert (mre, mim) == (re << -shift, im << -shift)
        else:
            assert (mre, mim) == (re >> shift, im >> shift)


def test_arithmetic_against_float():
    rng = random.Random(2)

    def operand():
        return model.norm(rng.randint(-(1 << 30), 1 << 30), rng.randint(-(1 << 30), 1 << 30), rng.randint(-40, 40))

    for n in range(3000):
        a, b = operand(), operand()
        fa, fb = float_value(a), float_value(b)
        assert abs(float_value(model.mul(a, b)) - fa * fb) <= 2 ** -21 * abs(fa * fb)
        assert float_value(model.conj(a)) == pytest.approx(fa.conjugate(), rel=2 ** -22)
        scale = max(abs(fa), abs(fb))
        assert abs(float_value(model.add(a, b)) - (fa + fb)) <= 2 ** -21 * scale
        assert abs(float_value(model.sub(a, b)) - (fa - fb)) <= 2 ** -21 * scale
    assert model.sub(model.ZERO, (-(1 << 23), 5, 3)) == ((1 << 22), -3, 4)


def test_recip_accuracy():
    rng = random.Random(3)
    worst = 0.0
    for n in range(5000):
        a = model.norm(rng.randint(-(1 << 40), 1 << 40), rng.randint(-(1 << 40), 1 << 40), rng.randint(-90, 90))
        product = float_value(model.recip(a)) * float_value(a)
        worst = max(worst, abs(product - 1))
    assert worst < 2 ** -20
    assert model.recip(model.ZERO) == model.ZERO


def test_size_order():
    assert model.size(model.ZERO) < model.size((1, 0, -200))
    assert model.size((1 << 22, 0, 3)) < model.size((1 << 22, 0, 4))
    assert model.size((-(1 << 23), 0, 3)) > model.size(((1 << 23) - 1, 0, 3))


def random_system(rng, taps):
    ctt = rng.randint(1 << 30, 1 << 41)
    gain = rng.uniform(0.1, 1.0) * np.exp(1j * rng.uniform(-np.pi, np.pi))
    c = {}
    for m in range(-(taps - 1), taps):
        value = gain * ctt * ((1.0 if m == 0 else 0.0) + 0.2 * complex(rng.gauss(0, 1), rng.gauss(0, 1)))
        c[m] = (int(value.real), int(value.imag))
    p = [(int(rng.gauss(0, 1) * ctt * 0.05), int(rng.gauss(0, 1) * ctt * 0.05)) for _ in range(taps)]
    return c, p, ctt


@pytest.mark.parametrize("taps", range(3, 7))
def test_solve_against_least_squares(taps):
    rng = random.Random(40 + taps)
    for n in range(60):
        c, p, ctt = random_system(rng, taps)
        delta_shift = rng.choice([2, 4, 8, 12])
        result = model.solve(c, p, ctt, taps, delta_shift, 31, 0)
        assert result["outcome"] == "commit"
        r = np.array([[complex_of(c[k - l]) for k in range(taps)] for l in range(taps)])
        loading = (2.0 ** -delta_shift * ctt) ** 2
        normal = r.conj().T @ r + loading * np.eye(taps)
        reference = np.linalg.solve(normal, r.conj().T @ np.array([complex_of(v) for v in p]))
        g = np.array([float_value(v) for v in result["g"]])
        assert np.linalg.norm(g - reference) <= SOLVE_TOLERANCE * np.linalg.norm(reference)


def test_metric_value():
    taps = 4
    ctt = 1 << 36
    p = [(ctt >> 4, 0), (0, -(ctt >> 5)), (0, 0), (ctt >> 6, ctt >> 6)]
    c = {m: (ctt if m == 0 else 0, 0) for m in range(-(taps - 1), taps)}
    expected = (2 ** -8 + 2 ** -10 + 2 * 2 ** -12) * 2 ** 24
    result = model.solve(c, p, ctt, taps, 8, 12, 0)
    assert result["metric"] == pytest.approx(expected, abs=2)
    assert model.solve(c, p, ctt, taps, 8, 12, result["metric"])["outcome"] == "commit"
    assert model.solve(c, p, ctt, taps, 8, 12, result["metric"] + 1)["outcome"] == "converged"


def test_pivot_discard():
    taps = 4
    ctt = 1 << 40
    c = {m: (int(0.7 * ctt * np.cos(0.6 * m)), int(0.7 * ctt * np.sin(0.6 * m))) for m in range(-(taps - 1), taps)}
    p = [(1 << 30, 1 << 29)] * taps
    assert model.solve(c, p, ctt, taps, 15, 4, 0)["outcome"] == "pivot"
    assert model.solve(c, p, ctt, taps, 4, 16, 0)["outcome"] == "commit"
    zero = {m: (0, 0) for m in c}
    assert model.solve(zero, p, 0, taps, 8, 12, 0)["outcome"] == "pivot"


def test_update_step_and_saturation():
    w = [(100, -100), (32000, -32000), (0, 0)]
    g = [(1 << 22, -(1 << 22), -22), ((1 << 23) - 1, -(1 << 23), 0), (3, -3, -16)]
    assert model.update(w, g, 1) == [(100 - 16384, -100 + 16384), (-32768, 32767), (0, 1)]
    assert model.update(w, g, 15)[0] == (100 - 1, -100 + 1)


# correlations

def test_correlate_against_numpy():
    rng = np.random.default_rng(5)
    taps = 5
    n = 300
    t, x, e = [[(int(a), int(b)) for a, b in rng.integers(-32768, 32768, (n, 2))] for _ in range(3)]
    corr = model.correlate(t, x, e, taps)
    tc, xc, ec = [np.array([complex_of(s) for s in signal]) for signal in (t, x, e)]
    for m in range(-(taps - 1), taps):
        index = np.arange(max(0, m), min(n, n + m))
        assert complex_of(corr["c"][m]) == np.sum(tc[index] * np.conj(xc[index - m]))
    for l in range(taps):
        index = np.arange(l, n)
        assert complex_of(corr["p"][l]) == np.sum(tc[index - l] * ec[index])
    assert corr["ctt"] == np.sum(np.abs(tc) ** 2)


def test_correlate_full_scale_fits_48_bits():
    t = [(-32768, -32768)] * model.BLOCK
    x = [(32767, -32768)] * model.BLOCK
    corr = model.correlate(t, x, t, 3)
    assert corr["ctt"] == model.BLOCK << 31
    for value in list(corr["c"].values()) + corr["p"]:
        for part in value:
            assert -(1 << 47) <= part < (1 << 47)


# lane format

def test_lane_beats_round_trip():
    rng = random.Random(6)
    samples = [(-32768, 32767), (0, -1)] + [random_sample(rng) for _ in range(200)]
    beats = model.lane_beats(samples)
    assert [frame for _, frame in beats[:4]] == [1, 1, 0, 0]
    assert beats[0] == (0x80, 1) and beats[1] == (0x00, 1) and beats[2] == (0x7F, 0) and beats[3] == (0xFF, 0)
    assert model.lane_samples(beats) == samples
    assert model.lane_samples(beats[2:]) == samples[1:]


# gap mark

def lane_stream(count):
    return [(n, -n) for n in range(count)]


def marks_of(written):
    return [mark for _, mark in written]


def test_no_loss_gives_no_mark():
    samples = lane_stream(300)
    assert model.lane_marks(samples, set()) == [(sample, False) for sample in samples]


@pytest.mark.parametrize("lost", [{0}, {1}, {57}, {57, 58, 59}, {298}])
def test_first_sample_after_a_loss_is_marked(lost):
    samples = lane_stream(300)
    written = model.lane_marks(samples, lost)
    assert [sample for sample, _ in written] == [s for n, s in enumerate(samples) if n not in lost]
    marked = [sample for sample, mark in written if mark]
    assert marked == [samples[max(lost) + 1]]


def test_loss_of_the_last_sample_marks_nothing_yet():
    written = model.lane_marks(lane_stream(300), {299})
    assert len(written) == 299 and not any(marks_of(written))


def test_faults_with_no_write_between_give_one_mark():
    samples = lane_stream(300)
    overflow_then_frame_error = {100, 101, 102, 103}
    written = model.lane_marks(samples, overflow_then_frame_error)
    assert [sample for sample, mark in written if mark] == [samples[104]]


def test_faults_with_a_write_between_give_two_marks():
    samples = lane_stream(300)
    written = model.lane_marks(samples, {100, 102, 103, 104})
    assert [sample for sample, mark in written if mark] == [samples[101], samples[105]]


# x[0] is the written sample at index start; a fault of length one is an
# overflow and of length three a frame error
@pytest.mark.parametrize("length", [1, 3])
@pytest.mark.parametrize("k", [0, 1, 1000, model.BLOCK - 1])
def test_marked_sample_takes_the_place_of_the_gap(length, k):
    start = 40
    samples = lane_stream(start + model.BLOCK + 20)
    lost = set(range(start + k, start + k + length))
    written = model.lane_marks(samples, lost)
    x = written[start:]
    assert x[k] == (samples[start + k + length], True)
    assert not any(marks_of(x[:k]))
    assert model.gap_discard(marks_of(x))


@pytest.mark.parametrize("length", [1, 3])
def test_sound_block_right_after_a_gap_is_discarded(length):
    start = 40
    samples = lane_stream(start + model.BLOCK + 20)
    lost = set(range(start - length, start))
    written = model.lane_marks(samples, lost)
    x = written[start - length:]
    assert [sample for sample, _ in x[:model.BLOCK]] == samples[start:start + model.BLOCK]
    assert x[0][1]
    assert model.gap_discard(marks_of(x))


@pytest.mark.parametrize("length", [1, 3])
def test_mark_read_before_the_capture_opens_changes_nothing(length):
    start = 40
    samples = lane_stream(start + model.BLOCK + 20)
    written = model.lane_marks(samples, set(range(start - length, start)))
    x = written[start - length + 1:]
    assert not model.gap_discard(marks_of(x))


def test_marks_after_the_block_change_nothing():
    marks = [False] * (model.BLOCK + 8)
    marks[model.BLOCK - 1] = True
    assert model.gap_discard(marks)
    marks[model.BLOCK - 1] = False
    for late in range(model.BLOCK, model.BLOCK + 8):
        marks[late] = True
    assert not model.gap_discard(marks)


# estimation loop

def image_level(truth, antenna, w):
    k1, k2 = truth["k1"][antenna], truth["k2"][antenna]
    residual = np.array([complex_of(v) / 32768 for v in w]) * np.conj(k1)
    residual[0] += k2
    return 10 * np.log10(np.sum(np.abs(residual) ** 2) / abs(k1) ** 2)


def test_loop_removes_image_at_every_leakage_phase():
    taps, block, iterations = 4, 8192, 5
    scene = model.scenario(n=block * iterations + 16, seed=11, leak_phase=(0.0, 90.0, 180.0, -135.0),
                           leak_delay=(0, 0, 0, 0))
    config = dict(model.DEFAULT_CONFIG, pivot_shift=24)
    for antenna in range(4):
        corrector = model.Corrector(taps)
        w = [(0, 0)] * taps
        start = image_level(scene["truth"], antenna, w)
        for n in range(iterations):
            low = 16 + n * block
            corrector.commit(antenna, w)
            x = scene["rx"][antenna][low:low + block]
            e = corrector.run(antenna, x)
            result = model.estimate(scene["tx"][low:low + block], x, e, w, config, taps)
            assert result["outcome"] == "commit"
            w = result["w_new"]
        assert image_level(scene["truth"], antenna, w) < start - 6


def test_generated_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_unit_cases.py"), "--out", str(tmp_path)],
                   check=True, stdout=subprocess.DEVNULL)
    for group in ("solver", "corrector", "correlate"):
        names = sorted(os.listdir(tmp_path / group))
        assert names == sorted(os.listdir(os.path.join(ROOT, "tests", "cases", group)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / group, os.path.join(ROOT, "tests", "cases", group),
                                                   names, shallow=False)
        assert not mismatch and not errors
