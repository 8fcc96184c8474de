import os
import sys
from concurrent.futures import ProcessPoolExecutor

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


# the derivative: direct metric after the minimum-phase prefilter

PROFILES = {
    # amplitude profile of the five-tap exponential channel
    "exponential": np.array([1, 0.7, 0.5, 0.3, 0.2]),
    # power per symbol-spaced tap, paths of the typical-urban and hilly-terrain profiles moved to the nearest
    # tap (3GPP TS 45.005, Annex C.3); the last hilly-terrain path is moved to tap 4
    "urban": np.array([2.38, 0.258, 0, 0, 0]),
    "hilly": np.array([2.24, 0, 0, 0, 0.175]),
}
NOISE_FREE_BURSTS = 8
DIRECT_LIMITS = {0: 0.005, 1: 0.06}
DIRECT_WORKLOAD_LIMIT = 0.03
FACTOR_LIMIT = 32
FILTER_LIMIT = 8
LATE_BURSTS = 60
LATE_LIMIT = 0
TAP_PROFILES = {"late": np.array([0.09, 0.25, 0.49, 1, 1, 1]), "equal": np.ones(6)}

# bursts of the design review that release 3.0 decided wrongly at the right half's end: P11 is burst 7
# of the late profile from seed 15, P1 is given by its whitened taps (training code 1, x(143) = 5 and
# x(144) = 1) and its other data symbols are drawn from seed 1
P11_BURST = ("late", 15, 7)
P1_TAPS = [[21 - 41j, -10 + 34j, -6 - 30j, 20 + 145j, 94 - 126j, -48 + 250j],
           [2 + 6j, -7 + 61j, 46 + 18j, -101 + 109j, 73 + 80j, 248 - 202j]]
EDGE_RATE_SEED = 31
EDGE_RATE_BURSTS = 1000
END_RESIDUAL_LIMIT = 1.5
LATE_DRAW_SEED = 41
LATE_DRAW_BURSTS = {4: 1000, 8: 250}
LATE_DRAW_PROCESSES = 4
LATE_ROW_COUNTS = list(range(11))

# bursts in error with six end rows in the whole draw, as measured; six rows do not serve every burst of
# the last-tap and two-ray classes
LATE_DRAW_LIMITS = {4: {"late-heavy": 0, "last-tap": 29, "two-ray": 2, "rising": 0},
                    8: {"late-heavy": 0, "last-tap": 8, "two-ray": 1, "rising": 0}}

# bursts among the first 250 of each class that need the most end rows and that six rows decode at both
# state counts; the last-tap and two-ray bursts are in error with four rows
LATE_SUBSET = {"late-heavy": (78, 184), "last-tap": (1, 11, 17, 21, 96, 120), "two-ray": (0, 100),
               "rising": (18, 44)}


def wilson(errors, count):
    z = 1.96
    rate = errors / count
    centre = (rate + z * z / (2 * count)) / (1 + z * z / count)
    half = z * np.sqrt(rate * (1 - rate) / count + z * z / (4 * count * count)) / (1 + z * z / count)
    return centre - half, centre + half


def profile_channel(rng, name):
    if name == "flat":
        return make_cases.FLAT
    if name == "exponential":
        shape = PROFILES[name] / np.sqrt(np.sum(PROFILES[name] ** 2))
        return np.exp(1j * rng.uniform(0, 2 * np.pi, size=(2, 1))) * shape
    power = PROFILES[name]
    taps = (rng.normal(size=(2, 5)) + 1j * rng.normal(size=(2, 5))) * np.sqrt(power / 2)
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2, axis=1, keepdims=True))


def check_direct_bounds(checks, label, result):
    check_trellis_bounds(checks, label, result)
    if equalizer.modulation_of(result["beats"][0]["tag"]) == 0:
        live = {0, 2} if result["states"] == 4 else {0, 4}
        winners = {w for h in range(2) for step in result["winner"][h] for w in step}
        checks.expect(winners <= live, "gmsk survivors real", f"{label} {sorted(winners)}")
        checks.expect(set(result["decisions"].values()) <= {0, 4}, "gmsk decisions real", label)


def end_matrix(result):
    # the truncated loaded matrix from x(144) backwards, over the rows that the end rows need
    size = len(result["end_rows"]) + 5
    toeplitz = result["toeplitz"]
    matrix = np.zeros((size, size), dtype=complex)
    for i in range(size):
        for j in range(max(0, i - 5), i + 1):
            if (i, j) in result["corner"]:
                value = result["corner"][(i, j)]
                value = value if i == j else to_complex(value)
            else:
                value = toeplitz[0] if i == j else np.conj(to_complex(toeplitz[i - j]))
            matrix[i, j] = value
            matrix[j, i] = np.conj(value)
    return matrix


def check_prefilter(checks, label, result):
    # spectral factor against the float cholesky of the same loaded matrix
    T = np.zeros((equalizer.PREFILTER_ROWS, equalizer.PREFILTER_ROWS), dtype=complex)
    for i in range(equalizer.PREFILTER_ROWS):
        for j in range(max(0, i - 5), i + 1):
            T[i, j] = result["toeplitz"][0] if i == j else to_complex(result["toeplitz"][i - j])
            T[j, i] = np.conj(T[i, j])
    if min(result["pp"]) < 256 or min(result["end_pivots"]) < 256:
        return
    row = np.linalg.cholesky(T / 2 ** 22)[-1, ::-1] * 2 ** 22
    factor = np.array([to_complex(value) for value in result["f"]])
    deviation = np.max(np.abs(factor - row))
    checks.expect(deviation <= FACTOR_LIMIT, "spectral factor vs float", f"{label} {deviation:.1f}")
    check_prefilter.worst_factor = max(check_prefilter.worst_factor, deviation)

    # end rows against the float cholesky of the truncated matrix
    columns = np.linalg.cholesky(end_matrix(result) / 2 ** 22) * 2 ** 22
    rows = {}
    for q, n in enumerate(result["end_rows"]):
        rows[n] = np.array([to_complex(value) for value in result["end_f"][n]])
        reference = np.array([columns[q, q]] + [np.conj(columns[q + k, q]) for k in range(1, 6)])
        deviation = np.max(np.abs(rows[n] - reference))
        checks.expect(deviation <= FACTOR_LIMIT, "end row vs float", f"{label} row {n} {deviation:.1f}")
        check_prefilter.worst_end = max(check_prefilter.worst_end, deviation)

    # recursive filter against float with the model's rows
    def row_of(n):
        return rows.get(n, factor)

    def gain_of(n):
        return result["end_y"][equalizer.LAST_DATA - n] if n in rows else result["yp"][-1]

    saturated = any(abs(part) >= 2 ** 12 - 1 for half in ("u_right", "u_left") for value in result[half].values()
                    for part in value)
    if saturated:
        return
    worst = 0.0
    reference = {}
    for n in range(equalizer.LAST_DATA, 86, -1):
        reference[n] = to_complex(result["Yhat"][n]) * gain_of(n) / 2 ** 19 - sum(
            np.conj(row_of(n + k)[k]) / row_of(n)[0].real * reference[n + k]
            for k in range(1, 6) if n + k <= equalizer.LAST_DATA)
        worst = max(worst, abs(reference[n] - to_complex(result["u_right"][n])))
    coefficients = [np.conj(factor[k]) / factor[0].real for k in range(6)]
    reference = {}
    for n in range(-5, 61):
        reference[n] = to_complex(result["Yhat"][n]) * result["yp"][-1] / 2 ** 19 - sum(
            np.conj(coefficients[k]) * reference.get(n - k, 0) for k in range(1, 6))
        worst = max(worst, abs(reference[n] - to_complex(result["u_left"][n])))
    checks.expect(worst <= FILTER_LIMIT, "prefilter output vs float", f"{label} {worst:.1f}")
    check_prefilter.worst_filter = max(check_prefilter.worst_filter, worst)


check_prefilter.worst_factor = 0.0
check_prefilter.worst_end = 0.0
check_prefilter.worst_filter = 0.0


def whitened_case(taps, symbols):
    # a trellis-level case: component 0 carries the whitened taps, component 1 is zero
    g = [[(tap, 0) for tap in taps], [(0, 0)] * 6]
    points = [(round(255 * np.cos(np.pi * m / 4)), round(255 * np.sin(np.pi * m / 4))) for m in range(8)]
    z0 = []
    for n in range(148):
        re = sum(taps[k] * points[symbols[n - k]][0] for k in range(6) if n - k >= 0) // 256
        im = sum(taps[k] * points[symbols[n - k]][1] for k in range(6) if n - k >= 0) // 256
        z0.append((re, im))
    z = [z0, [(0, 0)] * 148]
    s0 = sum(tap * tap for tap in taps)
    s = {l: (sum(taps[k] * taps[k + l] for k in range(6 - l)), 0) for l in range(1, 6)}
    r = max(0, equalizer.bitlen(s0) - 9) if s0 > 0 else 0
    return g, z, s0, s, r


def check_equal_taps(checks):
    # one component with four equal taps, right half m0 then three m4, no noise
    rng = np.random.default_rng(13)
    for states in (4, 8):
        for trial in range(4):
            symbols = [0] * 148
            for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT):
                symbols[n] = int(rng.integers(0, 8))
            symbols[61:87] = equalizer.training_states(0)
            symbols[87:91] = [0, 4, 4, 4]
            g, z, s0, s, r = whitened_case([128, 128, 128, 128, 0, 0], symbols)
            filtered = equalizer.prefilter(g, z, s0, s, r)
            result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, 0, states,
                                              filtered["end_phi"])
            traced = equalizer.traced_symbols_direct(result["t_words"], states, 1)
            errors = sum(1 for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT)
                         if traced[n][0] != symbols[n])
            checks.expect(errors == 0, "equal taps decisions", f"{states} states trial {trial} {errors}")


def check_boundary_margins(checks):
    # flat channel, each data point midway between two neighbouring symbols
    for states in (4, 8):
        symbols = [0] * 148
        symbols[61:87] = equalizer.training_states(0)
        g = [[(255, 0)] + [(0, 0)] * 5, [(0, 0)] * 6]
        z0 = []
        for n in range(148):
            angle = np.pi * symbols[n] / 4
            if n in equalizer.DATA_LEFT or n in equalizer.DATA_RIGHT:
                angle = np.pi * ((n % 8) + 0.5) / 4
            z0.append((round(255 * np.cos(angle)), round(255 * np.sin(angle))))
        z = [z0, [(0, 0)] * 148]
        s0 = 255 * 255
        s = {l: (0, 0) for l in range(1, 6)}
        r = equalizer.bitlen(s0) - 9
        filtered = equalizer.prefilter(g, z, s0, s, r)
        result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, 0, states,
                                          filtered["end_phi"])
        traced = equalizer.traced_symbols_direct(result["t_words"], states, 1)
        worst = 0
        for n in list(equalizer.DATA_LEFT)[1:-1] + list(equalizer.DATA_RIGHT)[1:-1]:
            low = n % 8
            high = (low + 1) % 8
            bit = [b for b in range(3) if equalizer.GRAY[low][b] != equalizer.GRAY[high][b]][0]
            symbol, fields = traced[n]
            worst = max(worst, fields[bit])
        checks.expect(worst <= 1, "boundary bit margin field", f"{states} states largest field {worst}")


def late_case(rng, power):
    # two whitened components with random taps of the given power profile, largest part 250, no noise
    taps = (rng.normal(size=(2, 6)) + 1j * rng.normal(size=(2, 6))) * np.sqrt(power / 2)
    return scaled_case(rng, taps)


def scaled_case(rng, taps):
    taps = taps * 250 / max(np.max(np.abs(taps.real)), np.max(np.abs(taps.imag)))
    g = [[(int(round(tap.real)), int(round(tap.imag))) for tap in row] for row in taps]
    code = int(rng.integers(0, 8))
    symbols = [0] * 148
    for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT):
        symbols[n] = int(rng.integers(0, 8))
    symbols[61:87] = equalizer.training_states(code)
    return noise_free_case(g, symbols, code)


def noise_free_case(g, symbols, code):
    points = np.exp(1j * np.pi * np.arange(8) / 4)
    z = []
    for c in range(2):
        row = []
        for n in range(148):
            value = sum(to_complex(g[c][k]) * points[symbols[n - k]] for k in range(6) if n - k >= 0)
            row.append((int(round(value.real)), int(round(value.imag))))
        z.append(row)
    s0 = sum(part * part for row in g for value in row for part in value)
    s = {l: equalizer.csum(equalizer.cmul(equalizer.conj(g[c][k]), g[c][k + l]) for c in range(2)
                           for k in range(6 - l)) for l in range(1, 6)}
    r = max(0, equalizer.bitlen(s0) - 9)
    return g, z, s0, s, r, symbols, code


def p1_case():
    rng = np.random.default_rng(1)
    g = [[(int(tap.real), int(tap.imag)) for tap in row] for row in P1_TAPS]
    symbols = [0] * 148
    for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT):
        symbols[n] = int(rng.integers(0, 8))
    symbols[143] = 5
    symbols[144] = 1
    symbols[61:87] = equalizer.training_states(1)
    return noise_free_case(g, symbols, 1)


def wrong_symbols(case, states, end_rows=equalizer.END_ROWS):
    g, z, s0, s, r, symbols, code = case
    filtered = equalizer.prefilter(g, z, s0, s, r, end_rows)
    result = equalizer.trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], 1, code, states,
                                      filtered["end_phi"])
    traced = equalizer.traced_symbols_direct(result["t_words"], states, 1)
    return sorted(n for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT) if traced[n][0] != symbols[n])


def drawn_case(name, seed, index):
    rng = np.random.default_rng(seed)
    for _ in range(index):
        late_case(rng, TAP_PROFILES[name])
    return late_case(rng, TAP_PROFILES[name])


def check_review_bursts(checks):
    name, seed, index = P11_BURST
    for label, case in ((f"P1, code 1", p1_case()), (f"P11, {name} profile, seed {seed}, burst {index}",
                                                     drawn_case(name, seed, index))):
        for states in (4, 8):
            wrong = wrong_symbols(case, states)
            print(f"review burst {label}, {states} states: wrong symbols {wrong or 'none'}")
            checks.expect(wrong == [], "review burst decisions", f"{label} {states} states {wrong}")


# review finding B1: a channel whose late taps carry most of the energy, where the truncated
# factor has not settled four rows from the end
B1_TAPS = [[(128, 0), (0, 0), (0, 0), (0, 0), (128, 0), (-255, 0)], [(0, 0)] * 6]
B1_BURSTS = 12


def check_late_channel(checks):
    for states in (4, 8):
        rng = np.random.default_rng(1)
        failing = []
        for index in range(B1_BURSTS):
            code = int(rng.integers(0, 8))
            symbols = [0] * 148
            for n in list(equalizer.DATA_LEFT) + list(equalizer.DATA_RIGHT):
                symbols[n] = int(rng.integers(0, 8))
            symbols[61:87] = equalizer.training_states(code)
            wrong = wrong_symbols(noise_free_case(B1_TAPS, symbols, code), states)
            if wrong:
                failing.append(f"{index}:{','.join(map(str, wrong))}")
        print(f"review channel B1, {states} states: {len(failing)} of {B1_BURSTS} bursts with a symbol error "
              f"({' '.join(failing) or 'none'})")
        checks.expect(failing == [], "review channel B1 decisions", f"{states} states {len(failing)}")


def edge_rate(checks, states_list, bursts=EDGE_RATE_BURSTS):
    # noise-free draws of both profiles, every data symbol of every burst decided right
    for name in TAP_PROFILES:
        for states in states_list:
            rng = np.random.default_rng(EDGE_RATE_SEED)
            failing = []
            for index in range(bursts):
                wrong = wrong_symbols(late_case(rng, TAP_PROFILES[name]), states)
                if wrong:
                    failing.append(f"{index}:{','.join(map(str, wrong))}")
            print(f"six-tap {name} profile, {states} states, seed {EDGE_RATE_SEED}: {len(failing)} of {bursts} "
                  f"bursts with a symbol error ({' '.join(failing) or 'none'})")
            checks.expect(failing == [], "six-tap edge draw", f"{name} {states} states {len(failing)}")


def late_draw_case(kind, index):
    # every burst has its own seed, so a subset is drawn without the bursts before it
    rng = np.random.default_rng((LATE_DRAW_SEED, channel.LATE_CLASSES.index(kind), index))
    return scaled_case(rng, channel.late_channel(rng, kind, index))


def row_study(job):
    kind, index, states = job
    case = late_draw_case(kind, index)
    return [wrong_symbols(case, states, rows) for rows in LATE_ROW_COUNTS]


def fewest_rows(wrong):
    # fewest end rows that decode the burst, and the count from which every larger one does too
    passing = [rows for rows, symbols in zip(LATE_ROW_COUNTS, wrong) if not symbols]
    settled = None
    for rows, symbols in reversed(list(zip(LATE_ROW_COUNTS, wrong))):
        if symbols:
            break
        settled = rows
    return (passing[0] if passing else None), settled


def spread(table):
    keys = sorted(key for key in table if key is not None)
    text = " ".join(f"{key}:{table[key]}" for key in keys)
    return text + (f" none:{table[None]}" if None in table else "")


def late_draw(checks, states, count, processes=LATE_DRAW_PROCESSES):
    six = LATE_ROW_COUNTS.index(equalizer.END_ROWS)
    for kind in channel.LATE_CLASSES:
        with ProcessPoolExecutor(max_workers=processes) as pool:
            wrong = list(pool.map(row_study, [(kind, index, states) for index in range(count)], chunksize=10))

        # distribution of the rows needed
        fewest = {}
        settled = {}
        for runs in wrong:
            first, last = fewest_rows(runs)
            fewest[first] = fewest.get(first, 0) + 1
            settled[last] = settled.get(last, 0) + 1
        print(f"late draw {kind}, {states} states, {count} bursts: fewest end rows {spread(fewest)}; "
              f"rows from which all up to {LATE_ROW_COUNTS[-1]} decode {spread(settled)}")
        errors = [sum(bool(runs[position]) for runs in wrong) for position in range(len(LATE_ROW_COUNTS))]
        print(f"late draw {kind}, {states} states: bursts in error per end row count "
              + " ".join(f"{rows}:{errors[position]}" for position, rows in enumerate(LATE_ROW_COUNTS)))

        # bursts that six rows leave in error
        failing = [f"{index}:{','.join(map(str, runs[six]))} (fewest {fewest_rows(runs)[0]})"
                   for index, runs in enumerate(wrong) if runs[six]]
        low, high = wilson(len(failing), count)
        print(f"late draw {kind}, {states} states, {equalizer.END_ROWS} end rows: {len(failing)} of {count} bursts "
              f"with a symbol error (95% interval {max(low, 0):.4f} to {high:.4f}) {' '.join(failing)}")
        checks.expect(len(failing) <= LATE_DRAW_LIMITS[states][kind], "late draw",
                      f"{kind} {states} states {len(failing)}")


def check_late_subset(checks, end_rows=equalizer.END_ROWS):
    # bursts of the late draw that the end rows decide, at both state counts
    failing = []
    for kind, indices in LATE_SUBSET.items():
        for index in indices:
            case = late_draw_case(kind, index)
            for states in (4, 8):
                wrong = wrong_symbols(case, states, end_rows)
                if wrong:
                    failing.append(f"{kind} {index} {states} states:{','.join(map(str, wrong))}")
    count = sum(len(indices) for indices in LATE_SUBSET.values())
    print(f"late draw subset, {end_rows} end rows: {len(failing)} of {2 * count} decodes with a symbol error "
          f"({' '.join(failing) or 'none'})")
    checks.expect(failing == [], "late draw subset", f"{end_rows} end rows {len(failing)}")


def check_end_residuals(checks):
    # the sent path's residual on the right half's last 14 rows against the rows before them
    points = np.exp(1j * np.pi * np.arange(8) / 4)
    for name, power in TAP_PROFILES.items():
        rng = np.random.default_rng(21)
        middle = []
        end = []
        for index in range(LATE_BURSTS):
            g, z, s0, s, r, symbols, code = late_case(rng, power)
            filtered = equalizer.prefilter(g, z, s0, s, r)
            residual = {}
            for n in range(87, equalizer.LAST_DATA + 1):
                taps = filtered["end_phi"].get(n, filtered["phi"])
                path = sum(to_complex(taps[k]) * points[symbols[n - k]] for k in range(6))
                residual[n] = abs(to_complex(filtered["u_right"][n]) - path)
            middle.append(max(residual[n] for n in range(87, 131)))
            end.append(max(residual[n] for n in range(131, equalizer.LAST_DATA + 1)))
        ratio = np.median(end) / np.median(middle)
        print(f"six-tap {name} profile, sent path's largest residual: rows 87 to 130 median {np.median(middle):.0f}, "
              f"rows 131 to 144 median {np.median(end):.0f}, largest {max(end):.0f}")
        checks.expect(ratio <= END_RESIDUAL_LIMIT, "end rows residual", f"{name} {ratio:.2f}")


def check_late_taps(checks):
    # six-tap whitened channels with strong late taps, where the right half's end is hardest
    for name, power in TAP_PROFILES.items():
        rng = np.random.default_rng(21)
        failing = 0
        for index in range(LATE_BURSTS):
            failing += bool(wrong_symbols(late_case(rng, power), 4))
        print(f"noise-free six-tap {name} profile, 4 states: {failing} of {LATE_BURSTS} bursts with a symbol error")
        checks.expect(failing <= LATE_LIMIT, "six-tap channels without noise", f"{name} {failing}")


def check_derivative(checks):
    # noise-free bursts over the channel set
    for states in (4, 8):
        for offset, name in enumerate(("flat", "exponential", "urban", "hilly")):
            rng = np.random.default_rng(31 + offset)
            errors = 0
            for index in range(NOISE_FREE_BURSTS):
                modulation = index % 2
                code = index % 8
                tag = make_cases.make_tag(5, index % 8, code, modulation)
                symbols, samples = channel.make_burst(rng, code, modulation, profile_channel(rng, name),
                                                      amplitude=500, snr_db=None)
                result = equalizer.equalize_burst_direct(samples, tag, make_cases.DEFAULT_LOAD, states)
                for half in ("left", "right"):
                    errors += symbol_errors(symbols, result, half)
                check_direct_bounds(checks, f"{name} {index}", result)
                check_prefilter(checks, f"{name} {index}", result)
            print(f"noise-free {name} at {states} states: {errors} symbol errors in {116 * NOISE_FREE_BURSTS}")
            checks.expect(errors == 0, "noise-free decisions", f"{name} {states} states {errors}")

    # dispersive ensemble, the same bursts as the matched-filter figure
    for states in (4, 8):
        errors = {0: 0, 1: 0}
        matched = {0: 0, 1: 0}
        for label, symbols, samples, tag, load in ensemble(np.random.default_rng(11)):
            modulation = equalizer.modulation_of(tag)
            result = equalizer.equalize_burst_direct(samples, tag, load, states)
            errors[modulation] += symbol_errors(symbols, result)
            check_direct_bounds(checks, label, result)
            check_prefilter(checks, label, result)
            if states == 4:
                matched[modulation] += symbol_errors(symbols, equalizer.equalize_burst(samples, tag, load))
        count = 116 * ENSEMBLE_BURSTS // 2
        for modulation, text in ((0, "gmsk"), (1, "8psk")):
            low, high = wilson(errors[modulation], count)
            print(f"direct metric, {states} states, ensemble {text}: {errors[modulation]} symbol errors in {count}, "
                  f"rate {errors[modulation] / count:.4f} (95% interval {low:.4f} to {high:.4f})")
            checks.expect(errors[modulation] / count <= DIRECT_LIMITS[modulation],
                          f"direct ensemble {text} symbol error rate", f"{states} states")
        if states == 4:
            low, high = wilson(matched[1], count)
            print(f"matched-filter metric, 8 states, same 8psk bursts: {matched[1]} in {count}, "
                  f"rate {matched[1] / count:.4f} (95% interval {low:.4f} to {high:.4f})")
            checks.expect(wilson(errors[1], count)[1] < low, "direct below matched filter outside both intervals")

    # workload case set at both state counts
    for states in (4, 8):
        errors = 0
        cases = make_cases.workload(np.random.default_rng(2024))
        for burst in cases.bursts:
            result = equalizer.equalize_burst_direct(burst["samples"], burst["tag"], burst["load"], states)
            errors += symbol_errors(burst["symbols"], result)
        count = 116 * len(cases.bursts)
        print(f"direct metric, {states} states, workload case set: {errors} symbol errors in {count}, "
              f"rate {errors / count:.4f}")
        checks.expect(errors / count <= DIRECT_WORKLOAD_LIMIT, "direct workload symbol error rate", f"{states}")

    check_equal_taps(checks)
    check_late_taps(checks)
    check_review_bursts(checks)
    check_late_channel(checks)
    check_late_subset(checks)
    check_end_residuals(checks)
    edge_rate(checks, (4,))
    check_boundary_margins(checks)
    print(f"largest spectral factor deviation {check_prefilter.worst_factor:.1f} LSB, "
          f"largest end row deviation {check_prefilter.worst_end:.1f} LSB, "
          f"largest prefilter output deviation {check_prefilter.worst_filter:.2f} LSB")


def main():
    checks = Checks()
    if sys.argv[1:] == ["--late-draw"]:
        for states, count in LATE_DRAW_BURSTS.items():
            late_draw(checks, states, count)
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1 if checks.failed else 0
    if sys.argv[1:] == ["--edge-rate"]:
        edge_rate(checks, (4, 8))
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1 if checks.failed else 0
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
        if "states" in result:
            check_direct_bounds(checks, label, result)
            continue
        check_trellis_bounds(checks, label, result)
        if equalizer.modulation_of(result["beats"][0]["tag"]) == 0:
            check_gmsk(checks, label, result)

    # arithmetic against float
    for label, name, symbols, samples, tag, load, result in runs:
        check_arithmetic(checks, label, samples, tag, load, result)
    print(f"largest G deviation {check_arithmetic.worst_g:.2f} LSB, "
          f"largest whitened tap deviation {check_arithmetic.worst_taps:.2f} LSB")

    check_derivative(checks)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
