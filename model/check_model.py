import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import channel
import equalizer
import make_cases

WORKLOAD_LIMIT = 0.05
ENSEMBLE_LIMITS = {0: 0.01, 1: 0.12}
FLAT_BURSTS = 8
DECAYING_BURSTS = 8
ENSEMBLE_BURSTS = 48


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {label} {detail}".rstrip())
        return condition


def to_complex(pair):
    return complex(pair[0], pair[1])


def hermitian(lower, scale=1.0):
    matrix = np.zeros((4, 4), dtype=complex)
    for u in range(4):
        for w in range(u + 1):
            matrix[u, w] = to_complex(lower[u][w]) / scale
            matrix[w, u] = np.conj(matrix[u, w])
    return matrix


def check_training(checks):
    for code in range(8):
        bits = equalizer.TRAINING_BITS[code]
        checks.expect(bits[0:5] == bits[16:21] and bits[21:26] == bits[5:10], "training cyclic", f"code {code}")
        middle = np.array(equalizer.training_symbols(code)[5:21])
        correlation = [int(np.dot(middle, np.roll(middle, lag))) for lag in range(6)]
        checks.expect(correlation == [16, 0, 0, 0, 0, 0], "training autocorrelation", f"code {code} {correlation}")


def symbol_errors(symbols, result, half=None):
    decided = result["decisions"]
    if half == "left":
        positions = equalizer.DATA_LEFT
    elif half == "right":
        positions = equalizer.DATA_RIGHT
    else:
        positions = decided.keys()
    return sum(1 for n in positions if decided[n] != symbols[n])


def check_trellis_bounds(checks, label, result):
    metric = max(max(result["metric_spread"][h]) for h in range(2))
    candidate = max(max(result["candidate_spread"][h]) for h in range(2))
    checks.expect(metric <= 4095, "metric spread", f"{label} {metric}")
    checks.expect(candidate <= 8190, "candidate spread", f"{label} {candidate}")
    checks.expect(result["modulo_agrees"], "modulo compare", label)


def check_gmsk(checks, label, result):
    winners = {w for h in range(2) for step in result["winner"][h] for w in step}
    checks.expect(winners <= {0, 4}, "gmsk survivors real", f"{label} {sorted(winners)}")
    checks.expect(set(result["decisions"].values()) <= {0, 4}, "gmsk decisions real", label)


def check_arithmetic(checks, label, samples, tag, load, result):
    t = equalizer.training_symbols(equalizer.code_of(tag))
    received = np.array([[to_complex(samples[61 + j][a]) for j in range(26)] for a in range(2)])

    # least squares taps, exact because of the training autocorrelation
    system = np.array([[t[j - k] for k in range(5)] for j in range(9, 25)], dtype=float)
    for a in range(2):
        taps = np.linalg.lstsq(system, received[a][9:25], rcond=None)[0] * 16
        estimated = np.array([to_complex(value) for value in result["H"][a]])
        checks.expect(np.max(np.abs(taps - estimated)) < 1e-6, "taps vs least squares", label)

    # residuals and covariance
    H = np.array([[to_complex(value) for value in result["H"][a]] for a in range(2)])
    worst = 0.0
    for a in range(2):
        for j in range(4, 26):
            exact = (16 * received[a][j] - sum(t[j - k] * H[a][k] for k in range(5))) / 4
            worst = max(worst, abs(exact.real - result["E"][a][j][0]), abs(exact.imag - result["E"][a][j][1]))
    saturated = any(abs(part) >= 8191 for a in range(2) for value in result["E"][a].values() for part in value)
    if not saturated:
        checks.expect(worst <= 0.5, "residuals vs float", f"{label} {worst}")
        E = np.array([[to_complex(result["E"][a][j]) for j in range(26) if j >= 4] for a in range(2)])
        covariance = np.zeros((4, 4), dtype=complex)
        for j in range(5, 26):
            v = np.array([E[0][j - 5], E[1][j - 5], E[0][j - 4], E[1][j - 4]])
            covariance += np.outer(v, np.conj(v))
        if np.max(np.abs(covariance)) < 2 ** 31:
            checks.expect(np.array_equal(covariance, hermitian(result["R"])), "covariance exact", label)

    # reciprocal square root
    for i in range(4):
        reference = 2 ** 27 / np.sqrt(result["d"][i])
        checks.expect(abs(result["y"][i] - reference) <= 1, "y vs float", f"{label} pivot {i}")

    # whitening matrix against the float inverse cholesky of Rw
    if result["floored"]:
        return
    Rw = hermitian(result["Rw"], 2 ** 22)
    inverse = np.linalg.inv(np.linalg.cholesky(Rw))
    reference = inverse[2:4, :] * 2 ** 8
    G = np.array([[to_complex(value) for value in row] for row in result["G"]])
    if np.max(np.abs(reference)) < 32000:
        deviation = np.max(np.abs(G - reference))
        checks.expect(deviation <= 3, "G vs float", f"{label} {deviation:.2f}")
        check_arithmetic.worst_g = max(check_arithmetic.worst_g, deviation)

    # whitened taps from the float whitening matrix
    padded = np.zeros((2, 7), dtype=complex)
    padded[:, 1:6] = H
    gf = np.array([[sum(reference[c][a] * padded[a][k] + reference[c][2 + a] * padded[a][k + 1] for a in range(2))
                    for k in range(6)] for c in range(2)])
    g = np.array([[to_complex(value) for value in row] for row in result["g"]])
    deviation = np.max(np.abs(g - gf / 2 ** result["t"]))
    checks.expect(deviation <= 2, "whitened taps vs float", f"{label} {deviation:.2f}")
    check_arithmetic.worst_taps = max(check_arithmetic.worst_taps, deviation)


check_arithmetic.worst_g = 0.0
check_arithmetic.worst_taps = 0.0


def ensemble(rng):
    for index in range(ENSEMBLE_BURSTS):
        modulation = index % 2
        code = int(rng.integers(0, 8))
        tag = make_cases.make_tag(int(rng.integers(0, 32)), index % 8, code, modulation)
        symbols, samples = channel.make_burst(
            rng, code, modulation, channel.random_channel(rng, spread=0.5),
            amplitude=400, snr_db=24, sir_db=12, interferer_modulation=int(rng.integers(0, 2)))
        yield f"ensemble {index}", symbols, samples, tag, make_cases.DEFAULT_LOAD


def flat_bursts(rng):
    for index in range(FLAT_BURSTS):
        modulation = index % 2
        code = index % 8
        tag = make_cases.make_tag(30, index % 8, code, modulation)
        symbols, samples = channel.make_burst(rng, code, modulation, make_cases.FLAT, amplitude=600, snr_db=40)
        yield f"flat extra {index}", symbols, samples, tag, make_cases.DEFAULT_LOAD


def decaying_bursts(rng):
    shape = np.array([1, 0.5, 0.25, 0.1, 0]) / np.sqrt(1.3225)
    for index in range(DECAYING_BURSTS):
        modulation = index % 2
        code = index % 8
        taps = np.exp(1j * rng.uniform(0, 2 * np.pi, size=(2, 1))) * shape
        taps[1] *= np.exp(1j * np.pi * np.arange(5) / 3)
        tag = make_cases.make_tag(12, index % 8, code, modulation)
        symbols, samples = channel.make_burst(rng, code, modulation, taps, amplitude=500, snr_db=40)
        yield f"decaying {index}", symbols, samples, tag, make_cases.DEFAULT_LOAD


def main():
    checks = Checks()
    check_training(checks)

    sets = make_cases.build()
    runs = []
    for name, cases in sets.items():
        for index, burst in enumerate(cases.bursts):
            runs.append((f"{name} {index}", name, burst["symbols"], burst["samples"], burst["tag"], burst["load"],
                         burst["result"]))

    generated = list(flat_bursts(np.random.default_rng(7)))
    generated += list(decaying_bursts(np.random.default_rng(9)))
    generated += list(ensemble(np.random.default_rng(11)))
    for label, symbols, samples, tag, load in generated:
        runs.append((label, label.split()[0], symbols, samples, tag, load, equalizer.equalize_burst(samples, tag, load)))

    # decisions
    for label, name, symbols, samples, tag, load, result in runs:
        if name in ("flat", "decaying"):
            for half in ("left", "right"):
                errors = symbol_errors(symbols, result, half)
                checks.expect(errors == 0, f"{name} channel decisions", f"{label} {half} {errors}")

    workload_errors = sum(symbol_errors(symbols, result) for label, name, symbols, samples, tag, load, result in runs
                          if name == "workload")
    workload_symbols = 116 * len(sets["workload"].bursts)
    workload_rate = workload_errors / workload_symbols
    print(f"workload case set: {workload_errors} symbol errors in {workload_symbols}, rate {workload_rate:.4f}")
    checks.expect(workload_rate <= WORKLOAD_LIMIT, "workload symbol error rate", f"{workload_rate:.4f}")

    for modulation, text in ((0, "gmsk"), (1, "8psk")):
        errors = sum(symbol_errors(symbols, result) for label, name, symbols, samples, tag, load, result in runs
                     if name == "ensemble" and equalizer.modulation_of(result["beats"][0]["tag"]) == modulation)
        count = 116 * ENSEMBLE_BURSTS // 2
        print(f"ensemble {text}: {errors} symbol errors in {count}, rate {errors / count:.4f}")
        checks.expect(errors / count <= ENSEMBLE_LIMITS[modulation], f"ensemble {text} symbol error rate")

    # trellis bounds and gmsk survivors
    for label, name, symbols, samples, tag, load, result in runs:
        check_trellis_bounds(checks, label, result)
        if equalizer.modulation_of(result["beats"][0]["tag"]) == 0:
            check_gmsk(checks, label, result)

    # arithmetic against float
    for label, name, symbols, samples, tag, load, result in runs:
        check_arithmetic(checks, label, samples, tag, load, result)
    print(f"largest G deviation {check_arithmetic.worst_g:.2f} LSB, "
          f"largest whitened tap deviation {check_arithmetic.worst_taps:.2f} LSB")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
