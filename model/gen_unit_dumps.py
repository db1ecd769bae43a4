#!/usr/bin/env python3
# =====================================================================
# gen_unit_dumps.py   Writes the unit test dumps of tests/cases/unit
# =====================================================================

import argparse
import os
import sys

import numpy as np

import prd_model
import prd_signal
from prd_files import Writer, hex_lines, scalar_lines

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPONENT_NAMES = {-1: "m1", 0: "0", 1: "p1"}


# ---------------------------------------------------------------------
# Dump sets
# ---------------------------------------------------------------------

def dump_sets():
    sets = []

    # C_2 = 290 of u = 500, N_CS 46
    config = prd_model.Config(roots=[prd_model.RootConfig(u=500, n_cs=46, restricted=True, preamble_base=8)],
                              config_tag=0xA1, k_e=42)
    occasion = prd_signal.Occasion(users=[prd_signal.User(u=500, cyclic_shift=290, delay=7.3, doppler=300.0)],
                                   snr_db=-5.0, seed=129)
    sets.append(("restricted_u500", config, occasion, True))

    config = prd_model.Config(roots=[prd_model.RootConfig(u=200, n_cs=26, restricted=False, preamble_base=40)],
                              config_tag=0xA2, slide_len=9, k_e=42)
    occasion = prd_signal.Occasion(users=[prd_signal.User(u=200, cyclic_shift=5 * 26, delay=3.6)],
                                   snr_db=-5.0, seed=200)
    sets.append(("unrestricted_u200", config, occasion, True))

    for u in (1, 129, 370, 838):
        config = prd_model.Config(roots=[prd_model.RootConfig(u=u, n_cs=46, restricted=False)],
                                  config_tag=0xB0 + u % 16, k_e=42)
        occasion = prd_signal.Occasion(users=[prd_signal.User(u=u, cyclic_shift=2 * 46, delay=4.4)],
                                       snr_db=0.0, seed=1000 + u)
        sets.append(("transform_u%d" % u, config, occasion, False))

    return sets


def saturation_profiles():
    # Bin 499 carries the peak's power with the phase opposite to the
    # template there, so its residual saturates in the first subtraction.
    rng = np.random.default_rng(499)
    peak = (16000, 16000)
    template = prd_model.cmul(prd_model.cmul(peak, prd_model.reciprocal(-8)), prd_model.kernel(-8))
    scale = abs(complex(*peak)) / abs(complex(*template))
    profiles = []
    for _ in range(4):
        real = rng.integers(-200, 201, 1024).astype(np.int64)
        imag = rng.integers(-200, 201, 1024).astype(np.int64)
        real[500], imag[500] = peak
        real[499] = -round(template[0] * scale)
        imag[499] = -round(template[1] * scale)
        profiles.append((real, imag))
    config = prd_model.Config(roots=[prd_model.RootConfig(u=500, n_cs=46, restricted=True)],
                              config_tag=0xC1, k_e=42)
    return config, profiles


# ---------------------------------------------------------------------
# Writers
# ---------------------------------------------------------------------

def window_number(v):
    return -1 if v is None else v


def config_text(config):
    root = config.roots[0]
    return scalar_lines([
        ("u", root.u), ("n_cs", root.n_cs), ("restricted", int(root.restricted)),
        ("preamble_base", root.preamble_base), ("root_slot", 0),
        ("slide_len", config.slide_len), ("config_tag", config.config_tag),
        ("k_a", config.k_a), ("k_b", config.k_b), ("k_c", config.k_c),
        ("k_d", config.k_d), ("k_e", config.k_e),
    ])


def setup_pairs(setup):
    pairs = [("inv", setup.inv), ("d_u", setup.d_u), ("d_q", setup.d_q), ("d16", setup.d16),
             ("dr", setup.dr), ("w_q", setup.w_q), ("wb", setup.wb), ("nwin", setup.nwin)]
    pairs += [("phase_init_%d" % m, setup.phase_init[m]) for m in range(4)]
    pairs += [("delta_init_%d" % m, setup.delta_init[m]) for m in range(4)]
    return pairs


def sweep_text(statistics):
    pairs = [("peak", statistics.peak), ("peak_value", statistics.peak_value),
             ("mean", statistics.mean), ("slide_max", statistics.slide_max)]
    label = statistics.label
    pairs += [("peak_window", -1 if label is None else label.v),
              ("peak_offset", 0 if label is None else label.offset),
              ("peak_start", 0 if label is None else label.start),
              ("runs", len(statistics.runs))]
    for r, (v, total) in enumerate(statistics.runs):
        pairs += [("run_%d_window" % r, v), ("run_%d_sum" % r, total)]
    return scalar_lines(pairs)


def fit_text(fit, decision):
    pairs = [("peak", fit.peak), ("pm", fit.pm), ("pp", fit.pp), ("pl", decision.pl),
             ("pr", decision.pr), ("num", fit.num), ("den", fit.den), ("delta", fit.delta),
             ("tau_peak", fit.tau_peak), ("centre", fit.centre)]
    for c in prd_model.COMPONENTS:
        name = COMPONENT_NAMES[c]
        pairs += [("tau_" + name, fit.tau[c]), ("n_" + name, fit.n[c]), ("f_" + name, fit.f[c])]
    for a in range(4):
        for c in prd_model.COMPONENTS:
            name = "a%d_c%s" % (a, COMPONENT_NAMES[c])
            for label, values in (("h", fit.h), ("e", fit.e), ("g", fit.g)):
                pairs += [("%s_%s_re" % (label, name), values[a, c][0]),
                          ("%s_%s_im" % (label, name), values[a, c][1])]
    pairs += [
        ("sum_win_a", decision.sum_win_a), ("sum_win_b", decision.sum_win_b),
        ("sum_win_c", decision.sum_win_c), ("sum_win_d", decision.sum_win_d),
        ("v_m", window_number(decision.v_m)), ("sum_three", decision.sum_three),
        ("noise_num", decision.noise_num), ("noise_den", decision.noise_den),
        ("step_1", int(decision.step_1)), ("step_d", int(decision.step_d)),
        ("step_e", int(decision.step_e)), ("in_window", int(decision.in_window)),
        ("detected", int(decision.detected)), ("timing_advance", decision.timing_advance),
        ("preamble_index", decision.preamble_index), ("metric", decision.metric),
    ]
    return scalar_lines(pairs)


def image(profile):
    return hex_lines(prd_model.memory_image(*profile), 32)


def write_results(writer, folder, result):
    for i, statistics in enumerate(result.sweeps):
        writer.put(folder + "sweep%d.txt" % i, sweep_text(statistics))
    for i, (fit, decision) in enumerate(zip(result.fits, result.decisions)):
        writer.put(folder + "fit%d.txt" % i, fit_text(fit, decision))
    for i, profiles in enumerate(result.residuals):
        for a in range(4):
            writer.put(folder + "residual%d_pb%d.hex" % (i + 1, a), image(profiles[a]))
    beats_out = [beat for record in result.records for beat in record]
    writer.put(folder + "records.hex", hex_lines(beats_out, 16))


def write_set(writer, name, config, occasion, full):
    beats, _ = prd_signal.occasion_beats(occasion)
    result = prd_model.run_occasion(config, beats)[0]
    buffers = prd_model.beats_to_buffers(beats)
    folder = name + "/"

    writer.put(folder + "config.txt", config_text(config))
    writer.put(folder + "in.hex", hex_lines(beats, 32))
    writer.put(folder + "setup.txt", scalar_lines(setup_pairs(result.setup)))
    for a in range(4):
        writer.put(folder + "ib%d.hex" % a, image(buffers[a]))
        writer.put(folder + "wb0_ant%d.hex" % a, image(result.correlated[a]))
        writer.put(folder + "pb%d.hex" % a, image(result.profiles[a]))
    for stage, values in enumerate(result.passes_antenna0):
        writer.put(folder + "pass%02d_ant0.hex" % (stage + 1), image(values))
    if full:
        write_results(writer, folder, result)


def write_saturation_set(writer):
    config, profiles = saturation_profiles()
    result = prd_model.cancel(profiles, 0, config.roots[0], config)
    folder = "saturation_u500/"
    writer.put(folder + "config.txt", config_text(config))
    writer.put(folder + "setup.txt", scalar_lines(setup_pairs(result.setup)))
    for a in range(4):
        writer.put(folder + "pb%d.hex" % a, image(profiles[a]))
    write_results(writer, folder, result)


def setup_tables():
    lines = ["# u inv d_u d_q d16 dr phase_init_0..3 delta_init_0..3\n"]
    for u in range(1, 839):
        s = prd_model.root_setup(u, 2)
        values = [u, s.inv, s.d_u, s.d_q, s.d16, s.dr] + s.phase_init + s.delta_init
        lines.append(" ".join(str(value) for value in values) + "\n")
    roots = "".join(lines)

    lines = ["# n_cs w_q wb nwin\n"]
    for n_cs in range(2, 840):
        s = prd_model.root_setup(1, n_cs)
        lines.append("%d %d %d %d\n" % (n_cs, s.w_q, s.wb, s.nwin))
    return roots, "".join(lines)


# Restricted N_CS of TS 38.211, table 6.3.3.1-5, and a few below it
RESTRICTED_N_CS = (2, 13, 15, 18, 22, 26, 32, 38, 46, 55, 68, 82, 100, 128, 158, 202, 237)


def window_runs(u, n_cs, restricted):
    # Runs of bins with one label: first bin, last bin, v, offset, start
    setup = prd_model.root_setup(u, n_cs, restricted)
    runs = []
    for n in range(prd_model.SIZE):
        label = prd_model.label_of(n, setup)
        key = None if label is None else (label.v, label.offset, label.start)
        if runs and tuple(runs[-1][2:]) == key and runs[-1][1] == n - 1:
            runs[-1][1] = n
        elif key is not None:
            runs.append([n, n, *key])
    fields = [u, n_cs, int(restricted), setup.nwin, setup.n_shift, setup.d_start, setup.n_group,
              setup.n_bar, len(runs)]
    for run in runs:
        fields += run
    return " ".join(str(value) for value in fields) + "\n"


def window_tables():
    lines = ["# u n_cs restricted nwin n_shift d_start n_group n_bar runs, then for each run:\n",
             "# first_bin last_bin v offset start\n"]
    for n_cs in RESTRICTED_N_CS:
        for u in range(1, 839, 7):
            lines.append(window_runs(u, n_cs, True))
    for u in (1, 9, 16, 129, 370, 500, 700, 838):
        for n_cs in (15, 26, 46, 55):
            lines.append(window_runs(u, n_cs, True))
    for n_cs in (2, 13, 46, 839):
        lines.append(window_runs(1, n_cs, False))
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write or check the unit test dumps.")
    parser.add_argument("--output-dir", default=os.path.join(REPOSITORY, "tests", "cases", "unit"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing")
    arguments = parser.parse_args()

    writer = Writer(arguments.output_dir, check=arguments.check)
    roots, windows = setup_tables()
    writer.put("setup_roots.txt", roots)
    writer.put("setup_windows.txt", windows)
    writer.put("window_runs.txt", window_tables())
    for name, config, occasion, full in dump_sets():
        write_set(writer, name, config, occasion, full)
    write_saturation_set(writer)

    for line in writer.differences:
        print(line)
    print("%d files %s, %d differ" % (writer.written, "checked" if arguments.check else "written",
                                       len(writer.differences)))
    return 1 if writer.differences else 0


if __name__ == "__main__":
    sys.exit(main())
