# =====================================================================
# prd_signal.py   Received preamble occasions for the test cases
# =====================================================================

from dataclasses import dataclass

import numpy as np

ROOT_LENGTH = 839
SUBCARRIER_SPACING = 1250.0
SAMPLE_RATE = ROOT_LENGTH * SUBCARRIER_SPACING

# Extended Typical Urban taps (ns, dB) of the reference paper, Section III.B
ETU_TAPS = ((0, -1.0), (50, -1.0), (120, -1.0), (200, 0.0), (230, 0.0),
            (500, 0.0), (1600, -3.0), (2300, -5.0), (5000, -7.0))


@dataclass
class User:
    u: int
    cyclic_shift: int
    delay: float = 0.0
    doppler: float = 0.0
    power_db: float = 0.0
    gains: list = None
    etu: bool = False


@dataclass
class Occasion:
    users: list
    amplitude: float = 4000.0
    snr_db: float = None
    seed: int = 1


def root_sequence(u):
    n = np.arange(ROOT_LENGTH)
    return np.exp(-1j * np.pi * u * n * (n + 1) / ROOT_LENGTH)


def random_gains(rng):
    magnitude = rng.uniform(0.6, 1.0, 4)
    phase = rng.uniform(0.0, 2.0 * np.pi, 4)
    return magnitude * np.exp(1j * phase)


def user_subcarriers(user, rng):
    # Time-domain root with its cyclic shift and frequency offset
    n = np.arange(ROOT_LENGTH)
    x = root_sequence(user.u)[(n + user.cyclic_shift) % ROOT_LENGTH]
    x = x * np.exp(2j * np.pi * user.doppler * n / SAMPLE_RATE)

    # Forward transform with exp(-j), the convention in which the
    # subcarriers are a constant times Z(k)
    spectrum = np.fft.fft(x) / np.sqrt(ROOT_LENGTH)
    k = np.arange(ROOT_LENGTH)

    if user.etu:
        taps = []
        for delay_ns, power_db in ETU_TAPS:
            tap_delay = user.delay + delay_ns * 1e-9 * SAMPLE_RATE
            tap_gain = np.sqrt(10 ** (power_db / 10) / 2) * (rng.normal(size=4) + 1j * rng.normal(size=4))
            taps.append((tap_delay, tap_gain))
    else:
        gains = random_gains(rng) if user.gains is None else np.asarray(user.gains)
        taps = [(user.delay, gains)]

    scale = 10 ** (user.power_db / 20)
    antennas = np.zeros((4, ROOT_LENGTH), dtype=complex)
    for tap_delay, tap_gain in taps:
        shifted = spectrum * np.exp(-2j * np.pi * k * tap_delay / ROOT_LENGTH)
        antennas += scale * tap_gain[:, None] * shifted[None, :]
    return antennas


def occasion_beats(occasion):
    rng = np.random.default_rng(occasion.seed)
    received = np.zeros((4, ROOT_LENGTH), dtype=complex)
    for user in occasion.users:
        received += occasion.amplitude * user_subcarriers(user, rng)

    # Noise power per subcarrier and antenna against a unit-power user
    if occasion.snr_db is not None:
        sigma = occasion.amplitude / np.sqrt(2.0) * 10 ** (-occasion.snr_db / 20)
        received += sigma * (rng.normal(size=received.shape) + 1j * rng.normal(size=received.shape))

    real = np.clip(np.rint(received.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(received.imag), -32768, 32767).astype(np.int64)
    clipped = int(np.count_nonzero(np.abs(received.real) > 32767) + np.count_nonzero(np.abs(received.imag) > 32767))

    beats = []
    for k in range(ROOT_LENGTH):
        beat = 0
        for a in range(4):
            sample = (int(real[a, k]) & 0xFFFF) | ((int(imag[a, k]) & 0xFFFF) << 16)
            beat |= sample << (32 * a)
        beats.append(beat)
    return beats, clipped
