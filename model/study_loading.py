#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wiq_model as model

DELTA = 2.0 ** -8
MU = 0.5


def complex_taps(w):
    return np.array([complex(*c) for c in w]) / 32768


def image_levels(w, truth, antenna):
    """Image power left by taps w over the uplink mirror band and over the full band, in dB below the direct path."""
    k1, k2, size = truth["k1"][antenna], truth["k2"][antenna], truth["fft"]
    v = np.conj(k1) * complex_taps(w)
    v[0] += k2
    grid = np.fft.fft(v, size)
    mirror = (-np.asarray(truth["occupied"])) % size
    band = np.mean(np.abs(grid[mirror]) ** 2) / abs(k1) ** 2
    full = np.mean(np.abs(grid) ** 2) / abs(k1) ** 2
    return 10 * np.log10(band), 10 * np.log10(full)


def toeplitz(c, taps):
    return np.array([[complex(*c[k - l]) for k in range(taps)] for l in range(taps)])


def float_update(w, g, mu_shift):
    new = []
    for (wi, wq), value in zip(w, g):
        step = value * 2.0 ** (15 - mu_shift)
        step_re = min(max(math.floor(step.real), -(1 << 20)), 1 << 20)
        step_im = min(max(math.floor(step.imag), -(1 << 20)), 1 << 20)
        new.append((model.sat16(wi - step_re), model.sat16(wq - step_im)))
    return new


def solve_block(corr, w, taps, solver, config):
    """One block: bit-exact adopted solve, or a float reference of the plain or unloaded solve."""
    if solver == "adopted":
        result = model.solve(corr["c"], corr["p"], corr["ctt"], taps, config["delta_shift"],
                             config["pivot_shift"], config["metric_level"])
        if result["outcome"] != "commit":
            return result["outcome"], result["metric"], list(w)
        return "commit", result["metric"], model.update(w, result["g"], config["mu_shift"])
    p_f = [model.norm(re, im, 0) for re, im in corr["p"]]
    metric = model.metric_of(p_f, model.norm(corr["ctt"], 0, 0))
    r = toeplitz(corr["c"], taps)
    loading = 0.0 if solver == "unloaded" else 2.0 ** -config["delta_shift"] * corr["ctt"]
    g = np.linalg.solve(r + loading * np.eye(taps), np.array([complex(*v) for v in corr["p"]]))
    return "commit", metric, float_update(w, g, config["mu_shift"])


def signal_loop(scene, antenna, taps, iterations, solver, config, block=model.BLOCK, weak=None):
    truth = scene["truth"]
    k1, k2 = truth["k1"][antenna], truth["k2"][antenna]
    w_opt = np.zeros(taps, complex)
    w_opt[0] = -k2 / np.conj(k1)
    corrector = model.Corrector(taps)
    w = [(0, 0)] * taps
    rows = []
    for n in range(iterations):
        low = 16 + n * block
        corrector.commit(antenna, w)
        corrector.clear(antenna)
        corrector.run(antenna, scene["rx"][antenna][low - taps:low])
        x = scene["rx"][antenna][low:low + block]
        e = corrector.run(antenna, x)
        corr = model.correlate(scene["tx"][low:low + block], x, e, taps)
        before = None if weak is None else abs(np.vdot(weak, complex_taps(w) - w_opt))
        outcome, metric, w = solve_block(corr, w, taps, solver, config)
        band, full = image_levels(w, truth, antenna)
        row = dict(iteration=n + 1, outcome=outcome, metric=metric, band=band, full=full,
                   largest=max(max(abs(a), abs(b)) for a, b in w))
        if weak is not None:
            row["growth"] = abs(np.vdot(weak, complex_taps(w) - w_opt)) / before
        rows.append(row)
    return rows


def weak_mode(tx, taps):
    t = np.array([complex(*s) for s in tx])
    lags = {m: np.sum(t[max(0, m):len(t) + min(0, m)] * np.conj(t[max(0, -m):len(t) - max(0, m)]))
            for m in range(-(taps - 1), taps)}
    r = np.array([[lags[k - l] for k in range(taps)] for l in range(taps)]) / lags[0].real
    values, vectors = np.linalg.eigh(r)
    return values, vectors[:, 0], {m: lags[m] / lags[0].real for m in lags}


def correlation_loop(lags, gain, k1, k2, taps, iterations, solver, config, weak):
    """Noise-free loop: c = conj(k1 gain) r, p = R (w - w_opt) exactly, bit-exact or float solve."""
    ctt = 1 << 40
    c = {}
    for m in lags:
        value = np.conj(k1 * gain) * ctt * lags[m]
        c[m] = (int(round(value.real)), int(round(value.imag)))
    r = toeplitz(c, taps)
    w_opt = np.zeros(taps, complex)
    w_opt[0] = -k2 / np.conj(k1)
    w = [(0, 0)] * taps
    growth = []
    for n in range(iterations):
        error = complex_taps(w) - w_opt
        p = [(int(round(v.real)), int(round(v.imag))) for v in r @ error]
        before = abs(np.vdot(weak, error))
        outcome, metric, w = solve_block(dict(c=c, p=p, ctt=ctt), w, taps, solver, config)
        growth.append(abs(np.vdot(weak, complex_taps(w) - w_opt)) / before)
    return growth, w


def theory(value, solver):
    if solver == "plain":
        return abs(1 - MU * value / (value + DELTA))
    return abs(1 - MU * abs(value) ** 2 / (abs(value) ** 2 + DELTA ** 2))


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(width) for h, width in zip(header, widths)), rule]
    lines += ["  ".join(str(x).ljust(width) for x, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, "", ""])


CONFIGS = [("reset shifts 8/1/12", "adopted", dict(model.DEFAULT_CONFIG)),
           ("shifts 8/1/20", "adopted", dict(model.DEFAULT_CONFIG, pivot_shift=20)),
           ("shifts 4/3/12", "adopted", dict(model.DEFAULT_CONFIG, delta_shift=4, mu_shift=3)),
           ("unloaded float, mu 1/2", "unloaded", dict(model.DEFAULT_CONFIG))]


def count(rows):
    outcomes = {}
    for row in rows:
        outcomes[row["outcome"]] = outcomes.get(row["outcome"], 0) + 1
    return " ".join("%s %d" % item for item in sorted(outcomes.items()))


def study_subband(iterations):
    out = []
    summary = []
    for taps in (4, 6):
        for fraction in (0.16, 0.2):
            scene = model.scenario(n=model.BLOCK * iterations + 64, seed=21, subband=(fraction, 0.25),
                                   leak_delay=(0, 0, 0, 0), leak_phase=(30.0, 120.0, 180.0, -60.0))
            truth = scene["truth"]
            start_band, start_full = image_levels([(0, 0)] * taps, truth, 0)
            runs = {}
            for name, solver, config in CONFIGS:
                rows = signal_loop(scene, 0, taps, iterations, solver, config)
                runs[name] = rows
                summary.append([taps, "%d%%" % round(fraction * 100), name, count(rows),
                                "%.1f" % start_band, "%.1f" % rows[-1]["band"], "%.1f" % start_full,
                                "%.1f" % rows[-1]["full"], max(r["largest"] for r in rows)])
            out.append("T = %d, subband %d%%, bit-exact solve, shifts 8/1/20 and 4/3/12\n\n"
                       % (taps, round(fraction * 100)))
            out.append(table(["iteration", "8/1/20 metric", "band dB", "full dB", "largest tap",
                              "4/3/12 metric", "band dB", "full dB", "largest tap"],
                             [[a["iteration"], a["metric"], "%.1f" % a["band"], "%.1f" % a["full"], a["largest"],
                               b["metric"], "%.1f" % b["band"], "%.1f" % b["full"], b["largest"]]
                              for a, b in zip(runs["shifts 8/1/20"], runs["shifts 4/3/12"])]))
    head = ["T", "subband", "solve and shifts", "outcomes", "band dB start", "band dB end", "full dB start",
            "full dB end", "largest tap"]
    return table(head, summary) + "\n" + "\n".join(out)


def inverted_scene(iterations, phase):
    return model.scenario(n=model.BLOCK * iterations + 64, seed=31, subband=(0.18, 0.25), fft=1024, floor_db=-34.0,
                          leak_gain=(1.0,) * 4, leak_phase=(phase,) * 4, leak_delay=(0, 0, 0, 0), echo=0.0,
                          peak=0.45)


def study_phase(iterations):
    taps = 4
    config = dict(model.DEFAULT_CONFIG, pivot_shift=20)
    base = inverted_scene(iterations, 180.0)
    values, weak, lags = weak_mode(base["tx"], taps)
    k1, k2 = base["truth"]["k1"][0], base["truth"]["k2"][0]
    text = ["Eigenvalues of the reference Toeplitz matrix (c_tt = 1): %s\n\n"
            % ", ".join("%.2e" % v for v in values)]

    rows = []
    for phase in (0.0, 45.0, 90.0, 135.0, 157.5, 180.0, -135.0, -90.0, -45.0):
        gain = np.exp(1j * np.deg2rad(phase))
        weak_value = np.conj(k1 * gain) * values[0]
        row = ["%g" % phase, "%.5f%+.5fj" % (weak_value.real, weak_value.imag)]
        for solver in ("plain", "adopted"):
            growth, w = correlation_loop(lags, gain, k1, k2, taps, iterations, solver, config, weak)
            row += ["%.3f" % theory(weak_value, solver), "%.3f" % np.exp(np.mean(np.log(growth[2:])))]
        rows.append(row)
    text.append("Noise-free loop, weak-mode growth factor per iteration (theory and geometric mean of iterations"
                " 3 to %d)\n\n" % iterations)
    text.append(table(["phase deg", "weak mode / c_tt", "plain theory", "plain loop", "adopted theory",
                       "adopted loop"], rows))

    runs = [("plain float, shifts 8/1", "plain", config),
            ("adopted, shifts 8/1/20", "adopted", config),
            ("adopted, shifts 4/3/12", "adopted", dict(config, delta_shift=4, mu_shift=3, pivot_shift=12))]
    rows = []
    for phase in (0.0, 90.0, 180.0, -90.0):
        scene = inverted_scene(iterations, phase)
        start_band, start_full = image_levels([(0, 0)] * taps, scene["truth"], 0)
        for name, solver, settings in runs:
            result = signal_loop(scene, 0, taps, iterations, solver, settings, weak=weak)
            growth = [r["growth"] for r in result[2:]]
            rows.append(["%g" % phase, name, "%.3f" % np.exp(np.mean(np.log(growth))),
                         "%.1f" % start_band, "%.1f" % result[-1]["band"], "%.1f" % start_full,
                         "%.1f" % result[-1]["full"], max(r["largest"] for r in result)])
            if phase == 180.0 and solver == "plain" or phase == 180.0 and name == "adopted, shifts 8/1/20":
                text.append("Inverted leakage (x = -t), %s, per iteration (image before the first update: %.1f dB in"
                            " band, %.1f dB full band)\n\n" % (name, start_band, start_full))
                text.append(table(["iteration", "metric", "weak-mode growth", "image in band dB",
                                   "image full band dB", "largest tap"],
                                  [[r["iteration"], r["metric"], "%.3f" % r["growth"], "%.1f" % r["band"],
                                    "%.1f" % r["full"], r["largest"]] for r in result]))
    text.append("Sampled blocks, summary after %d iterations\n\n" % iterations)
    text.append(table(["phase deg", "solve and shifts", "mean growth", "band dB start", "band dB end",
                       "full dB start", "full dB end", "largest tap"], rows))
    return "".join(text)


def study_delay(iterations):
    rows = []
    scene = model.scenario(n=model.BLOCK * iterations + 64, seed=41, leak_delay=(0, 1, 2, 0),
                           leak_phase=(45.0, 45.0, 45.0, 45.0))
    truth = scene["truth"]
    for antenna in (0, 1, 2):
        for name, solver, config in CONFIGS[1:3]:
            result = signal_loop(scene, antenna, 4, iterations, solver, config)
            start = image_levels([(0, 0)] * 4, truth, antenna)[1]
            rows.append([truth["delay"][antenna], name, count(result), "%.1f" % start,
                         "%.1f" % result[-1]["full"], max(r["largest"] for r in result)])
    return table(["residual delay", "shifts", "outcomes", "full dB start", "full dB end", "largest tap"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=16)
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    text = ["Subband uplink\n\n", study_subband(args.iterations),
            "\nLeakage phase and weak mode\n\n", study_phase(args.iterations),
            "\nResidual leakage delay, full-band uplink, T = 4\n\n", study_delay(args.iterations)]
    report = "".join(text)
    print(report)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(report)


if __name__ == "__main__":
    main()
