#!/usr/bin/env python3
# =====================================================================
# eco_design.py   Design description of the patched copy
# =====================================================================

"""Usage: eco_design.py DESIGN_JSON COPY_DIR

Prints the design description of the patched copy in COPY_DIR, with
every RTL, testbench, data and model path moved into the copy, so that
the sign-off command reads the patched sources from the repository root.
Exits 1 if a named file is missing from the copy.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(path))

    def moved(name):
        target = f"{copy}/{name}"
        if not os.path.exists(target):
            raise FileNotFoundError(target)
        return target

    try:
        design["files"] = [moved(name) for name in design["files"]]
        design["inc"] = [moved(name) for name in design.get("inc", [])]
        bench = design["bench"]
        bench["files"] = [moved(name) for name in bench["files"]]
        bench["inc"] = [moved(name) for name in bench.get("inc", [])]
        bench["data"] = [moved(name) for name in bench.get("data", [])]
        design["model"] = moved(design["model"])
    except (FileNotFoundError, KeyError) as error:
        print(f"eco_design.py: missing {error}", file=sys.stderr)
        return 1
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
