#!/usr/bin/env python3
# =====================================================================
# gen_cases.py   Writes the top-level test cases of tests/cases
# =====================================================================

import argparse
import cmath
import os
import sys
from dataclasses import dataclass

import numpy as np

import prd_model
import prd_signal
from prd_files import Writer, hex_lines
from prd_model import Config, RootConfig
from prd_signal import Occasion, User

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
END_OF_WRITES = 0xFFFF00000000

# Thresholds of the cases, unless a case sets its own.
# K_E at 0.164 lies above the residue of a subtracted user (up to 0.11 of
# its peak from the fractional delay fit) and below a user 6 dB weaker.
THRESHOLDS = dict(k_a=192, k_b=288, k_c=736, k_d=208, k_e=42)
TA_TOLERANCE = 32


@dataclass
class Expected:
    slot: int
    user: User
    n_cs: int
    preamble_base: int
    check_gain: bool = True
    restricted: bool = False

    @property
    def window(self):
        return self.user.preamble


@dataclass
class Case:
    name: str
    purpose: str
    config: Config
    occasion: Occasion
    expected: list
    multipath: bool = False


# ---------------------------------------------------------------------
# Case table
# ---------------------------------------------------------------------

def single_root(u, n_cs, restricted, tag, base=0, slide_len=7, thresholds=None):
    values = THRESHOLDS if thresholds is None else thresholds
    return Config(roots=[RootConfig(u=u, n_cs=n_cs, restricted=restricted, preamble_base=base)],
                  slide_len=slide_len, config_tag=tag, **values)


def cyclic_shift(u, v, n_cs, restricted):
    # C_v of TS 38.211, section 6.3.3.1
    if not restricted:
        return v * n_cs
    d_u = prd_model.root_setup(u, n_cs).d_u
    n_shift, d_start, n_group, n_bar = prd_model.restricted_shifts(d_u, n_cs)
    assert v < n_shift * n_group + n_bar, "no restricted cyclic shift %d for u = %d, N_CS = %d" % (v, u, n_cs)
    return d_start * (v // n_shift) + (v % n_shift) * n_cs


def user_at(u, window, n_cs, restricted=False, **settings):
    user = User(u=u, cyclic_shift=cyclic_shift(u, window, n_cs, restricted), **settings)
    user.preamble = window
    return user


def user_on_shift(u, shift, **settings):
    # A user on a shift that is not a preamble of its root
    user = User(u=u, cyclic_shift=shift, **settings)
    user.preamble = None
    return user


def cases():
    table = []
    defaults = dict(k_a=192, k_b=288, k_c=736, k_d=208, k_e=230)

    a = user_at(200, 5, 26, delay=3.6)
    table.append(Case("unrestricted_one_user", "one user, unrestricted root",
                      single_root(200, 26, False, 0x21, base=0),
                      Occasion([a], snr_db=-5.0, seed=21),
                      [Expected(0, a, 26, 0)]))

    a = user_at(700, 2, 46, True, delay=7.3, doppler=300.0)
    table.append(Case("restricted_one_user", "one user, restricted root u = 700 (C_2 = 92), reset thresholds",
                      single_root(700, 46, True, 0x22, base=8, thresholds=defaults),
                      Occasion([a], snr_db=-5.0, seed=22),
                      [Expected(0, a, 46, 8, check_gain=False, restricted=True)]))

    a = user_at(500, 3, 46, True, delay=4.0)
    b = user_at(500, 3, 46, True, delay=25.0, power_db=-6.0)
    table.append(Case("restricted_collision", "two users on C_3 = 336 of u = 500, second 6 dB weaker",
                      single_root(500, 46, True, 0x23, base=0),
                      Occasion([a, b], snr_db=-5.0, seed=23),
                      [Expected(0, a, 46, 0, restricted=True), Expected(0, b, 46, 0, restricted=True)]))

    a = user_at(500, 2, 46, True, delay=6.5)
    b = user_at(500, 4, 46, True, delay=20.0, power_db=-2.0)
    table.append(Case("restricted_u500_groups", "u = 500, N_CS 46, users on C_2 = 290 and C_4 = 580",
                      single_root(500, 46, True, 0x30, base=2),
                      Occasion([a, b], snr_db=-5.0, seed=36),
                      [Expected(0, a, 46, 2, restricted=True), Expected(0, b, 46, 2, restricted=True)]))

    a = user_at(9, 4, 26, True, delay=9.0)
    b = user_at(9, 6, 26, True, delay=3.0, power_db=-3.0)
    table.append(Case("restricted_second_range", "u = 9 (d_u = 373), N_CS 26, users on C_4 = 197 and C_6 = 342",
                      single_root(9, 26, True, 0x31, base=40),
                      Occasion([a, b], snr_db=-5.0, seed=37),
                      [Expected(0, a, 26, 40, restricted=True), Expected(0, b, 26, 40, restricted=True)]))

    a = user_on_shift(129, 138, delay=7.3)
    table.append(Case("restricted_no_shift", "u = 129 (d_u = 13 < N_CS 46) has no restricted shift",
                      single_root(129, 46, True, 0x32, base=8),
                      Occasion([a], snr_db=-5.0, seed=38),
                      []))

    a = user_at(500, 4, 46, True, delay=5.5, doppler=625.0)
    table.append(Case("restricted_doppler_625", "one user at 625 Hz on C_4 = 580 of u = 500",
                      single_root(500, 46, True, 0x24, base=16),
                      Occasion([a], snr_db=-5.0, seed=24),
                      [Expected(0, a, 46, 16, check_gain=False, restricted=True)]))

    a = user_at(500, 4, 46, True, delay=5.5, doppler=1340.0)
    table.append(Case("restricted_doppler_1340", "one user at 1,340 Hz on C_4 = 580 of u = 500",
                      single_root(500, 46, True, 0x25, base=16),
                      Occasion([a], snr_db=-5.0, seed=25),
                      [Expected(0, a, 46, 16, check_gain=False, restricted=True)]))

    a = user_at(370, 2, 55, True, delay=10.2, doppler=625.0)
    table.append(Case("u370_625_one_user", "u = 370 at 625 Hz on C_2 = 432, alias offset of 196.5 bins, no ghost",
                      single_root(370, 55, True, 0x26, base=0),
                      Occasion([a], snr_db=-5.0, seed=26),
                      [Expected(0, a, 55, 0, check_gain=False, restricted=True)]))

    a = user_at(370, 2, 55, True, delay=10.2, doppler=625.0)
    b = user_at(370, 2, 55, True, delay=30.0, doppler=625.0, power_db=-6.0)
    table.append(Case("u370_625_collision", "u = 370 at 625 Hz on C_2 = 432, second user 6 dB weaker",
                      single_root(370, 55, True, 0x27, base=0),
                      Occasion([a, b], snr_db=-5.0, seed=27),
                      [Expected(0, a, 55, 0, check_gain=False, restricted=True),
                       Expected(0, b, 55, 0, check_gain=False, restricted=True)]))

    a = user_at(300, 9, 38, delay=12.0)
    table.append(Case("clipped_full_scale", "input clipped to 32,767 and -32,768",
                      single_root(300, 38, False, 0x28, base=4),
                      Occasion([a], amplitude=80000.0, snr_db=10.0, seed=28),
                      [Expected(0, a, 38, 4, check_gain=False)]))

    # K_C is low here so that the step 1 outcome of the later iterations
    # rests on the sliding sum, which makes SLIDE_LEN visible in the records.
    sliding = dict(THRESHOLDS, k_c=256)
    for slide_len in (7, 14):
        a = user_at(700, 2, 46, True, delay=2.0, doppler=270.0, etu=True)
        table.append(Case("etu_slide%d" % slide_len, "ETU multipath, SLIDE_LEN %d" % slide_len,
                          single_root(700, 46, True, 0x29 + slide_len // 7 - 1, base=20, slide_len=slide_len,
                                      thresholds=sliding),
                          Occasion([a], amplitude=2500.0, snr_db=-10.0, seed=29),
                          [Expected(0, a, 46, 20, check_gain=False, restricted=True)], multipath=True))

    table.append(Case("noise_only", "noise only, reset thresholds",
                      single_root(500, 46, True, 0x2B, base=0, thresholds=defaults),
                      Occasion([], snr_db=-5.0, seed=31),
                      []))

    a = user_at(355, 0, 13, delay=2.0, power_db=1.0)
    b = user_at(355, 2, 13, delay=2.0)
    table.append(Case("unrestricted_alias_users", "u = 355 (d_u = 26), users at shifts 0 and 26",
                      single_root(355, 13, False, 0x2C, base=0),
                      Occasion([a, b], snr_db=-5.0, seed=32),
                      [Expected(0, a, 13, 0), Expected(0, b, 13, 0)]))

    a = user_at(700, 1, 46, True, delay=3.0)
    b = user_at(500, 4, 46, True, delay=12.0)
    config = Config(roots=[RootConfig(u=700, n_cs=46, restricted=True, preamble_base=0),
                           RootConfig(u=500, n_cs=46, restricted=True, preamble_base=32)],
                    config_tag=0x2D, **THRESHOLDS)
    table.append(Case("two_roots_u700_u500", "two restricted roots, one user on each",
                      config, Occasion([a, b], snr_db=-5.0, seed=33),
                      [Expected(0, a, 46, 0, restricted=True), Expected(1, b, 46, 32, restricted=True)]))

    a = user_at(1, 10, 15, delay=3.0)
    b = user_at(500, 2, 46, True, delay=12.0)
    config = Config(roots=[RootConfig(u=1, n_cs=15, restricted=False, preamble_base=0),
                           RootConfig(u=500, n_cs=46, restricted=True, preamble_base=32)],
                    config_tag=0x2E, **THRESHOLDS)
    table.append(Case("two_roots_u1_unrestricted_u500", "two roots, u = 1 unrestricted, one user on each",
                      config, Occasion([a, b], snr_db=-5.0, seed=35),
                      [Expected(0, a, 15, 0), Expected(1, b, 46, 32, restricted=True)]))

    a = user_at(370, 1, 55, True, delay=6.0, doppler=200.0)
    b = user_at(838, 20, 13, delay=1.5)
    config = Config(roots=[RootConfig(u=370, n_cs=55, restricted=True, preamble_base=48),
                           RootConfig(u=838, n_cs=13, restricted=False, preamble_base=0)],
                    config_tag=0x2F, **THRESHOLDS)
    table.append(Case("two_roots_u370_u838", "two roots, one user on each, the u = 838 user at half a bin",
                      config, Occasion([a, b], snr_db=-5.0, seed=34),
                      [Expected(0, a, 55, 48, check_gain=False, restricted=True), Expected(1, b, 13, 0)]))

    return table


# ---------------------------------------------------------------------
# Expected values
# ---------------------------------------------------------------------

def expected_timing_advance(expected):
    # From the start of the preamble's own window
    setup = prd_model.root_setup(expected.user.u, expected.n_cs, expected.restricted)
    v = expected.window
    bins = (expected.user.delay - expected.user.cyclic_shift) * 1024 / 839
    position = (64 * bins) % 65536
    return (position + setup.shift_q[v]) % 65536


def root_factor(u):
    # Constant c with DFT(x_u) / sqrt(839) = c Z(k)
    k = 5
    n = np.arange(839)
    x = prd_signal.root_sequence(u)
    value = np.sum(x * np.exp(-2j * np.pi * k * n / 839)) / np.sqrt(839)
    inv = pow(u, -1, 839)
    phase = (420 * (inv * k * k + k)) % 839
    return complex(value / np.exp(2j * np.pi * phase / 839))


def expected_gains(expected, occasion):
    rng = np.random.default_rng(occasion.seed)
    gains = None
    for user in occasion.users:
        drawn = prd_signal.random_gains(rng) if user.gains is None else np.asarray(user.gains)
        if user is expected.user:
            gains = drawn
    scale = occasion.amplitude * 10 ** (expected.user.power_db / 20) * 839 / 2048
    factor = root_factor(expected.user.u)
    return [scale * factor * gain for gain in gains]


def circular_error(value, target):
    return ((value - target + 32768) % 65536) - 32768


# ---------------------------------------------------------------------
# Case evaluation
# ---------------------------------------------------------------------

def evaluate(case, results):
    detections = []
    for result in results:
        for iteration, (decision, fit) in enumerate(zip(result.decisions, result.fits)):
            if decision.detected:
                detections.append((result.slot, iteration, decision, fit))

    observed = ["slot %d it %d: preamble %d, TA %.2f bins, metric %d"
                % (slot, iteration, decision.preamble_index, decision.timing_advance / 64, decision.metric)
                for slot, iteration, decision, _ in detections]

    misses = []
    used = set()
    gain_notes = []
    for expected in case.expected:
        index = (expected.preamble_base + expected.window) % 64
        target = expected_timing_advance(expected)
        match = None
        for number, (slot, iteration, decision, fit) in enumerate(detections):
            if number in used or slot != expected.slot or decision.preamble_index != index:
                continue
            if abs(circular_error(decision.timing_advance, target)) <= TA_TOLERANCE:
                match = number
                break
        if match is None:
            misses.append("slot %d preamble %d TA %.2f bins not detected" % (expected.slot, index, target / 64))
            continue
        used.add(match)

        if expected.check_gain:
            # The fit's delay error turns the gain of every antenna by one
            # common angle, so the channel is judged relative to antenna 0.
            fit = detections[match][3]
            references = expected_gains(expected, case.occasion)
            estimates = [complex(*fit.g[a, fit.centre]) for a in range(4)]
            magnitude = max(abs(abs(estimates[a]) / abs(references[a]) - 1) for a in range(4))
            common = cmath.phase(estimates[0] / references[0])
            relative = max(abs((estimates[a] / estimates[0]) / (references[a] / references[0]) - 1)
                           for a in range(1, 4))
            gain_notes.append("slot %d preamble %d gain magnitude error %.0f%%, common angle %+.2f rad, "
                              "channel error %.0f%%" % (expected.slot, index, 100 * magnitude, common,
                                                        100 * relative))
            if magnitude > 0.3 or relative > 0.4:
                misses.append("slot %d preamble %d gain outside 30%% magnitude or 40%% channel error"
                              % (expected.slot, index))

    expected_indices = {(e.slot, (e.preamble_base + e.window) % 64) for e in case.expected}
    for number, (slot, iteration, decision, _) in enumerate(detections):
        if number in used:
            continue
        if case.multipath and (slot, decision.preamble_index) in expected_indices:
            continue
        misses.append("ghost: slot %d it %d preamble %d TA %.2f bins"
                      % (slot, iteration, decision.preamble_index, decision.timing_advance / 64))

    return observed, gain_notes, misses


# ---------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------

def register_text(config):
    lines = [(address << 32) | data for address, data in config.register_writes()]
    return hex_lines(lines + [END_OF_WRITES], 12)


def main():
    parser = argparse.ArgumentParser(description="Write or check the top-level test cases.")
    parser.add_argument("--output-dir", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing")
    arguments = parser.parse_args()

    writer = Writer(arguments.output_dir, check=arguments.check)
    listing = []
    missed = 0
    for case in cases():
        beats, clipped = prd_signal.occasion_beats(case.occasion)
        results = prd_model.run_occasion(case.config, beats)

        writer.put(case.name + ".regs.hex", register_text(case.config))
        writer.put(case.name + ".in.hex", hex_lines(beats, 32))
        writer.put(case.name + ".out.hex", hex_lines(prd_model.occasion_beats(results), 16))
        listing.append("%s %d\n" % (case.name, case.config.num_roots))

        observed, gain_notes, misses = evaluate(case, results)
        print("%s (clipped components %d)" % (case.name, clipped))
        for line in observed or ["no detection"]:
            print("    detected   " + line)
        for line in gain_notes:
            print("    gain       " + line)
        for line in misses:
            print("    MISS       " + line)
        missed += bool(misses)

    writer.put("cases.txt", "".join(listing))
    for line in writer.differences:
        print(line)
    print("%d files %s, %d differ, %d of %d cases with a listed miss"
          % (writer.written, "checked" if arguments.check else "written", len(writer.differences),
             missed, len(listing)))
    return 1 if writer.differences else 0


if __name__ == "__main__":
    sys.exit(main())
