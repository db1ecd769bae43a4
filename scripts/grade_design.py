#!/usr/bin/env python3
# =====================================================================
# grade_design.py   Design description of a speed grade
# =====================================================================

"""Usage: grade_design.py DESIGN_JSON PERIOD_NS SDC

Prints the design description DESIGN_JSON with the first clock at
PERIOD_NS, both as its period and as its target, and with SDC as the
flow's constraints. The sign-off bench then runs at that period.
Exits 1 if the description has no clock or SDC does not exist.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 1
    path, period, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    design = json.load(open(path))
    if not design.get("clocks") or not os.path.exists(sdc):
        print(f"grade_design.py: no clock in {path} or no file {sdc}", file=sys.stderr)
        return 1
    design["clocks"][0]["period_ns"] = period
    design["clocks"][0]["target_ns"] = period
    design["flow"]["sdc"] = [sdc]
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
