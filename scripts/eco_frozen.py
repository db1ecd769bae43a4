#!/usr/bin/env python3
# =====================================================================
# eco_frozen.py   Frozen table of the ECO's sign-off configuration
# =====================================================================

"""Usage: eco_frozen.py --cones REPORT --netlist REPORT [--check TOML]

Writes the [frozen] table of the ECO's sign-off configuration from the
reports of its cones and netlist stages: the registers that the change
adds are new sinks of the clock tree, and the gates that it leaves
without a load are removed from the placement. With --check it compares
the result with a committed file instead and exits 1 if they differ, so
that the table never names more or fewer cells than the ECO changed.
"""

import argparse
import re
import sys

HEADER = """\
# =====================================================================
# natural_prd_eco.frozen.toml   What the ECO keeps of release 1.0
# =====================================================================
# Written by scripts/eco_frozen.py from the ECO's cones and netlist
# reports; make eco-check-frozen compares it with every rebuild.

[frozen]
start  = "build/flow/final/natural_prd.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The registers that the change adds are new sinks of the clock tree, on new leaves that copy the nearest existing leaf's driver on its input net. The registers of Wb, which the decision no longer reads, and the gates that the change leaves without a load, among them delay cells of release 1.0 in front of rewired register inputs, are removed."
"""


def names(path, pattern):
    found = []
    for line in open(path):
        match = re.match(pattern, line)
        if match:
            found.append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--check")
    args = parser.parse_args()

    try:
        added = names(args.cones, r"^added\s+(\S+)")
        dropped = names(args.cones, r"^removed\s+(\S+)")
        removed = [name.replace("\\", "") for name in names(args.netlist, r"^removed\s+(\S+)")]
        counted = names(args.netlist, r"^cells removed\s+(\d+)")
    except OSError as error:
        print(f"eco_frozen.py: {error}")
        return 1
    if len(counted) != 1 or int(counted[0]) != len(removed):
        print(f"eco_frozen.py: {args.netlist} does not list every removed cell")
        return 1

    lines = [HEADER, "except = ["]
    if not set(dropped) <= set(removed):
        print(f"eco_frozen.py: {args.netlist} lacks registers that {args.cones} removes")
        return 1
    lines.append("  # registers that the change adds")
    lines += [f'  "{name}",' for name in added]
    lines.append("  # clock tree leaves that feed the new registers, placed by the ECO")
    lines.append('  "eco_clock_leaf_*",')
    lines.append("  # registers that the change no longer needs")
    lines += [f'  "{name}",' for name in sorted(dropped)]
    lines.append("  # gates left without a load")
    lines += [f'  "{name}",' for name in sorted(set(removed) - set(dropped))]
    lines.append("]")
    text = "\n".join(lines) + "\n"

    if args.check:
        try:
            committed = open(args.check).read()
        except OSError as error:
            print(f"eco_frozen.py: {error}")
            return 1
        if committed != text:
            print(f"eco_frozen.py: {args.check} differs from the cells that this ECO build changed; "
                  "rewrite it with scripts/eco_frozen.py")
            return 1
        print(f"eco_frozen.py: {args.check} names the {len(added)} added registers and {len(removed)} removed cells")
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
