#!/usr/bin/env python3
# =====================================================================
# check_zc_convention.py   Relates Z(k) to the DFT of the root
# =====================================================================

import sys

import numpy as np

ROOT_LENGTH = 839


def inverse(u):
    return pow(u, -1, ROOT_LENGTH)


def root_sequence(u):
    n = np.arange(ROOT_LENGTH)
    return np.exp(-1j * np.pi * u * n * (n + 1) / ROOT_LENGTH)


def root_transform(u):
    k = np.arange(ROOT_LENGTH)
    phase = (420 * (inverse(u) * k * k + k)) % ROOT_LENGTH
    return np.exp(2j * np.pi * phase / ROOT_LENGTH)


def dft(x, sign):
    n = np.arange(ROOT_LENGTH)
    matrix = np.exp(sign * 2j * np.pi * np.outer(n, n) / ROOT_LENGTH)
    return matrix @ x


def spread(ratio):
    # Largest distance of the ratio from its mean, relative to its size
    mean = ratio.mean()
    return float(np.max(np.abs(ratio - mean)) / abs(mean)), mean


def main():
    failures = 0
    for u in (1, 129, 355, 370, 838):
        x = root_sequence(u)
        z = root_transform(u)
        forward = spread(dft(x, -1) / z)
        backward = spread(dft(x, +1) / z)
        print("u %3d  exp(-j) spread %.2e  exp(+j) spread %.2e  factor %.4f%+.4fj |%.3f|"
              % (u, forward[0], backward[0], forward[1].real, forward[1].imag, abs(forward[1])))
        if forward[0] > 1e-9 or backward[0] < 0.5:
            failures += 1
    print("convention: X(k) = sum x_u(n) exp(-j 2 pi k n / 839) is a constant times Z(k)")
    print("%d passed, %d failed" % (5 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
