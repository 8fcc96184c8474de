import math

TRAINING_BITS = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

GRAY = [
    (1, 1, 1),
    (0, 1, 1),
    (0, 1, 0),
    (0, 0, 0),
    (0, 0, 1),
    (1, 0, 1),
    (1, 0, 0),
    (1, 1, 0),
]

DATA_LEFT = range(3, 61)
DATA_RIGHT = range(87, 145)
STEPS = 61
MODULO = 1 << 14


def rnd(x, k):
    if k <= 0:
        return x << -k
    magnitude = (abs(x) + (1 << (k - 1))) >> k
    return magnitude if x >= 0 else -magnitude


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return low if x < low else high if x > high else x


def bitlen(x):
    return x.bit_length()


def training_symbols(code):
    return [1 - 2 * int(bit) for bit in TRAINING_BITS[code]]


def training_states(code):
    return [0 if bit == "0" else 4 for bit in TRAINING_BITS[code]]


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cmap(function, a, *args):
    return (function(a[0], *args), function(a[1], *args))


def csum(values):
    re = 0
    im = 0
    for value in values:
        re += value[0]
        im += value[1]
    return (re, im)


def mul22(a, b):
    return cmap(rnd, cmul(a, b), 22)


def sq(v):
    return rnd(v[0] * v[0] + v[1] * v[1], 22)


def dsc(u):
    return rnd(46341 * u, 15)


def rotation(v, j):
    j %= 8
    if j >= 4:
        return -rotation(v, j - 4)
    if j == 0:
        return 2 * v[0]
    if j == 1:
        return dsc(v[0] + v[1])
    if j == 2:
        return 2 * v[1]
    return dsc(v[1] - v[0])


def modulation_of(tag):
    return (tag >> 11) & 1


def code_of(tag):
    return (tag >> 8) & 7


def estimate(samples, tag, load):
    t = training_symbols(code_of(tag))
    received = [[samples[61 + j][a] for j in range(26)] for a in range(2)]

    # taps
    H = []
    for a in range(2):
        taps = []
        for k in range(5):
            re = sum(t[j - k] * received[a][j][0] for j in range(9, 25))
            im = sum(t[j - k] * received[a][j][1] for j in range(9, 25))
            taps.append((sat(re, 16), sat(im, 16)))
        H.append(taps)

    # residuals
    E = []
    for a in range(2):
        residuals = {}
        for j in range(4, 26):
            re = 16 * received[a][j][0] - sum(t[j - k] * H[a][k][0] for k in range(5))
            im = 16 * received[a][j][1] - sum(t[j - k] * H[a][k][1] for k in range(5))
            residuals[j] = (sat(rnd(re, 2), 14), sat(rnd(im, 2), 14))
        E.append(residuals)

    # covariance, saturating every partial sum
    R = [[[0, 0] for w in range(u + 1)] for u in range(4)]
    for j in range(5, 26):
        v = [E[0][j - 1], E[1][j - 1], E[0][j], E[1][j]]
        for u in range(4):
            for w in range(u + 1):
                product = cmul(v[u], conj(v[w]))
                R[u][w][0] = sat(R[u][w][0] + product[0], 32)
                R[u][w][1] = sat(R[u][w][1] + product[1], 32)
    R = [[tuple(entry) for entry in row] for row in R]

    Rp = [list(row) for row in R]
    for u in range(4):
        Rp[u][u] = (sat(R[u][u][0] + load, 32), R[u][u][1])

    return {"H": H, "E": E, "R": R, "Rp": Rp}


def factorize(Rp):
    # normalization
    D = max(Rp[u][u][0] for u in range(4))
    if D <= 0:
        e = 14
    else:
        e = min(14, (29 - (bitlen(D) - 1)) // 2)

    def scale(x):
        if e >= 0:
            return sat(rnd(x * 4 ** e, 8), 24)
        return sat(rnd(rnd(x, 2), 8), 24)

    Rw = [[cmap(scale, Rp[u][w]) for w in range(u + 1)] for u in range(4)]

    # cholesky with reciprocal square root
    L = [[None] * r for r in range(4)]
    p = []
    d = []
    y = []
    floored_pivots = []
    for i in range(4):
        pivot = Rw[i][i][0] - sum(sq(L[i][k]) for k in range(i))
        p.append(pivot)
        floored_pivots.append(pivot < 256)
        d.append(max(pivot, 256))
        y.append(math.isqrt((1 << 54) // d[i]))
        for r in range(i + 1, 4):
            column = Rw[r][i]
            for k in range(i):
                product = mul22(L[r][k], conj(L[i][k]))
                column = (column[0] - product[0], column[1] - product[1])
            L[r][i] = (sat(rnd(column[0] * y[i], 16), 24), sat(rnd(column[1] * y[i], 16), 24))

    # inverse rows
    V = [[None] * (i + 1) for i in range(4)]
    for k in range(4):
        V[k][k] = (y[k], 0)
    T = [[None] * i for i in range(4)]
    for i, j in [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]:
        total = csum(mul22(L[i][k], V[k][j]) for k in range(j, i))
        T[i][j] = cmap(sat, total, 24)
        V[i][j] = (sat(-rnd(T[i][j][0] * y[i], 16), 24), sat(-rnd(T[i][j][1] * y[i], 16), 24))

    G = []
    for c in range(2):
        row = []
        for u in range(4):
            if u > 2 + c:
                row.append((0, 0))
            else:
                row.append((sat(rnd(V[2 + c][u][0], 8), 16), sat(rnd(V[2 + c][u][1], 8), 16)))
        G.append(row)

    return {
        "e": e,
        "Rw": Rw,
        "L": L,
        "p": p,
        "d": d,
        "y": y,
        "floored": any(floored_pivots),
        "floored_pivots": floored_pivots,
        "T": T,
        "V": V,
        "G": G,
    }


def whiten(G, H, samples):
    def tap(a, k):
        return H[a][k] if 0 <= k <= 4 else (0, 0)

    def sample(a, n):
        return samples[n][a] if n >= 0 else (0, 0)

    # full-precision taps and samples
    gf = []
    for c in range(2):
        gf.append([csum([cmul(G[c][a], tap(a, k - 1)) for a in range(2)]
                        + [cmul(G[c][2 + a], tap(a, k)) for a in range(2)]) for k in range(6)])
    zf = []
    for c in range(2):
        zf.append([csum([cmul(G[c][a], sample(a, n - 1)) for a in range(2)]
                        + [cmul(G[c][2 + a], sample(a, n)) for a in range(2)]) for n in range(148)])

    # tap normalization
    P = max(abs(part) for row in gf for value in row for part in value)
    t = bitlen(P) - 8 if P > 0 else 0
    g = [[(sat(rnd(value[0], t), 9), sat(rnd(value[1], t), 9)) for value in row] for row in gf]
    z = [[(sat(rnd(value[0], t - 4), 11), sat(rnd(value[1], t - 4), 11)) for value in row] for row in zf]

    # cross-products and metric scale
    s0 = sum(value[0] ** 2 + value[1] ** 2 for row in g for value in row)
    s = {}
    for l in range(1, 6):
        s[l] = csum(cmul(conj(g[c][k]), g[c][k + l]) for c in range(2) for k in range(6 - l))
    r = max(0, bitlen(s0) - 9) if s0 > 0 else 0
    SR = {l: [rnd(rotation(s[l], j), r) for j in range(4)] for l in range(1, 6)}
    SL = {l: [rnd(rotation(conj(s[l]), j), r) for j in range(4)] for l in range(1, 6)}

    # memory image in trellis order
    def word(n):
        if n > 147:
            return 0
        fields = [z[0][n][0], z[0][n][1], z[1][n][0], z[1][n][1]]
        return sum((field & 0xFFFF) << (16 * position) for position, field in enumerate(fields))

    w_words = {}
    for i in range(66):
        w_words[i] = word(65 - i)
        w_words[128 + i] = word(87 + i)

    return {
        "gf": gf,
        "zf": zf,
        "t": t,
        "g": g,
        "z": z,
        "s0": s0,
        "s": s,
        "r": r,
        "SR": SR,
        "SL": SL,
        "w_words": w_words,
    }


def coordinate(values, k):
    k %= 8
    return values[k] if k < 4 else -values[k - 4]


def trellis(g, z, SR, SL, r, modulation, code=0):
    states = training_states(code)
    gmsk = modulation == 0

    def whitened(c, m):
        return z[c][m] if m <= 147 else (0, 0)

    result = {key: [[], []] for key in
              ("YC", "B", "M", "winner", "margins", "margin_values", "metric_spread", "candidate_spread")}
    result["modulo_agrees"] = True
    t_words = {}

    for h in range(2):
        S = SR if h == 0 else SL
        if h == 0:
            last = states[25]
            history = [states[21], states[22], states[23], states[24]]
        else:
            last = states[0]
            history = [states[4], states[3], states[2], states[1]]

        # history holds the four newest symbols before the state, newest last
        M = [4095] * 8
        M[last] = 0
        exact = list(M)
        survivors = [list(history) for state in range(8)]

        for i in range(STEPS):
            n = 87 + i if h == 0 else 60 - i

            # matched filter
            Y = csum(cmul(conj(g[c][k]), whitened(c, n + k)) for k in range(6) for c in range(2))
            YC = [-rnd(rotation(Y, j), r) for j in range(4)]

            # branch metrics
            B = []
            for p in range(8):
                past = [p] + survivors[p][::-1]
                row = []
                for j in range(4):
                    psi = YC[j] + sum(coordinate(S[l], j - past[l - 1]) for l in range(1, 6))
                    row.append(2048 + sat(psi, 12))
                row += [4095 - row[j] for j in range(4)]
                if gmsk:
                    row = [row[state] if p in (0, 4) and state in (0, 4) else 4095 for state in range(8)]
                B.append(row)

            # add, compare, select
            winners = []
            fields = []
            values = []
            new_metrics = []
            new_exact = []
            candidates_exact = []
            for state in range(8):
                candidates = [(M[p] + B[p][state]) % MODULO for p in range(8)]
                best = 0
                for p in range(1, 8):
                    if (candidates[p] - candidates[best]) % MODULO & 0x2000:
                        best = p
                margin_row = []
                for b in range(3):
                    margin = min((candidates[p] - candidates[best]) % MODULO
                                 for p in range(8) if GRAY[p][b] != GRAY[best][b])
                    margin_row.append(margin)
                winners.append(best)
                values.append(margin_row)
                fields.append([min(margin // 32, 15) for margin in margin_row])
                new_metrics.append(candidates[best])

                exact_candidates = [exact[p] + B[p][state] for p in range(8)]
                candidates_exact += exact_candidates
                smallest = min(exact_candidates)
                if exact_candidates.index(smallest) != best:
                    result["modulo_agrees"] = False
                new_exact.append(exact_candidates[best])

            result["metric_spread"][h].append(max(exact) - min(exact))
            result["candidate_spread"][h].append(max(candidates_exact) - min(candidates_exact))
            survivors = [(survivors[winners[state]] + [winners[state]])[-4:] for state in range(8)]
            M = new_metrics
            exact = new_exact

            word = 0
            for state in range(8):
                word |= winners[state] << (3 * state)
                for b in range(3):
                    word |= fields[state][b] << (24 + 12 * state + 4 * b)
            t_words[64 * h + i] = word

            result["YC"][h].append(YC)
            result["B"][h].append(B)
            result["M"][h].append(M)
            result["winner"][h].append(winners)
            result["margins"][h].append(fields)
            result["margin_values"][h].append(values)

        result["metric_spread"][h].append(max(exact) - min(exact))

    result["t_words"] = t_words
    return result


def traced_symbols(t_words):
    symbols = {}
    for h in range(2):
        state = 0
        for i in range(STEPS - 1, 0, -1):
            word = t_words[64 * h + i]
            winner = (word >> (3 * state)) & 7
            fields = [(word >> (24 + 12 * state + 4 * b)) & 15 for b in range(3)]
            n = 87 + i - 1 if h == 0 else 60 - (i - 1)
            symbols[n] = (winner, fields)
            state = winner
    return symbols


def soft_value(symbol, fields, modulation):
    if modulation == 0:
        bits = [(symbol >> 2) & 1, 0, 0]
        values = [(2 * fields[0] + 1) * (1 - 2 * bits[0]), 0, 0]
    else:
        values = [(2 * fields[b] + 1) * (1 - 2 * GRAY[symbol][b]) for b in range(3)]
    return sum((value & 63) << (6 * b) for b, value in enumerate(values))


def traceback(t_words, modulation, tag):
    symbols = traced_symbols(t_words)
    beats = []
    for n in list(DATA_LEFT) + list(DATA_RIGHT):
        symbol, fields = symbols[n]
        beats.append({
            "soft": soft_value(symbol, fields, modulation),
            "tag": tag,
            "first": len(beats) == 0,
            "last": len(beats) == 115,
        })
    return beats


def decisions(t_words):
    symbols = traced_symbols(t_words)
    return {n: symbols[n][0] for n in list(DATA_LEFT) + list(DATA_RIGHT)}


def equalize_burst(samples, tag, load):
    modulation = modulation_of(tag)
    estimated = estimate(samples, tag, load)
    factored = factorize(estimated["Rp"])
    whitened = whiten(factored["G"], estimated["H"], samples)
    trellised = trellis(whitened["g"], whitened["z"], whitened["SR"], whitened["SL"],
                        whitened["r"], modulation, code_of(tag))
    beats = traceback(trellised["t_words"], modulation, tag)

    result = {"beats": beats, "floored": factored["floored"], "decisions": decisions(trellised["t_words"])}
    for part in (estimated, factored, whitened, trellised):
        for key, value in part.items():
            if key != "floored":
                result[key] = value
    return result


# direct metric after the minimum-phase prefilter

PREFILTER_ROWS = 6
END_ROWS = 6
LOAD_SHIFT = 5
METRIC_SHIFT = 9
LAST_DATA = 144


def sat_low(x, floor):
    return floor if x < floor else x


def negate(a):
    return (-a[0], -a[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def prefilter(g, z, s0, s, r, end_rows=END_ROWS):
    # normalized autocorrelation of the whitened channel, loaded by 1/32
    shat = {0: rnd(s0, r - 12)}
    for l in range(1, 6):
        shat[l] = cmap(rnd, s[l], r - 12)
    load = rnd(shat[0], LOAD_SHIFT)
    T = {0: shat[0] + load}
    for l in range(1, 6):
        T[l] = shat[l]

    # banded cholesky of the toeplitz matrix, row by row
    rows = PREFILTER_ROWS
    L = [dict() for i in range(rows)]
    p = []
    d = []
    y = []
    for i in range(rows):
        first = max(0, i - 5)
        for j in range(first, i):
            column = T[i - j]
            for k in range(first, j):
                column = csub(column, mul22(L[i][k], conj(L[j][k])))
            L[i][j] = (sat(rnd(column[0] * y[j], 16), 24), sat(rnd(column[1] * y[j], 16), 24))
        pivot = T[0] - sum(sq(L[i][k]) for k in range(first, i))
        p.append(pivot)
        d.append(sat_low(pivot, 256))
        y.append(math.isqrt((1 << 54) // d[i]))

    # spectral factor from the last row
    last = rows - 1
    f = [(rnd(d[last] * y[last], 16), 0)] + [L[last][last - k] for k in range(1, 6)]
    phi = [cmap(sat, cmap(rnd, value, 12), 11) for value in f]
    beta = [None] + [cmap(sat, cmap(rnd, cmul(conj(f[k]), (y[last], 0)), 27), 15) for k in range(1, 6)]
    gain = y[last]

    # the observation ends at sample 147, so the autocorrelation of x(143) and x(144) loses the terms
    # of samples 148 and 149; the known tail is moved to the observation side
    tail_power = [sum(part * part for c in range(2) for part in g[c][k]) for k in (4, 5)]
    cross = csum(cmul(conj(g[c][4]), g[c][5]) for c in range(2))
    corner = {
        (0, 0): T[0] - rnd(tail_power[0] + tail_power[1], r - 12),
        (1, 1): T[0] - rnd(tail_power[1], r - 12),
        (1, 0): conj(csub(T[1], cmap(rnd, cross, r - 12))),
    }

    # cholesky of the truncated matrix taken from x(144) backwards, index q for x(144 - q); only the
    # first end_rows columns are formed, rows 144 - q of the factor
    def entry(i, j):
        if (i, j) in corner:
            return corner[(i, j)]
        return T[0] if i == j else conj(T[i - j])

    C = [dict() for i in range(end_rows + 5)]
    end_pivots = []
    end_d = []
    end_y = []
    for i in range(end_rows + 5):
        first = max(0, i - 5)
        for j in range(first, min(i, end_rows)):
            column = entry(i, j)
            for k in range(first, j):
                column = csub(column, mul22(C[i][k], conj(C[j][k])))
            C[i][j] = (sat(rnd(column[0] * end_y[j], 16), 24), sat(rnd(column[1] * end_y[j], 16), 24))
        if i < end_rows:
            pivot = entry(i, i) - sum(sq(C[i][k]) for k in range(first, i))
            end_pivots.append(pivot)
            end_d.append(sat_low(pivot, 256))
            end_y.append(math.isqrt((1 << 54) // end_d[i]))

    # taps and root of each end row, n = 144 - q
    last_rows = [LAST_DATA - q for q in range(end_rows)]
    end_f = {}
    end_phi = {}
    row_gain = {}
    for q, n in enumerate(last_rows):
        end_f[n] = [(rnd(end_d[q] * end_y[q], 16), 0)] + [conj(C[q + k][q]) for k in range(1, 6)]
        end_phi[n] = [cmap(sat, cmap(rnd, value, 12), 11) for value in end_f[n]]
        row_gain[n] = end_y[q]

    def gain_of(n):
        return row_gain.get(n, gain)

    # recursive coefficients of each end row, scaled by the root of the sample that they filter
    end_beta = {}
    for n in last_rows:
        end_beta[n] = [None] + [cmap(sat, cmap(rnd, cmul(conj(end_f[n][k]), (gain_of(n - k), 0)), 27), 15)
                                for k in range(1, 6)]

    def coefficient(n, k):
        if n + k > LAST_DATA:
            return (0, 0)
        if n + k in end_beta:
            return end_beta[n + k][k]
        return beta[k]

    # whitened samples with the tail's response taken off samples 145 to 147, and zero past the burst
    def observed(c, m):
        if m < 0 or m > 147:
            return (0, 0)
        if m < 145:
            return z[c][m]
        tail = csum(g[c][m - j] for j in range(145, m + 1))
        return cmap(sat, csub(z[c][m], tail), 11)

    # matched filter over the left half and five symbols before it, and over the right half's data
    Y = {}
    Yhat = {}
    for n in list(range(-5, 61)) + list(range(87, LAST_DATA + 1)):
        Y[n] = csum(cmul(conj(g[c][k]), observed(c, n + k)) for k in range(6) for c in range(2))
        Yhat[n] = cmap(sat, cmap(rnd, Y[n], r - 3), 18)

    def filtered(n, previous, coefficients, row_gain):
        total = cmul(Yhat[n], (row_gain, 0))
        for k in range(1, 6):
            product = cmul(coefficients[k], previous.get(k, (0, 0)))
            total = (total[0] - 256 * product[0], total[1] - 256 * product[1])
        return cmap(sat, cmap(rnd, total, 19), 13)

    # right half backwards in time from x(144), left half forwards
    u_right = {}
    for n in range(LAST_DATA, 86, -1):
        coefficients = [None] + [coefficient(n, k) for k in range(1, 6)]
        u_right[n] = filtered(n, {k: u_right.get(n + k, (0, 0)) for k in range(1, 6)}, coefficients, gain_of(n))
    for n in range(LAST_DATA + 1, 148):
        u_right[n] = (0, 0)
    beta_left = [None] + [conj(value) for value in beta[1:]]
    u_left = {}
    for n in range(-5, 61):
        u_left[n] = filtered(n, {k: u_left.get(n - k, (0, 0)) for k in range(1, 6)}, beta_left, gain)

    # filtered samples in trellis order beside the whitened samples
    def word(value):
        return (value[0] & 0x1FFF) | ((value[1] & 0x1FFF) << 13)

    u_words = {}
    for i in range(61):
        u_words[66 + i] = word(u_left[60 - i])
        u_words[194 + i] = word(u_right[87 + i])

    return {
        "shat": shat,
        "load_t": load,
        "toeplitz": T,
        "Lp": L,
        "pp": p,
        "dp": d,
        "yp": y,
        "f": f,
        "phi": phi,
        "beta": beta,
        "corner": corner,
        "end_rows": last_rows,
        "end_L": C,
        "end_pivots": end_pivots,
        "end_d": end_d,
        "end_y": end_y,
        "end_f": end_f,
        "end_phi": end_phi,
        "end_beta": end_beta,
        "Y": Y,
        "Yhat": Yhat,
        "u_right": u_right,
        "u_left": u_left,
        "u_words": u_words,
    }


def rotated(value, m):
    # value x exp(j pi m / 4), the diagonal points rounded by 46341 / 2^16
    m %= 8
    if m >= 4:
        return cmap(lambda v: -v, rotated(value, m - 4))
    if m >= 2:
        quarter = rotated(value, m - 2)
        return (-quarter[1], quarter[0])
    if m == 1:
        return (rnd(46341 * (value[0] - value[1]), 16), rnd(46341 * (value[0] + value[1]), 16))
    return value


def residual_tables(taps):
    return [[rotated(tap, m) for m in range(8)] for tap in taps]


def direct_metric(u, tables, symbols):
    residual = u
    for k in range(6):
        point = tables[k][symbols[k] % 8]
        residual = (residual[0] - point[0], residual[1] - point[1])
    total = rnd(residual[0] ** 2 + residual[1] ** 2, METRIC_SHIFT)
    return min(4095, total)


def margin_field(margin):
    return min(margin // 32, 15)


def trellis_direct(phi, u_right, u_left, modulation, code=0, states=4, end_phi=None):
    training = training_states(code)
    gmsk = modulation == 0
    count = states

    # exact symbol carried by a state when its parallel bit is c
    def symbol_of(state, c):
        if gmsk and count == 4:
            return 2 * state
        if count == 4:
            return state + 4 * c
        return state

    def state_of(symbol):
        if gmsk and count == 4:
            return symbol // 2
        return symbol % count

    def branches(state):
        # candidate symbols of a branch into the state
        if count == 8:
            if gmsk and state not in (0, 4):
                return []
            return [state]
        if gmsk:
            return [2 * state] if state in (0, 2) else []
        return [state, state + 4]

    result = {key: [[], []] for key in
              ("B", "M", "winner", "margins", "margin_values", "parallel", "metric_spread", "candidate_spread")}
    result["modulo_agrees"] = True
    t_words = {}

    for h in range(2):
        if h == 0:
            taps = phi
            u = u_right
            history = [training[21], training[22], training[23], training[24], training[25]]
            positions = [87 + i for i in range(STEPS)]
        else:
            taps = [conj(value) for value in phi]
            u = u_left
            history = [training[4], training[3], training[2], training[1], training[0]]
            positions = [60 - i for i in range(STEPS)]
        tables = residual_tables(taps)
        end_tables = {}
        if h == 0 and end_phi is not None:
            end_tables = {n: residual_tables(end_phi[n]) for n in end_phi}

        # survivors hold exact symbols, newest last; the parallel field of the newest symbol rides along
        last = history[-1]
        M = [4095] * count
        M[state_of(last)] = 0
        exact = list(M)
        survivors = []
        parallel_fields = []
        for state in range(count):
            newest = last if state == state_of(last) else symbol_of(state, 0)
            survivors.append(history[:-1] + [newest])
            parallel_fields.append(15)

        for i, n in enumerate(positions):
            tail = i >= STEPS - 3

            # complete branch metrics with the parallel select ahead of the loop
            B = []
            choice = []
            parallel = []
            for p in range(count):
                past = survivors[p][::-1]
                if not branches(p) and gmsk:
                    B.append([4095] * count)
                    choice.append([symbol_of(state, 0) for state in range(count)])
                    parallel.append([15] * count)
                    continue
                row = []
                choice_row = []
                parallel_row = []
                for state in range(count):
                    options = branches(state)
                    if tail:
                        options = [m for m in options if m == 0]
                    if not options:
                        row.append(4095)
                        choice_row.append(symbol_of(state, 0))
                        parallel_row.append(15)
                        continue
                    # the right half's tail lies on the observation side, so its steps add nothing
                    if h == 0 and tail:
                        values = [0 for m in options]
                    else:
                        values = [direct_metric(u[n], end_tables.get(n, tables), [m] + past[:5]) for m in options]
                    best = 0
                    if len(values) == 2 and values[1] < values[0]:
                        best = 1
                    row.append(values[best])
                    choice_row.append(options[best])
                    parallel_row.append(margin_field(values[1 - best] - values[best]) if len(values) == 2 else 15)
                B.append(row)
                choice.append(choice_row)
                parallel.append(parallel_row)

            # add, compare, select
            winners = []
            fields = []
            values = []
            new_metrics = []
            new_exact = []
            candidates_exact = []
            for state in range(count):
                candidates = [(M[p] + B[p][state]) % MODULO for p in range(count)]
                best = 0
                for p in range(1, count):
                    if (candidates[p] - candidates[best]) % MODULO & 0x2000:
                        best = p
                winner_symbol = survivors[best][-1]
                margin_row = []
                field_row = []
                for b in range(3):
                    rivals = [(candidates[p] - candidates[best]) % MODULO for p in range(count)
                              if GRAY[survivors[p][-1]][b] != GRAY[winner_symbol][b]]
                    margin = min(rivals) if rivals else 4095
                    field = margin_field(margin)
                    if count == 4 and b < 2:
                        field = min(field, parallel_fields[best])
                    margin_row.append(margin)
                    field_row.append(field)
                winners.append(best)
                values.append(margin_row)
                fields.append(field_row)
                new_metrics.append(candidates[best])

                exact_candidates = [exact[p] + B[p][state] for p in range(count)]
                candidates_exact += exact_candidates
                if exact_candidates.index(min(exact_candidates)) != best:
                    result["modulo_agrees"] = False
                new_exact.append(exact_candidates[best])

            result["metric_spread"][h].append(max(exact) - min(exact))
            result["candidate_spread"][h].append(max(candidates_exact) - min(candidates_exact))

            # the step word names each winner by its exact symbol
            word = 0
            for state in range(count):
                symbol = survivors[winners[state]][-1]
                if count == 4:
                    winner_field = (winners[state] & 3) | (4 * (symbol >> 2) if not gmsk else 0)
                    word |= winner_field << (3 * state)
                    for b in range(3):
                        word |= fields[state][b] << (12 + 12 * state + 4 * b)
                else:
                    word |= winners[state] << (3 * state)
                    for b in range(3):
                        word |= fields[state][b] << (24 + 12 * state + 4 * b)
            t_words[64 * h + i] = word

            survivors = [(survivors[winners[state]] + [choice[winners[state]][state]])[-5:] for state in range(count)]
            parallel_fields = [parallel[winners[state]][state] for state in range(count)]
            M = new_metrics
            exact = new_exact

            result["B"][h].append(B)
            result["M"][h].append(M)
            result["winner"][h].append(winners)
            result["margins"][h].append(fields)
            result["margin_values"][h].append(values)
            result["parallel"][h].append(parallel)

        result["metric_spread"][h].append(max(exact) - min(exact))

    result["t_words"] = t_words
    return result


def traced_symbols_direct(t_words, states, modulation):
    symbols = {}
    for h in range(2):
        state = 0
        for i in range(STEPS - 1, 0, -1):
            word = t_words[64 * h + i]
            if states == 4:
                field = (word >> (3 * state)) & 7
                margins = [(word >> (12 + 12 * state + 4 * b)) & 15 for b in range(3)]
                predecessor = field & 3
                symbol = 2 * predecessor if modulation == 0 else field
            else:
                symbol = (word >> (3 * state)) & 7
                margins = [(word >> (24 + 12 * state + 4 * b)) & 15 for b in range(3)]
                predecessor = symbol
            n = 87 + i - 1 if h == 0 else 60 - (i - 1)
            symbols[n] = (symbol, margins)
            state = predecessor
    return symbols


def equalize_burst_direct(samples, tag, load, states=4):
    modulation = modulation_of(tag)
    estimated = estimate(samples, tag, load)
    factored = factorize(estimated["Rp"])
    whitened = whiten(factored["G"], estimated["H"], samples)
    filtered = prefilter(whitened["g"], whitened["z"], whitened["s0"], whitened["s"], whitened["r"])
    trellised = trellis_direct(filtered["phi"], filtered["u_right"], filtered["u_left"], modulation,
                               code_of(tag), states, filtered["end_phi"])
    symbols = traced_symbols_direct(trellised["t_words"], states, modulation)
    beats = []
    for n in list(DATA_LEFT) + list(DATA_RIGHT):
        symbol, fields = symbols[n]
        beats.append({
            "soft": soft_value(symbol, fields, modulation),
            "tag": tag,
            "first": len(beats) == 0,
            "last": len(beats) == 115,
        })
    result = {"beats": beats, "floored": factored["floored"], "states": states,
              "decisions": {n: symbols[n][0] for n in list(DATA_LEFT) + list(DATA_RIGHT)}}
    for part in (estimated, factored, whitened, filtered, trellised):
        for key, value in part.items():
            if key != "floored":
                result[key] = value
    return result
