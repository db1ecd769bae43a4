#!/usr/bin/env python3
# =====================================================================
# check_reset_x.py   Control outputs known after reset, four states
# =====================================================================

"""Usage: check_reset_x.py [--netlist NETLIST | --rtl FILE_LIST] [--build DIR] [--timeout S]

Runs tests/reset_x_tb.sv in the four-state simulator on the RTL, or with
--netlist on a flat netlist with the kit's cell models. Both resets are
applied with every other input X, and s_axis_tready, m_axis_tvalid,
m_axis_tlast, ahb_hreadyout and ahb_hresp must then be known at every
sampled cycle after the release. Exits 1 on a miss or on a run that could
not be made or read.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(REPOSITORY, "tests", "reset_x_tb.sv")
SRAM_MODEL = os.path.join(REPOSITORY, "tb", "models", "fakeram_256x128.sv")
SIMULATION = os.path.join(REPOSITORY, "tools", "reset_sim.sh")


def rtl_files(file_list):
    files = []
    for line in open(file_list):
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line:
            files.append(os.path.join(REPOSITORY, line))
    if not files:
        raise ValueError(f"{file_list} lists no file")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl", "files.f"), help="file list of the RTL")
    parser.add_argument("--build")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    kind = "netlist" if arguments.netlist else "rtl"
    subject = arguments.netlist or arguments.rtl
    build = os.path.abspath(arguments.build or os.path.join(REPOSITORY, "build", "checks", f"reset_x_{kind}"))
    passed = False
    detail = ""
    try:
        model_files = cell_models.kit_model_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        os.makedirs(build, exist_ok=True)
        lines = [TESTBENCH, SRAM_MODEL]
        if arguments.netlist:
            netlist = cell_models.read_netlist(arguments.netlist)
            models = cell_models.read_model_ports(model_files + [SRAM_MODEL])
            flavours = os.path.join(build, "flavour_models.v")
            masters = {instance["master"] for instance in netlist["instances"].values()}
            missing = cell_models.write_flavour_models(masters, models, flavours)
            if missing:
                raise ValueError(f"no cell model for {' '.join(missing[:5])}")
            lines += [os.path.abspath(arguments.netlist), flavours]
        else:
            lines += rtl_files(arguments.rtl)
        lines += [f"-v {path}" for path in model_files]
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as out:
            out.write("\n".join(lines) + "\n")

        run = subprocess.run([SIMULATION, build, file_list, kind], timeout=arguments.timeout)
        log = open(os.path.join(build, "run.log")).read()
        for line in log.splitlines():
            if "RESETX" in line:
                print(f"      {line.strip()[:160]}")
        samples = re.search(r"^RESETX SAMPLES clk (\d+) hclk (\d+)", log, re.M)
        unknowns = re.search(r"^RESETX UNKNOWNS (\d+)", log, re.M)
        if not samples or not unknowns:
            detail = f"no result lines in {build}/run.log (exit {run.returncode})"
        elif run.returncode != 0 or not re.search(r"^RESETX PASS$", log, re.M):
            detail = f"{unknowns.group(1)} unknown samples, exit {run.returncode}"
        else:
            passed = True
            detail = (f"{samples.group(1)} clk and {samples.group(2)} hclk samples after release, "
                      "no control output unknown")
    except subprocess.TimeoutExpired:
        detail = f"no result within {arguments.timeout} s"
    except (OSError, ValueError) as error:
        detail = f"could not check: {error}"

    print(f"{'PASS' if passed else 'FAIL'}  reset from X      {detail}")
    print(f"VERDICT: {'PASS' if passed else 'FAIL'} four-state reset ({0 if passed else 1} misses) for {subject}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
