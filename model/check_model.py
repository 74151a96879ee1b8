"""Checks of the reference model against floating point, and of tests/cases against the model."""

import argparse
import filecmp
import os
import subprocess
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mud_arith as arith
import mud_cycles as cycles
import mud_scene as scene_model
import mud_system as system

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
results = []


def check(name, passed, detail):
    results.append(passed)
    print("%s  %-28s %s" % ("PASS" if passed else "FAIL", name, detail))


def complex_of(pair):
    return pair[0] + 1j * pair[1]


# Transforms

def check_transforms():
    rng = np.random.default_rng(31)
    worst = {}
    for level in (64, 400, 1500):
        for _ in range(20):
            for size in (256, 128):
                xr = np.round(rng.normal(size=size) * level).astype(np.int64)
                xi = np.round(rng.normal(size=size) * level).astype(np.int64)
                x = xr + 1j * xi
                references = {
                    "dif fwd": (arith.dif(xr, xi), np.fft.fft(x) / 16),
                    "dif inv": (arith.dif(xr, xi, True), np.fft.ifft(x) * size / 16),
                    "dit fwd": (arith.dit(xr, xi), np.fft.fft(x) / 16),
                    "dit inv": (arith.dit(xr, xi, True), np.fft.ifft(x) * size / 16),
                }
                for name, (got, expected) in references.items():
                    error = np.abs(complex_of(got) - expected)
                    key = "%s %d" % (name, size)
                    old = worst.get(key, (0, 0))
                    worst[key] = (max(old[0], error.max()), max(old[1], np.sqrt(np.mean(error ** 2))))
    peak = max(value[0] for value in worst.values())
    rms = max(value[1] for value in worst.values())
    check("transforms vs numpy fft", peak <= 10 and rms <= 2.5, "max error %.2f LSB, worst rms %.2f LSB" % (peak, rms))


# Weight engine

def check_engine():
    """W, b01 and the gains against numpy, within the quantization of the normalized Gram matrix.

    The engine keeps G to 17 bits, so the error grows with the condition number kappa of G. We allow
    twice the first-order bound: 2 (1 + kappa |x| 2^-16) LSB for a value x in LSB.
    """
    rng = np.random.default_rng(32)
    worst = dict(w=0.0, b=0.0, g=0.0)
    tried = 0
    for _ in range(3000):
        h = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * rng.uniform(0.2, 2.0)
        s2 = int(rng.integers(16, 4096))
        hq = np.clip(np.round(h * 4096), -32768, 32767)
        pairs = tuple(tuple((int(hq[r, u].real), int(hq[r, u].imag)) for u in range(2)) for r in range(2))
        result = arith.engine_pair(pairs, s2)

        exact = hq / 4096
        gram = exact.conj().T @ exact + s2 / 4096 * np.eye(2)
        w = np.linalg.inv(gram) @ exact.conj().T
        b = w @ exact
        if np.abs(w).max() >= 7.9 or min(b[0, 0].real, b[1, 1].real) < 1 / 15:
            continue
        tried += 1
        kappa = np.linalg.cond(gram)

        def bound(value_lsb):
            return 2 * (1 + kappa * abs(value_lsb) * 2 ** -16)

        got = np.array([[complex_of(result["w00"]), complex_of(result["w01"])],
                        [complex_of(result["w10"]), complex_of(result["w11"])]])
        worst["w"] = max(worst["w"], (np.abs(got - w * 4096) / bound(np.abs(w).max() * 4096)).max())
        worst["b"] = max(worst["b"], abs(complex_of(result["b01"]) - b[0, 1] * 32768) / bound(16384))
        for gain, diagonal in ((result["g0"], b[0, 0].real), (result["g1"], b[1, 1].real)):
            # b = 1 - c loses the relative precision of c by the factor 1/b
            gain_bound = 2 * (1 + 4096 * (1 + kappa) * 2 ** -16 / diagonal ** 2)
            worst["g"] = max(worst["g"], abs(gain - 4096 / diagonal) / gain_bound)
    for key, name in (("w", "engine W vs numpy inverse"), ("b", "engine b01 vs numpy"), ("g", "engine gains vs numpy")):
        check(name, worst[key] <= 1, "worst error %.2f of the bound, %d channels" % (worst[key], tried))

    # H = 0 gives B = 0, so both gains saturate
    zero = arith.engine_pair((((0, 0), (0, 0)), ((0, 0), (0, 0))), 0)
    cleared = all(zero[name] == (0, 0) for name in ("w00", "w01", "w10", "w11", "b01"))
    check("engine zero channel", cleared and zero["g0"] == 65535 and zero["g1"] == 65535,
          "W and b01 zero, gains %d %d" % (zero["g0"], zero["g1"]))


# Block processing against a floating-point chain with the same weights

def float_block(si, sq, weights, ampl):
    y = np.fft.fft(si + 1j * sq) / 16
    w = {name: complex_of(weights[name]) / 4096 for name in ("w00", "w01", "w10", "w11")}
    x0 = w["w00"] * y[:128] + w["w01"] * y[128:]
    x1 = w["w10"] * y[:128] + w["w11"] * y[128:]
    amplitude = ampl * 128
    symbols = []
    for x in (x0, x1):
        d = np.fft.ifft(x) * 8
        symbols.append(np.clip(d.real, -amplitude, amplitude) + 1j * np.clip(d.imag, -amplitude, amplitude))
    s0, s1 = (np.fft.fft(m) / 16 for m in symbols)
    b01 = complex_of(weights["b01"]) / 16384
    z0 = (x0 - b01 * s1) * weights["g0"] / 4096
    z1 = (x1 - np.conj(b01) * s0) * weights["g1"] / 4096
    return [np.fft.ifft(z) * 8 / 4 for z in (z0, z1)]


def check_block():
    scene = scene_model.Scene(33, **scene_model.DEFAULTS)
    worst = rms = 0.0
    for _ in range(10):
        h = scene.channels()
        weights = arith.weights_from_words(arith.engine_set(scene_model.quantize_channels(h), scene.s2()))
        _, si, sq, _ = scene.block(h)
        out = arith.process_block(si, sq, weights, scene_model.DEFAULT_AMPL)
        reference = float_block(si, sq, weights, scene_model.DEFAULT_AMPL)
        for u in range(2):
            error = np.abs(out[2 * u] + 1j * out[2 * u + 1] - reference[u])
            worst = max(worst, error.max())
            rms = max(rms, np.sqrt(np.mean(error ** 2)))
    check("block vs floating point", worst <= 6 and rms <= 1.5, "max error %.2f, rms %.2f output LSB" % (worst, rms))


# Scene

def check_scene():
    result = scene_model.run(seed=7, blocks=40)
    first = result["first"] / result["bits"]
    second = result["second"] / result["bits"]
    check("second weighting helps", second < first and result["clipped"] < 10,
          "bit error rate %.4f after first, %.4f after second, %d bits, %d clipped samples" % (
              first, second, result["bits"], result["clipped"]))


# Scheduler

def check_scheduler():
    entry = system.make_entry
    plan = [entry(2, 0), (0xFFFF << 8) | (1 << 24), entry(3, 1), entry(3, 2), 0x800300 | (3 << 24),
            entry(4, 3) | 0x10, entry(1, 3), entry(5, 3), entry(0x4000, 0, end=True)]
    outcomes = [(r["outcome"], r["start"]) for r in system.schedule(plan, 8)]
    expected = [("fired", 2), ("stale", None), ("fired", 3), ("fired", 3), ("stale", None),
                ("rejected", None), ("stale", None), ("fired", 5), ("pending", None)]
    check("scheduler outcomes", outcomes == expected, "%d entries" % len(plan))

    # Seven rejected entries behind a fired one fill the engine's eight places
    rejected = [entry(3, n % 4) | 0x80 for n in range(7)]
    plan = [entry(2, 0)] + rejected + [entry(2, 1), entry(4, 0)] + rejected + [entry(6, 0), entry(0x4000, 0, end=True)]
    outcomes = [(r["outcome"], r["start"]) for r in system.schedule(plan, 8)]
    expected = [("fired", 2)] + [("rejected", None)] * 7 + [("stale", None), ("fired", 4)] + \
               [("rejected", None)] * 7 + [("fired", 6), ("pending", None)]
    check("engine full of rejections", outcomes == expected, "%d entries" % len(plan))
    try:
        system.schedule([entry(2, 0)] + rejected + [entry(3, 1), entry(0x4000, 0, end=True)], 8)
        refused = False
    except ValueError:
        refused = True
    check("plan left to timing refused", refused, "entry 8 one block after entry 0")

    streams = [(0, [(0, 10 * band + n) for n in range(band + 1)]) for band in range(4)]
    merged = system.collect(streams)
    in_order = system.split_bands(merged) == [pairs for _, pairs in streams]
    check("collector per-band order", in_order and len(merged) == 10, "%d pairs merged" % len(merged))


# Cycles

def check_cycles():
    three = cycles.schedule(3, False)["total"]
    loaded = cycles.schedule(3, True)["total"]
    four = cycles.schedule(4, True)["total"]
    two = cycles.schedule(2, True)["total"]
    passed = three == 1750 and loaded + cycles.READOUT_LEAD <= 2304 and four < loaded and two > 2304
    check("cycle model", passed, "CMUL 3: %d, %d with load; CMUL 4 %d, CMUL 2 %d with load" % (three, loaded, four, two))


# Generated cases

def compare_folders(left, right):
    differences = []
    for base, _, files in os.walk(left):
        for name in files:
            path = os.path.join(base, name)
            other = os.path.join(right, os.path.relpath(path, left))
            if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
                differences.append(os.path.relpath(path, left))
    for base, _, files in os.walk(right):
        for name in files:
            if not os.path.exists(os.path.join(left, os.path.relpath(os.path.join(base, name), right))):
                differences.append(os.path.relpath(os.path.join(base, name), right))
    return differences


def check_cases(committed):
    with tempfile.TemporaryDirectory() as fresh:
        run = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", fresh],
                             capture_output=True, text=True)
        if run.returncode != 0:
            check("tests/cases up to date", False, "generator failed: " + run.stderr.strip()[-200:])
            return
        readme = os.path.join(committed, "README.rst")
        # The project's own checks keep their hand-written bad inputs beside the generated files
        hand_written = tuple(folder + os.sep for folder in ("antenna", "eco_check", "floorplan", "handoff_sdc", "kit_update", "model_check", "scan", "timing", "xcheck"))
        differences = [name for name in compare_folders(committed, fresh)
                       if name != "README.rst" and not name.startswith(hand_written)]
        check("tests/cases up to date", not differences and os.path.exists(readme),
              "%d files differ %s" % (len(differences), differences[:4]))


def inject(kind, workspace):
    """Breaks one input on purpose, so that the checks can be seen to fail."""
    if kind == "twiddle":
        arith.TWIDDLE_IM[5] = -arith.TWIDDLE_IM[5]
        return os.path.join(ROOT, "tests", "cases")
    copy = os.path.join(workspace, "cases")
    subprocess.run(["cp", "-r", os.path.join(ROOT, "tests", "cases"), copy], check=True)
    path = os.path.join(copy, "part", "expect.hex")
    lines = open(path).read().split("\n")
    lines[100] = "%012x" % (int(lines[100], 16) ^ 1)
    open(path, "w").write("\n".join(lines))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=["twiddle", "case"])
    options = parser.parse_args()

    with tempfile.TemporaryDirectory() as workspace:
        cases = inject(options.inject, workspace) if options.inject else os.path.join(ROOT, "tests", "cases")
        check_transforms()
        check_engine()
        check_block()
        check_scene()
        check_scheduler()
        check_cycles()
        check_cases(cases)

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
