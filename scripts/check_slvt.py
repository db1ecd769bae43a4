#!/usr/bin/env python3
# =====================================================================
# check_slvt.py   SLVT share of the standard cells
# =====================================================================

"""Usage: check_slvt.py DESIGN.def|NETLIST.v [--macro NAME ...]

Counts the standard cells of a DEF or a flat netlist by threshold
flavour, with taps, fill and decap cells and the macros left out, and
fails when SLVT cells are more than 28% of them. A master that is
neither a kit cell nor a listed macro fails the check.
"""

import argparse
import re
import sys

SLVT_LIMIT = 0.28
FLAVOUR_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(text):
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise ValueError("no COMPONENTS section")
    declared = int(start.group(0).split()[1])
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start.end():end], re.M)
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, {declared} declared")
    return masters


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 2 or "(" not in statement:
            raise ValueError(f"unread statement: {statement.strip()[:80]}")
        masters.append(words[0])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128"])
    arguments = parser.parse_args()

    passed = False
    try:
        text = open(arguments.design).read()
        masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else netlist_masters(text)
        counts = {"R": 0, "L": 0, "SL": 0}
        left_out = {"physical": 0, "macro": 0}
        unknown = set()
        for master in masters:
            match = FLAVOUR_PATTERN.match(master)
            if master in arguments.macro:
                left_out["macro"] += 1
            elif not match:
                unknown.add(master)
            elif PHYSICAL_PATTERN.match(master):
                left_out["physical"] += 1
            else:
                counts[match.group(2)] += 1
        cells = sum(counts.values())
        if unknown:
            raise ValueError(f"masters of no known kind: {' '.join(sorted(unknown)[:5])}")
        if cells == 0:
            raise ValueError("no standard cells")

        print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
        for flavour, count in counts.items():
            print(f"{flavour + 'VT':<8} {count:>8} {100 * count / cells:>7.1f}%")
        print(f"{'total':<8} {cells:>8}   ({left_out['physical']} taps, fill and decap and "
              f"{left_out['macro']} macros left out)")
        share = counts["SL"] / cells
        passed = share <= SLVT_LIMIT
        detail = f"{counts['SL']} of {cells} cells, {100 * share:.1f}% (at most {100 * SLVT_LIMIT:.0f}%)"
    except (OSError, ValueError) as error:
        detail = f"could not check: {error}"

    print(f"{'PASS' if passed else 'FAIL'}  SLVT share        {detail}")
    print(f"VERDICT: {'PASS' if passed else 'FAIL'} SLVT share ({0 if passed else 1} misses) for {arguments.design}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
