# =====================================================================
# prd_files.py   Hex and scalar file writers for the test cases
# =====================================================================

import os


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join("%0*X\n" % (digits, value & mask) for value in values)


def scalar_lines(pairs):
    width = max(len(name) for name, _ in pairs)
    return "".join("%-*s %d\n" % (width, name, value) for name, value in pairs)


class Writer:
    """Writes files under one folder, or compares them with what is there."""

    def __init__(self, folder, check=False):
        self.folder = folder
        self.check = check
        self.written = 0
        self.differences = []

    def put(self, name, text):
        path = os.path.join(self.folder, name)
        if self.check:
            if not os.path.exists(path):
                self.differences.append("missing " + path)
            elif open(path).read() != text:
                self.differences.append("differs " + path)
        else:
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write(text)
        self.written += 1
