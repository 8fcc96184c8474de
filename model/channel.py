import numpy as np

from equalizer import TRAINING_BITS, DATA_LEFT, DATA_RIGHT

BURST = 148
FULL_SCALE = 2047


def points(symbols):
    return np.exp(1j * np.pi * np.asarray(symbols) / 4)


def burst_symbols(rng, code, modulation):
    symbols = np.zeros(BURST, dtype=int)
    data = list(DATA_LEFT) + list(DATA_RIGHT)
    if modulation == 0:
        symbols[data] = 4 * rng.integers(0, 2, len(data))
    else:
        symbols[data] = rng.integers(0, 8, len(data))
    symbols[61:87] = [0 if bit == "0" else 4 for bit in TRAINING_BITS[code]]
    return symbols


def random_channel(rng, spread=1.5, taps=5):
    profile = np.exp(-np.arange(5) / spread)
    profile[taps:] = 0
    channel = (rng.normal(size=(2, 5)) + 1j * rng.normal(size=(2, 5))) * np.sqrt(profile / 2)
    power = np.sum(np.abs(channel) ** 2, axis=1, keepdims=True)
    return channel / np.sqrt(power)


def convolve(channel, sequence):
    return np.array([np.convolve(sequence, taps)[:len(sequence)] for taps in channel])


def interferer(rng, channel, modulation=1, correlation=0.0):
    symbols = points(burst_symbols(rng, int(rng.integers(0, 8)), modulation))

    # adjacent-symbol correlation is applied before the interferer channel
    if correlation:
        symbols = symbols + correlation * np.concatenate(([0], symbols[:-1]))
        symbols /= np.sqrt(1 + correlation ** 2)
    return convolve(channel, symbols)


def noise(rng, sigma):
    return sigma * (rng.normal(size=(2, BURST)) + 1j * rng.normal(size=(2, BURST))) / np.sqrt(2)


def quantize(received):
    parts = []
    for a in range(2):
        re = np.clip(np.round(received[a].real), -FULL_SCALE - 1, FULL_SCALE).astype(int)
        im = np.clip(np.round(received[a].imag), -FULL_SCALE - 1, FULL_SCALE).astype(int)
        parts.append(list(zip(re.tolist(), im.tolist())))
    return [(parts[0][n], parts[1][n]) for n in range(BURST)]


def make_burst(rng, code, modulation, channel, amplitude=400.0, snr_db=25.0, sir_db=None,
               interferer_channel=None, interferer_modulation=1, correlation=0.0):
    symbols = burst_symbols(rng, code, modulation)
    received = amplitude * convolve(channel, points(symbols))
    signal_power = amplitude ** 2
    if sir_db is not None:
        if interferer_channel is None:
            interferer_channel = random_channel(rng)
        level = amplitude * 10 ** (-sir_db / 20)
        received = received + level * interferer(rng, interferer_channel, interferer_modulation, correlation)
    if snr_db is not None:
        received = received + noise(rng, np.sqrt(signal_power * 10 ** (-snr_db / 10)))
    return symbols.tolist(), quantize(received)


def saturated_fraction(samples):
    parts = [part for sample in samples for antenna in sample for part in antenna]
    return sum(1 for part in parts if part in (FULL_SCALE, -FULL_SCALE - 1)) / len(parts)


# whitened six-tap channels of two components with most of their energy in the late taps

LATE_CLASSES = ("late-heavy", "last-tap", "two-ray", "rising")


def rayleigh(rng, power):
    return (rng.normal(size=(2, 6)) + 1j * rng.normal(size=(2, 6))) * np.sqrt(np.asarray(power) / 2)


def phase(rng, size):
    return np.exp(2j * np.pi * rng.uniform(size=size))


def late_channel(rng, kind, index):
    if kind == "late-heavy":
        # equal mean power on every tap, redrawn until taps 4 and 5 hold more than half of the energy
        while True:
            taps = rayleigh(rng, np.ones(6))
            power = np.abs(taps) ** 2
            if np.sum(power[:, 4:]) > np.sum(power) / 2:
                return taps
    if kind == "last-tap":
        # like review channel B1: unit last tap, weaker first tap, sparse middle; odd draws keep one component
        taps = rayleigh(rng, [0, 0.01, 0.01, 0.01, 0, 0])
        taps[:, 5] = phase(rng, 2)
        taps[:, 4] = rng.uniform(0, 0.6, 2) * phase(rng, 2)
        taps[:, 0] = rng.uniform(0.25, 0.6, 2) * phase(rng, 2)
        if index % 2:
            taps[1] = 0
        return taps
    if kind == "two-ray":
        # first ray at tap 0, second at tap 4 on even draws and tap 5 on odd ones, 0.7 to 2 times as strong
        taps = np.zeros((2, 6), dtype=complex)
        taps[:, 0] = phase(rng, 2)
        taps[:, 4 + index % 2] = rng.uniform(0.7, 2.0, 2) * phase(rng, 2)
        return taps
    if kind == "rising":
        # mean power of tap k rising as a^k, a from 1.25 to 3
        return rayleigh(rng, rng.uniform(1.25, 3.0) ** np.arange(6))
    raise ValueError(kind)
