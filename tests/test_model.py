#!/usr/bin/env python3
# =====================================================================
# test_model.py   Self-test of the reference model and its files
# =====================================================================

import argparse
import os
import subprocess
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(REPOSITORY, "model")
sys.path.insert(0, MODEL)

import prd_model  # noqa: E402
import prd_tables  # noqa: E402
from prd_model import Config, RootConfig  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail))


# ---------------------------------------------------------------------
# Root set-up
# ---------------------------------------------------------------------

def test_root_setup():
    known = {1: (1, 1), 129: (826, 13), 355: (26, 26), 370: (161, 161), 838: (838, 1), 2: (420, 420 - 1)}
    for u, (inv, d_u) in known.items():
        setup = prd_model.root_setup(u, 13)
        check("inv u=%d" % u, setup.inv == inv, "got %d" % setup.inv)
        check("d_u u=%d" % u, setup.d_u == d_u, "got %d" % setup.d_u)

    setup = prd_model.root_setup(370, 55)
    check("D_q u=370", setup.d_q == 12576, "got %d" % setup.d_q)
    check("D16 u=370", setup.d16 == 3144, "got %d" % setup.d16)
    check("Dr u=370", setup.dr == 197, "got %d" % setup.dr)
    check("W_q N_CS=55", setup.w_q == 4296, "got %d" % setup.w_q)
    check("Wb N_CS=55", setup.wb == 67, "got %d" % setup.wb)
    check("Nwin N_CS=55", setup.nwin == 15, "got %d" % setup.nwin)
    check("Nwin N_CS=2", prd_model.root_setup(1, 2).nwin == 64)

    # Recurrence against the closed form at k = 256 m
    for u in (1, 129, 370, 838):
        setup = prd_model.root_setup(u, 13)
        for m in range(4):
            k = 256 * m
            phase = (420 * (setup.inv * k * k + k)) % 839
            delta = (420 * (setup.inv * (2 * k + 1) + 1)) % 839
            check("phase_init u=%d m=%d" % (u, m), setup.phase_init[m] == phase)
            check("delta_init u=%d m=%d" % (u, m), setup.delta_init[m] == delta)


# ---------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------

def test_tables():
    cosine, sine = prd_tables.zc_table()
    check("C(0)", cosine[0] == 16384)
    check("S(0)", sine[0] == 0)
    check("S(1)", sine[1] == 123, "got %d" % sine[1])
    check("C(419)", cosine[419] == -16384, "got %d" % cosine[419])
    check("S(210)", sine[210] == 16384, "got %d" % sine[210])

    cosine, sine = prd_tables.twiddle_table()
    check("twiddle 128", (cosine[128], sine[128]) == (11585, 11585))
    check("twiddle 256", (cosine[256], sine[256]) == (0, 16384))
    check("twiddle 511", (cosine[511], sine[511]) == (-16384, 101), "got %s" % ((cosine[511], sine[511]),))

    check("K(0)", prd_model.kernel(0) == (16384, 0))
    check("R(0)", prd_model.reciprocal(0) == (16384, 0))
    real, imag = prd_model.reciprocal(-8)
    check("R(-8)", (real, imag) == (6182, -21077), "got %s" % ((real, imag),))
    check("K(16) magnitude", abs(abs(complex(*prd_model.kernel(16))) / 16384 - 0.2087) < 0.001)


# ---------------------------------------------------------------------
# Correlator and transform
# ---------------------------------------------------------------------

def test_correlator():
    rng = np.random.default_rng(7)
    real = np.zeros(1024, dtype=np.int64)
    imag = np.zeros(1024, dtype=np.int64)
    real[:839] = rng.integers(-32768, 32768, 839)
    imag[:839] = rng.integers(-32768, 32768, 839)
    for u in (1, 129, 370, 838):
        setup = prd_model.root_setup(u, 13)
        x_real, x_imag = prd_model.correlate((real, imag), setup)
        errors = 0
        for k in range(1024):
            i = prd_model.reverse_bits(k, 10)
            if k >= 839:
                expected = (0, 0)
            else:
                c, s = prd_model.zc_lookup((420 * (setup.inv * k * k + k)) % 839)
                xi, xq = int(real[k]), int(imag[k])
                expected = (prd_model.sat16(prd_model.rhu(xi * c + xq * s, 15)),
                            prd_model.sat16(prd_model.rhu(xq * c - xi * s, 15)))
            errors += (int(x_real[i]), int(x_imag[i])) != expected
        check("correlator u=%d" % u, errors == 0, "%d points differ" % errors)


def transform_error(spectrum):
    order = [prd_model.reverse_bits(i, 10) for i in range(1024)]
    x = (np.array([int(spectrum[k].real) for k in order], dtype=np.int64),
         np.array([int(spectrum[k].imag) for k in order], dtype=np.int64))
    real, imag = prd_model.transform(x)[-1]
    error = np.concatenate([real - np.fft.ifft(spectrum).real, imag - np.fft.ifft(spectrum).imag])
    return np.max(np.abs(error)), np.sqrt(np.mean(error * error))


def test_transform():
    for k0, value in ((0, 30000), (1, 30000 - 20000j), (100, -25000 + 5000j), (838, 12345j)):
        spectrum = np.zeros(1024, dtype=complex)
        spectrum[k0] = value
        largest, rms = transform_error(spectrum)
        check("impulse at %d" % k0, largest <= 1.5, "largest error %.2f" % largest)

    rng = np.random.default_rng(11)
    spectrum = np.zeros(1024, dtype=complex)
    spectrum[:839] = rng.integers(-16000, 16000, 839) + 1j * rng.integers(-16000, 16000, 839)
    # Each pass rounds by up to half a step and the twiddles carry 14
    # fraction bits, so a few steps of error build up over ten passes.
    largest, rms = transform_error(spectrum)
    check("random spectrum largest", largest <= 4.0, "largest error %.2f" % largest)
    check("random spectrum rms", rms <= 1.0, "rms error %.2f" % rms)


# ---------------------------------------------------------------------
# Windows and records
# ---------------------------------------------------------------------

def test_windows():
    setup = prd_model.root_setup(129, 46)
    check("window of 0", prd_model.window_of(0, setup) == 0)
    check("window of 56", prd_model.window_of(56, setup) == 0)
    check("window of 57", prd_model.window_of(57, setup) is None)
    check("window of 1023", prd_model.window_of(1023, setup) == 1)
    check("window of 968", prd_model.window_of(968, setup) == 1)
    check("window of 967", prd_model.window_of(967, setup) == 2)


def test_restricted_shifts():
    # Figures of TS 38.211, section 6.3.3.1, worked by hand
    cases = [(500, 46, 99, (2, 290, 2, 1), [0, 46, 290, 336, 580]),
             (370, 55, 161, (2, 432, 1, 1), [0, 55, 432]),
             (9, 26, 373, (3, 171, 2, 1), [0, 26, 52, 171, 197, 223, 342]),
             (700, 46, 169, (3, 476, 1, 0), [0, 46, 92]),
             (129, 46, 13, (0, 0, 0, 0), []),
             (1, 15, 1, (0, 0, 0, 0), [])]
    for u, n_cs, d_u, parameters, shifts in cases:
        setup = prd_model.root_setup(u, n_cs, True)
        name = "restricted u=%d N_CS=%d" % (u, n_cs)
        check(name + " d_u", setup.d_u == d_u, "got %d" % setup.d_u)
        got = (setup.n_shift, setup.d_start, setup.n_group, setup.n_bar)
        check(name + " parameters", got == parameters, "got %s" % (got,))
        check(name + " count", setup.nwin == len(shifts), "got %d" % setup.nwin)
        wanted = [prd_model.to_q6(shift) for shift in shifts]
        # C_v in 1/64 bin is built from rounded steps, so it may differ
        # from the rounded C_v by one step of rounding per term
        close = all(abs(a - b) <= 2 for a, b in zip(setup.shift_q, wanted))
        check(name + " positions", close and len(setup.shift_q) == len(wanted), "got %s" % setup.shift_q)

    # u = 500: window v = 2 starts at -290 samples, its aliases D either side
    setup = prd_model.root_setup(500, 46, True)
    main = prd_model.label_of(((65536 - setup.shift_q[2]) // 64) + 1, setup)
    check("u=500 C_2 window", main is not None and main.v == 2 and main.offset == 0)
    alias = prd_model.label_of(((65536 - setup.shift_q[2] + setup.d_q) // 64) + 1, setup)
    check("u=500 C_2 alias at +D", alias is not None and alias.v == 2 and alias.offset == 1)
    alias = prd_model.label_of(((65536 - setup.shift_q[2] - setup.d_q) // 64) + 1, setup)
    check("u=500 C_2 alias at -D", alias is not None and alias.v == 2 and alias.offset == -1)
    grid = prd_model.label_of(((65536 - 92 * 65536 // 839) // 64) + 2, setup)
    # Shift 92, window 2 of a uniform grid, lies in the alias window of C_0
    check("u=500 shift 92 is no preamble's own window", grid is not None and grid.v == 0 and grid.offset == -1,
          "labelled %s" % grid)
    none = prd_model.root_setup(129, 46, True)
    check("u=129 N_CS=46 has no window", all(prd_model.label_of(n, none) is None for n in range(1024)))


def test_alias_positions():
    # A peak at -D from its preamble (offset -1): the other two positions
    # of the user are p + Dr (its own) and p + 2 Dr, never the peak itself
    setup = prd_model.root_setup(500, 46, True)
    p = 561
    power = np.zeros(1024, dtype=np.int64)
    power[p] = 758
    power[(p + setup.dr) % 1024] = 66
    power[(p + 2 * setup.dr) % 1024] = 44
    label = prd_model.Label(v=2, offset=-1, start=0)
    statistics = prd_model.SweepStatistics(peak=p, peak_value=758, mean=100, slide_max=0,
                                           runs=[(2, 10)], label=label)
    fit = prd_model.Fit(peak=p, pm=0, pp=0, num=0, den=0, delta=0, tau_peak=16 * p, centre=-1,
                        tau={}, n={}, f={})
    decision = prd_model.decide(power, statistics, fit, 758, setup, RootConfig(u=500, n_cs=46, restricted=True),
                                Config(roots=[RootConfig(u=500, n_cs=46, restricted=True)]))
    check("alias peak Pl and Pr", (decision.pl, decision.pr) == (66, 44), "got %d and %d" % (decision.pl, decision.pr))
    check("alias peak SumWinD", decision.sum_win_d == 758 + 66 + 44, "got %d" % decision.sum_win_d)

    # Unrestricted N_CS = 2 has windows of two bins, and NoiseDen stays 1
    setup = prd_model.root_setup(1, 2)
    check("N_CS 2 window bins", setup.wb == 2)


def decode_first_beat(beat):
    return {"detected": beat >> 63, "slot": (beat >> 56) & 7, "iteration": (beat >> 53) & 7,
            "preamble": (beat >> 47) & 63, "tag": (beat >> 39) & 255,
            "timing_advance": (beat >> 23) & 0xFFFF, "metric": beat & 0x7FFFFF}


def config_from_registers(lines):
    values = {}
    for line in lines:
        word = int(line, 16)
        if word == 0xFFFF00000000:
            break
        values[word >> 32] = word & 0xFFFFFFFF
    glob = values[0x014]
    roots = []
    for slot in range(glob & 0xF):
        root = values[0x040 + 8 * slot]
        roots.append(RootConfig(u=root & 0x3FF, restricted=bool((root >> 12) & 1),
                                n_cs=(root >> 16) & 0x3FF, preamble_base=values[0x044 + 8 * slot] & 0x3F))
    return Config(roots=roots, slide_len=(glob >> 8) & 0xF, config_tag=(glob >> 16) & 0xFF,
                  k_a=values[0x018] & 0xFFF, k_b=(values[0x018] >> 16) & 0xFFF,
                  k_c=values[0x01C] & 0xFFF, k_d=(values[0x01C] >> 16) & 0xFFF, k_e=values[0x020] & 0xFF)


# ---------------------------------------------------------------------
# Committed files
# ---------------------------------------------------------------------

def test_case_files(cases):
    listing = open(os.path.join(cases, "cases.txt")).read().split("\n")
    listing = [line.split() for line in listing if line.strip()]
    check("case list", len(listing) >= 14, "%d cases" % len(listing))
    for name, num_roots in listing:
        base = os.path.join(cases, name)
        registers = open(base + ".regs.hex").read().split()
        beats_in = [int(line, 16) for line in open(base + ".in.hex").read().split()]
        beats_out = [int(line, 16) for line in open(base + ".out.hex").read().split()]
        config = config_from_registers(registers)

        check(name + " roots", config.num_roots == int(num_roots))
        check(name + " input length", len(beats_in) == 839)
        check(name + " output length", len(beats_out) == 24 * int(num_roots))
        model_out = prd_model.occasion_beats(prd_model.run_occasion(config, beats_in))
        differing = sum(a != b for a, b in zip(model_out, beats_out)) + abs(len(model_out) - len(beats_out))
        check(name + " output from input", differing == 0, "%d beats differ" % differing)
        first = decode_first_beat(beats_out[0])
        check(name + " tag", first["tag"] == config.config_tag)


def test_saturation_dump(cases):
    saturated = 0
    for a in range(4):
        path = os.path.join(cases, "unit", "saturation_u500", "residual1_pb%d.hex" % a)
        for line in open(path).read().split():
            word = int(line, 16)
            saturated += sum(((word >> (16 * half)) & 0xFFFF) in (0x7FFF, 0x8001) for half in range(8))
    check("saturation dump reaches the limit", saturated > 0, "no saturated residual")


def run_script(name, script, *options):
    command = [sys.executable, os.path.join(MODEL, script)] + list(options)
    process = subprocess.run(command, capture_output=True, text=True)
    last = process.stdout.strip().split("\n")[-1] if process.stdout.strip() else process.stderr.strip()
    check(name, process.returncode == 0, last)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"))
    arguments = parser.parse_args()

    test_root_setup()
    test_tables()
    test_correlator()
    test_transform()
    test_windows()
    test_restricted_shifts()
    test_alias_positions()
    test_case_files(arguments.cases)
    test_saturation_dump(arguments.cases)
    run_script("tables reproduced", "gen_roms.py", "--check", "--output-dir", arguments.rtl)
    run_script("cases reproduced", "gen_cases.py", "--check", "--output-dir", arguments.cases)
    run_script("unit dumps reproduced", "gen_unit_dumps.py", "--check", "--output-dir",
               os.path.join(arguments.cases, "unit"))
    run_script("transform convention", "check_zc_convention.py")

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
