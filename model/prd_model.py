# =====================================================================
# prd_model.py   Bit-exact reference model of Natural-PRD
# =====================================================================

from dataclasses import dataclass, field

import numpy as np

import prd_tables

ROOT_LENGTH = 839
SIZE = 1024
WORDS = 256
ITERATIONS = 8
SAMPLE_LIMIT = 32767
COMPONENTS = (-1, 0, 1)
ORDER_OF_CHOICE = (0, -1, 1)

ZC_COSINE, ZC_SINE = prd_tables.zc_table()
TWIDDLE_COSINE, TWIDDLE_SINE = (np.array(table, dtype=np.int64) for table in prd_tables.twiddle_table())
KERNEL_REAL, KERNEL_IMAG = prd_tables.kernel_table()
RECIP_REAL, RECIP_IMAG = prd_tables.recip_table()
KERNEL_REAL_ARRAY = np.array(KERNEL_REAL, dtype=np.int64)
KERNEL_IMAG_ARRAY = np.array(KERNEL_IMAG, dtype=np.int64)


# ---------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------

def rhu(x, s):
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, -SAMPLE_LIMIT, SAMPLE_LIMIT)
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, x))


def cmul(a, b):
    ar, ai = a
    br, bi = b
    return sat16(rhu(ar * br - ai * bi, 14)), sat16(rhu(ar * bi + ai * br, 14))


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def distance(n, m):
    return ((n - m + 512) % SIZE) - 512


def kernel(j):
    return KERNEL_REAL[j + prd_tables.KERNEL_REACH], KERNEL_IMAG[j + prd_tables.KERNEL_REACH]


def reciprocal(f):
    return RECIP_REAL[f + 8], RECIP_IMAG[f + 8]


def zc_lookup(p):
    if p < 420:
        return ZC_COSINE[p], ZC_SINE[p]
    return ZC_COSINE[ROOT_LENGTH - p], -ZC_SINE[ROOT_LENGTH - p]


# ---------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------

@dataclass
class RootConfig:
    u: int
    n_cs: int
    restricted: bool
    preamble_base: int = 0


@dataclass
class Config:
    roots: list
    slide_len: int = 7
    config_tag: int = 0
    k_a: int = 192
    k_b: int = 288
    k_c: int = 736
    k_d: int = 208
    k_e: int = 230

    @property
    def num_roots(self):
        return len(self.roots)

    def check(self):
        assert 1 <= self.num_roots <= 8
        assert 1 <= self.slide_len <= 15
        assert 0 <= self.config_tag <= 255
        for value in (self.k_a, self.k_b, self.k_c, self.k_d):
            assert 0 <= value <= 4095
        assert 0 <= self.k_e <= 255
        for root in self.roots:
            assert 1 <= root.u <= 838
            assert 2 <= root.n_cs <= 839
            assert 0 <= root.preamble_base <= 63

    def register_writes(self):
        writes = [
            (0x014, self.num_roots | (self.slide_len << 8) | (self.config_tag << 16)),
            (0x018, self.k_a | (self.k_b << 16)),
            (0x01C, self.k_c | (self.k_d << 16)),
            (0x020, self.k_e),
        ]
        for slot, root in enumerate(self.roots):
            writes.append((0x040 + 8 * slot, root.u | (int(root.restricted) << 12) | (root.n_cs << 16)))
            writes.append((0x044 + 8 * slot, root.preamble_base))
        return writes


# ---------------------------------------------------------------------
# Root set-up
# ---------------------------------------------------------------------

@dataclass
class RootSetup:
    inv: int
    d_u: int
    d_q: int
    d16: int
    dr: int
    w_q: int
    wb: int
    nwin: int
    phase_init: list
    delta_init: list
    n_shift: int = 0
    d_start: int = 0
    n_group: int = 0
    n_bar: int = 0
    ds_q: int = 0
    shift_q: list = field(default_factory=list)
    windows: list = field(default_factory=list)


RESTRICTED_LIMIT = 21
UNRESTRICTED_LIMIT = 64


def to_q6(samples):
    return (samples * 65536 + 419) // ROOT_LENGTH


def restricted_shifts(d_u, n_cs):
    # Restricted set type A of TS 38.211, section 6.3.3.1
    if n_cs <= d_u and 3 * d_u < ROOT_LENGTH:
        n_shift = d_u // n_cs
        d_start = 2 * d_u + n_shift * n_cs
        n_group = ROOT_LENGTH // d_start
        n_bar = max((ROOT_LENGTH - 2 * d_u - n_group * d_start) // n_cs, 0)
    elif 3 * d_u >= ROOT_LENGTH and 2 * d_u + n_cs <= ROOT_LENGTH:
        n_shift = (ROOT_LENGTH - 2 * d_u) // n_cs
        d_start = ROOT_LENGTH - 2 * d_u + n_shift * n_cs
        n_group = d_u // d_start
        n_bar = min(max((d_u - n_group * d_start) // n_cs, 0), n_shift)
    else:
        return 0, 0, 0, 0
    return n_shift, d_start, n_group, n_bar


def root_setup(u, n_cs, restricted=False):
    inv = next(p for p in range(1, ROOT_LENGTH) if (p * u) % ROOT_LENGTH == 1)
    d_u = inv if inv < 420 else ROOT_LENGTH - inv
    d_q = to_q6(d_u)
    w_q = to_q6(n_cs)

    # Phase recurrence, kept at k = 256 m
    phase_init = []
    delta_init = []
    phase = 0
    delta = (420 * (inv + 1)) % ROOT_LENGTH
    for k in range(769):
        if k % 256 == 0:
            phase_init.append(phase)
            delta_init.append(delta)
        phase = (phase + delta) % ROOT_LENGTH
        delta = (delta + inv) % ROOT_LENGTH

    # Window positions C_v in 1/64 bin, and the windows of each preamble
    # as (start, v, bin offset of the window from the preamble's own)
    if restricted:
        n_shift, d_start, n_group, n_bar = restricted_shifts(d_u, n_cs)
        count = min(RESTRICTED_LIMIT, n_shift * n_group + n_bar)
        ds_q = to_q6(d_start)
        shift_q = [(v // n_shift) * ds_q + (v % n_shift) * w_q for v in range(count)]
        offsets = (0, 1, -1)
    else:
        n_shift, d_start, n_group, n_bar = 0, 0, 0, 0
        count = min(UNRESTRICTED_LIMIT, ROOT_LENGTH // n_cs)
        ds_q = 0
        shift_q = [v * w_q for v in range(count)]
        offsets = (0,)
    windows = [((offset * d_q - c_q) % 65536, v, offset) for offset in offsets for v, c_q in enumerate(shift_q)]

    return RootSetup(inv=inv, d_u=d_u, d_q=d_q, d16=(d_q + 2) >> 2, dr=(d_q + 32) >> 6,
                     w_q=w_q, wb=(w_q + 32) >> 6, nwin=count,
                     phase_init=phase_init, delta_init=delta_init,
                     n_shift=n_shift, d_start=d_start, n_group=n_group, n_bar=n_bar,
                     ds_q=ds_q, shift_q=shift_q, windows=windows)


@dataclass
class Label:
    v: int
    offset: int
    start: int


def label_of(n, setup):
    # A window does not wrap past bin 1023. Where windows overlap, the
    # preamble's own window wins, then the one at +D, then the one at -D.
    position = 64 * n
    for start, v, offset in setup.windows:
        if start <= position < start + setup.w_q:
            return Label(v=v, offset=offset, start=start)
    return None


def window_of(n, setup):
    label = label_of(n, setup)
    return None if label is None else label.v


# ---------------------------------------------------------------------
# Input buffers and memory images
# ---------------------------------------------------------------------

def beats_to_buffers(beats):
    # One pair of arrays per antenna, indexed by subcarrier 0..1023
    buffers = []
    for antenna in range(4):
        real = np.zeros(SIZE, dtype=np.int64)
        imag = np.zeros(SIZE, dtype=np.int64)
        for k, beat in enumerate(beats):
            sample = (beat >> (32 * antenna)) & 0xFFFFFFFF
            real[k] = to_signed16(sample & 0xFFFF)
            imag[k] = to_signed16(sample >> 16)
        buffers.append((real, imag))
    return buffers


def to_signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def memory_image(real, imag):
    words = []
    for w in range(WORDS):
        word = 0
        for s in range(4):
            i = 4 * w + s
            sample = (int(real[i]) & 0xFFFF) | ((int(imag[i]) & 0xFFFF) << 16)
            word |= sample << (32 * s)
        words.append(word)
    return words


# ---------------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------------

def correlate(buffer, setup):
    in_real, in_imag = buffer
    out_real = np.zeros(SIZE, dtype=np.int64)
    out_imag = np.zeros(SIZE, dtype=np.int64)
    for s in range(4):
        m = reverse_bits(s, 2)
        phase = setup.phase_init[m]
        delta = setup.delta_init[m]
        for r in range(256):
            k = r + 256 * m
            if k < ROOT_LENGTH:
                c, sn = zc_lookup(phase)
                xi = int(in_real[k])
                xq = int(in_imag[k])
                i = 4 * reverse_bits(r, 8) + s
                out_real[i] = sat16(rhu(xi * c + xq * sn, 15))
                out_imag[i] = sat16(rhu(xq * c - xi * sn, 15))
            phase = (phase + delta) % ROOT_LENGTH
            delta = (delta + setup.inv) % ROOT_LENGTH
    return out_real, out_imag


# ---------------------------------------------------------------------
# Inverse transform
# ---------------------------------------------------------------------

def transform_pass(x, h):
    real, imag = x
    index = np.arange(SIZE)
    lower = index[(index & h) == 0]
    upper = lower + h
    t = (lower % h) * (512 // h)
    cw = TWIDDLE_COSINE[t]
    sw = TWIDDLE_SINE[t]
    p_real = cw * real[upper] - sw * imag[upper]
    p_imag = cw * imag[upper] + sw * real[upper]
    new_real = np.empty(SIZE, dtype=np.int64)
    new_imag = np.empty(SIZE, dtype=np.int64)
    new_real[lower] = sat16(rhu(real[lower] * 16384 + p_real, 15))
    new_imag[lower] = sat16(rhu(imag[lower] * 16384 + p_imag, 15))
    new_real[upper] = sat16(rhu(real[lower] * 16384 - p_real, 15))
    new_imag[upper] = sat16(rhu(imag[lower] * 16384 - p_imag, 15))
    return new_real, new_imag


def transform(x):
    # Pass outputs in order, the last one being the profile bank
    passes = []
    for stage in range(10):
        x = transform_pass(x, 1 << stage)
        passes.append(x)
    return passes


# ---------------------------------------------------------------------
# Power and sweep statistics
# ---------------------------------------------------------------------

def antenna_power(profile):
    real, imag = profile
    return (real * real + imag * imag) >> 6


def combined_power(profiles):
    return sum(antenna_power(profile) for profile in profiles)


@dataclass
class SweepStatistics:
    peak: int
    peak_value: int
    mean: int
    slide_max: int
    runs: list
    label: object

    def window_total(self, v):
        return sum(total for run_v, total in self.runs if run_v == v)


def sweep_statistics(power, slide_len, setup):
    values = [int(value) for value in power]
    peak = int(np.argmax(power))
    total = sum(values)

    running = sum(values[:slide_len])
    slide_max = running
    for n in range(slide_len, SIZE):
        running += values[n] - values[n - slide_len]
        slide_max = max(slide_max, running)

    # One sum for each run of bins in one window, in bin order
    runs = []
    open_label = None
    open_total = 0
    for n in range(SIZE):
        label = label_of(n, setup)
        key = None if label is None else (label.v, label.offset)
        if open_label is not None and key != open_label:
            runs.append((open_label[0], open_total >> 5))
        if key is not None and key == open_label:
            open_total += values[n]
        elif key is not None:
            open_total = values[n]
        open_label = key
    if open_label is not None:
        runs.append((open_label[0], open_total >> 5))
    assert len(runs) <= 64

    return SweepStatistics(peak=peak, peak_value=values[peak], mean=total >> 10,
                           slide_max=slide_max, runs=runs, label=label_of(peak, setup))


# ---------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------

@dataclass
class Fit:
    peak: int
    pm: int
    pp: int
    num: int
    den: int
    delta: int
    tau_peak: int
    centre: int
    tau: dict
    n: dict
    f: dict
    h: dict = field(default_factory=dict)
    e: dict = field(default_factory=dict)
    g: dict = field(default_factory=dict)


def sample_at(profile, n):
    return int(profile[0][n]), int(profile[1][n])


def fit(profiles, power, statistics, setup):
    p = statistics.peak
    pm = int(power[(p - 1) % SIZE])
    pp = int(power[(p + 1) % SIZE])
    num = pp - pm
    den = 2 * (2 * statistics.peak_value - pm - pp)
    if den == 0:
        delta = 0
    else:
        magnitude = (32 * abs(num) + den) // (2 * den)
        delta = magnitude if num >= 0 else -magnitude

    # A peak in a window at +D or -D from its preamble's own window is a
    # Doppler alias, so the components are centred on the preamble's own
    # position, D back from the peak.
    tau0 = (16 * p + delta) % 16384
    centre = 0 if statistics.label is None else statistics.label.offset
    tau = {c: (tau0 + (c - centre) * setup.d16) % 16384 for c in COMPONENTS}
    n = {c: ((tau[c] + 8) >> 4) % SIZE for c in COMPONENTS}
    f = {c: ((tau[c] + 8) % 16) - 8 for c in COMPONENTS}
    result = Fit(peak=p, pm=pm, pp=pp, num=num, den=den, delta=delta, tau_peak=tau0, centre=centre,
                 tau=tau, n=n, f=f)

    for a, profile in enumerate(profiles):
        for c in COMPONENTS:
            result.h[a, c] = cmul(sample_at(profile, n[c]), reciprocal(f[c]))

        for c in COMPONENTS:
            y_real, y_imag = sample_at(profile, n[c])
            correction_real = 0
            correction_imag = 0
            for other in COMPONENTS:
                d = distance(n[c], n[other])
                if other == c or abs(d) > 4:
                    continue
                term = cmul(result.h[a, other], kernel(16 * d - f[other]))
                correction_real += term[0]
                correction_imag += term[1]
            result.e[a, c] = (sat16(y_real - correction_real), sat16(y_imag - correction_imag))
            result.g[a, c] = cmul(result.e[a, c], reciprocal(f[c]))

    return result


# ---------------------------------------------------------------------
# Subtraction
# ---------------------------------------------------------------------

def subtract(profiles, fit_result, restricted):
    active = ORDER_OF_CHOICE if restricted else (0,)
    bins = np.arange(SIZE)

    # Component of each bin, -2 where none lies within four bins
    chosen = np.full(SIZE, -2)
    chosen_distance = np.full(SIZE, 5)
    offset = np.zeros(SIZE, dtype=np.int64)
    for c in active:
        d = ((bins - fit_result.n[c] + 512) % SIZE) - 512
        better = np.abs(d) < chosen_distance
        chosen = np.where(better, c, chosen)
        chosen_distance = np.where(better, np.abs(d), chosen_distance)
        offset = np.where(better, d, offset)

    residuals = []
    for a, (real, imag) in enumerate(profiles):
        new_real = real.copy()
        new_imag = imag.copy()
        for c in active:
            selected = chosen == c
            if not selected.any():
                continue
            j = 16 * offset[selected] - fit_result.f[c] + prd_tables.KERNEL_REACH
            t_real, t_imag = cmul(fit_result.g[a, c], (KERNEL_REAL_ARRAY[j], KERNEL_IMAG_ARRAY[j]))
            new_real[selected] = sat16(real[selected] - t_real)
            new_imag[selected] = sat16(imag[selected] - t_imag)
        residuals.append((new_real, new_imag))
    return residuals


# ---------------------------------------------------------------------
# Decision and record
# ---------------------------------------------------------------------

@dataclass
class Decision:
    pl: int
    pr: int
    sum_win_a: int
    sum_win_b: int
    sum_win_c: int
    sum_win_d: int
    v_m: object
    sum_three: int
    noise_num: int
    noise_den: int
    step_1: bool
    step_d: bool
    step_e: bool
    in_window: bool
    detected: bool
    timing_advance: int
    preamble_index: int
    metric: int


def decide(power, statistics, fit_result, max_value, setup, root, config):
    p = statistics.peak
    peak_value = statistics.peak_value
    label = statistics.label
    centre = fit_result.centre

    # Powers at the two of the user's three positions p + (c - o) Dr that
    # are not the peak, the lower one first
    lower, upper = [c - centre for c in COMPONENTS if c != centre]
    pl = int(power[(p + lower * setup.dr) % SIZE])
    pr = int(power[(p + upper * setup.dr) % SIZE])
    sum_win_a = peak_value + max(pl, pr)
    sum_win_b = peak_value + max(fit_result.pm, fit_result.pp)
    sum_win_c = statistics.slide_max

    mean = statistics.mean
    step_1 = 16 * sum_win_b > config.k_b * mean or 16 * sum_win_c > config.k_c * mean
    if root.restricted:
        step_1 = step_1 or 16 * sum_win_a > config.k_a * mean

    in_window = label is not None
    v_m = label.v if in_window else None
    window_total = statistics.window_total(v_m) if in_window else 0
    sum_three = 32 * window_total
    if root.restricted:
        sum_win_d = peak_value + pl + pr
        noise_den = 3 * setup.wb - 3
    else:
        sum_win_d = sum_win_b
        noise_den = max(1, setup.wb - 2)
    noise_num = max(0, sum_three - sum_win_d)

    step_d = 16 * sum_win_d * noise_den > config.k_d * noise_num
    step_e = 256 * peak_value > config.k_e * max_value
    detected = step_1 and step_d and step_e and in_window

    # A peak outside every window reports against window 0, and a peak in
    # an alias window takes its timing advance from that window's start
    v_report = v_m if in_window else 0
    start = label.start if in_window else 0
    timing_advance = (4 * fit_result.tau_peak - start) % 65536
    if timing_advance >= 65536 - 64:
        timing_advance = 0
    preamble_index = (root.preamble_base + v_report) % 64
    metric = min((1 << 23) - 1, sum_win_d >> 5)

    return Decision(pl=pl, pr=pr, sum_win_a=sum_win_a, sum_win_b=sum_win_b, sum_win_c=sum_win_c,
                    sum_win_d=sum_win_d, v_m=v_m, sum_three=sum_three,
                    noise_num=noise_num, noise_den=noise_den, step_1=step_1, step_d=step_d,
                    step_e=step_e, in_window=in_window, detected=detected,
                    timing_advance=timing_advance, preamble_index=preamble_index, metric=metric)


def record_beats(decision, fit_result, slot, iteration, config):
    beat0 = (int(decision.detected) << 63
             | int(decision.step_1) << 62
             | int(decision.step_d) << 61
             | int(decision.step_e) << 60
             | int(decision.in_window) << 59
             | slot << 56
             | iteration << 53
             | decision.preamble_index << 47
             | config.config_tag << 39
             | decision.timing_advance << 23
             | decision.metric)
    # The gains of the component that holds the peak
    gains = []
    for a in range(4):
        real, imag = fit_result.g[a, fit_result.centre]
        gains.append((real & 0xFFFF) | ((imag & 0xFFFF) << 16))
    beat1 = gains[0] | (gains[1] << 32)
    beat2 = gains[2] | (gains[3] << 32)
    return [beat0, beat1, beat2]


# ---------------------------------------------------------------------
# Root and occasion
# ---------------------------------------------------------------------

@dataclass
class RootResult:
    slot: int
    root: RootConfig
    setup: RootSetup
    correlated: list
    passes_antenna0: list
    profiles: list
    sweeps: list
    residuals: list
    fits: list
    decisions: list
    records: list


def run_root(buffers, slot, root, config):
    setup = root_setup(root.u, root.n_cs, root.restricted)

    correlated = [correlate(buffer, setup) for buffer in buffers]
    profiles = []
    passes_antenna0 = None
    for antenna in range(4):
        passes = transform(correlated[antenna])
        if antenna == 0:
            passes_antenna0 = passes
        profiles.append(passes[-1])

    result = cancel(profiles, slot, root, config)
    result.correlated = correlated
    result.passes_antenna0 = passes_antenna0
    return result


def cancel(profiles, slot, root, config):
    setup = root_setup(root.u, root.n_cs, root.restricted)
    power = combined_power(profiles)
    sweeps = [sweep_statistics(power, config.slide_len, setup)]
    max_value = sweeps[0].peak_value
    residuals = []
    fits = []
    decisions = []
    records = []
    current = profiles
    for iteration in range(ITERATIONS):
        fit_result = fit(current, power, sweeps[-1], setup)
        decision = decide(power, sweeps[-1], fit_result, max_value, setup, root, config)
        fits.append(fit_result)
        decisions.append(decision)
        records.append(record_beats(decision, fit_result, slot, iteration, config))

        current = subtract(current, fit_result, root.restricted)
        residuals.append(current)
        power = combined_power(current)
        sweeps.append(sweep_statistics(power, config.slide_len, setup))

    return RootResult(slot=slot, root=root, setup=setup, correlated=None,
                      passes_antenna0=None, profiles=profiles, sweeps=sweeps,
                      residuals=residuals, fits=fits, decisions=decisions, records=records)


def run_occasion(config, beats):
    config.check()
    assert len(beats) == ROOT_LENGTH
    buffers = beats_to_buffers(beats)
    return [run_root(buffers, slot, root, config) for slot, root in enumerate(config.roots)]


def occasion_beats(results):
    beats = []
    for result in results:
        for record in result.records:
            beats.extend(record)
    return beats
