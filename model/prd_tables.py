# =====================================================================
# prd_tables.py   Constant tables of the Natural-PRD arithmetic
# =====================================================================

import math

ROOT_LENGTH = 839
TRANSFORM_SIZE = 1024
KERNEL_REACH = 72
TABLE_LIMIT = 32767


def tab(x):
    return math.floor(16384.0 * x + 0.5)


def limit16(value):
    return max(-TABLE_LIMIT, min(TABLE_LIMIT, value))


# ---------------------------------------------------------------------
# Zadoff-Chu and twiddle tables
# ---------------------------------------------------------------------

def zc_table():
    cosine = []
    sine = []
    for p in range(420):
        angle = 2.0 * math.pi * p / ROOT_LENGTH
        cosine.append(limit16(tab(math.cos(angle))))
        sine.append(limit16(tab(math.sin(angle))))
    return cosine, sine


def twiddle_table():
    cosine = []
    sine = []
    for t in range(TRANSFORM_SIZE // 2):
        angle = 2.0 * math.pi * t / TRANSFORM_SIZE
        cosine.append(limit16(tab(math.cos(angle))))
        sine.append(limit16(tab(math.sin(angle))))
    return cosine, sine


# ---------------------------------------------------------------------
# Kernel and reciprocal tables
# ---------------------------------------------------------------------

def kernel_exact(j):
    # Summed term by term with fsum so that the rounding to a table entry
    # does not depend on the order of a float accumulation.
    angle = 2.0 * math.pi * (j / 16.0) / TRANSFORM_SIZE
    real = math.fsum(math.cos(angle * k) for k in range(ROOT_LENGTH))
    imag = math.fsum(math.sin(angle * k) for k in range(ROOT_LENGTH))
    return real / ROOT_LENGTH, imag / ROOT_LENGTH


def kernel_table():
    real_part = []
    imag_part = []
    for j in range(-KERNEL_REACH, KERNEL_REACH + 1):
        real, imag = kernel_exact(j)
        real_part.append(limit16(tab(real)))
        imag_part.append(limit16(tab(imag)))
    return real_part, imag_part


def recip_table():
    real_part = []
    imag_part = []
    for f in range(-8, 8):
        real, imag = kernel_exact(-f)
        magnitude = real * real + imag * imag
        real_part.append(limit16(tab(real / magnitude)))
        imag_part.append(limit16(tab(-imag / magnitude)))
    return real_part, imag_part


# ---------------------------------------------------------------------
# Unlimited values, for the range report
# ---------------------------------------------------------------------

def unlimited_magnitudes():
    zc = max(max(abs(tab(math.cos(2 * math.pi * p / ROOT_LENGTH))),
                 abs(tab(math.sin(2 * math.pi * p / ROOT_LENGTH))))
             for p in range(420))
    twiddle = max(max(abs(tab(math.cos(2 * math.pi * t / TRANSFORM_SIZE))),
                      abs(tab(math.sin(2 * math.pi * t / TRANSFORM_SIZE))))
                  for t in range(TRANSFORM_SIZE // 2))
    kernel = 0
    for j in range(-KERNEL_REACH, KERNEL_REACH + 1):
        real, imag = kernel_exact(j)
        kernel = max(kernel, abs(tab(real)), abs(tab(imag)))
    recip = 0
    for f in range(-8, 8):
        real, imag = kernel_exact(-f)
        magnitude = real * real + imag * imag
        recip = max(recip, abs(tab(real / magnitude)), abs(tab(-imag / magnitude)))
    return {"zc": zc, "twiddle": twiddle, "kernel": kernel, "recip": recip}


def closest_to_half():
    # Distance of 16384 x from a rounding boundary, over every table entry.
    # A distance near zero would make an entry depend on float rounding.
    values = []
    for p in range(420):
        angle = 2 * math.pi * p / ROOT_LENGTH
        values += [math.cos(angle), math.sin(angle)]
    for t in range(TRANSFORM_SIZE // 2):
        angle = 2 * math.pi * t / TRANSFORM_SIZE
        values += [math.cos(angle), math.sin(angle)]
    for j in range(-KERNEL_REACH, KERNEL_REACH + 1):
        values += list(kernel_exact(j))
    for f in range(-8, 8):
        real, imag = kernel_exact(-f)
        magnitude = real * real + imag * imag
        values += [real / magnitude, -imag / magnitude]
    worst = 1.0
    for x in values:
        scaled = 16384.0 * x
        worst = min(worst, abs(abs(scaled - math.floor(scaled)) - 0.5))
    return worst
