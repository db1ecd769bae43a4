#!/usr/bin/env python3
# =====================================================================
# check_scan_shift.py   Scan shift simulation through every chain
# =====================================================================

"""Usage: check_scan_shift.py NETLIST [--chains REPORT] [--build DIR] [--margin N] [--timeout S]

Traces the nine scan chains of a flat netlist from scan_in to scan_out,
then shifts a pattern through all of them in a four-state simulation of
the netlist on the kit's cell models, and checks that every scan_out
repeats its scan_in after exactly the traced length, with the polarity
that the traced inverters give. --chains compares the traced lengths
with the flow's chain report. Exits 1 on a miss or on anything that
could not be run or read.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_CHAINS = 8
BUS_CHAIN = 8
BUFFER_PATTERN = re.compile(r"^(BUF|HB)")
INVERTER_PATTERN = re.compile(r"^INV")
CLOCK_GATE_PATTERN = re.compile(r"^ICG")
SCAN_PATTERN = re.compile(r"^SDF")
SRAM_MODEL = os.path.join(REPOSITORY, "tb", "models", "fakeram_256x128.sv")
TESTBENCH = os.path.join(REPOSITORY, "scripts", "scan_shift_tb.sv")
SIMULATION = os.path.join(REPOSITORY, "tools", "scan_sim.sh")
MIN_COMPARED = 32


# ---------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------

class Connectivity:
    def __init__(self, netlist, models):
        self.instances = netlist["instances"]
        self.driver = {}
        self.loads = {}
        for port, direction in netlist["ports"].items():
            if direction == "input":
                self.driver[port] = ("PIN", port)
        unknown = set()
        for name, instance in self.instances.items():
            outputs = cell_models.output_pins(instance["master"], models)
            if not outputs and instance["pins"]:
                unknown.add(instance["master"])
            for pin, net in instance["pins"].items():
                if not net or "'" in net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist["assigns"]:
            self.driver[target] = ("ASSIGN", source)
            self.loads.setdefault(source, []).append(("ASSIGN", target))
        if unknown:
            raise ValueError(f"no model for {' '.join(sorted(unknown)[:5])}")

    def master(self, name):
        return self.instances[name]["master"]

    def net(self, name, pin):
        return self.instances[name]["pins"].get(pin)

    def clock_of(self, name):
        net = self.net(name, "CLK")
        for _ in range(128):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            if source == "ASSIGN":
                net = pin
                continue
            master = self.master(source)
            if CLOCK_GATE_PATTERN.match(master):
                net = self.net(source, "CLK")
            elif BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master):
                net = self.net(source, "A")
            else:
                return f"{source} ({master})"
        return None

    def next_stages(self, net):
        """Scan inputs and scan_out ports reached from a net through
        buffers and inverters, each with the inversions on its way."""
        stages = []
        ports = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                ports.append((current, inversions))
            for instance, pin in self.loads.get(current, []):
                if instance == "ASSIGN":
                    stack.append((pin, inversions))
                    continue
                master = self.master(instance)
                if pin == "SI" and SCAN_PATTERN.match(master):
                    stages.append((instance, inversions))
                elif pin == "A" and BUFFER_PATTERN.match(master):
                    stack.append((self.net(instance, "Y"), inversions))
                elif pin == "A" and INVERTER_PATTERN.match(master):
                    stack.append((self.net(instance, "Y"), inversions + 1))
        return stages, ports


def trace_chains(connections):
    faults = []
    chains = []
    chained = set()
    for index in range(CORE_CHAINS + 1):
        net = f"scan_in[{index}]"
        cells = []
        inversions = 0
        end = None
        while net is not None:
            stages, ports = connections.next_stages(net)
            if len(stages) > 1:
                faults.append(f"chain {index} forks after {cells[-1] if cells else 'scan_in'}")
                break
            if stages:
                cell, extra = stages[0]
                if cell in chained:
                    faults.append(f"chain {index} runs into {cell} a second time")
                    break
                cells.append(cell)
                chained.add(cell)
                inversions += extra + 1
                net = connections.net(cell, "QN")
            else:
                if ports:
                    end, extra = ports[0]
                    inversions += extra
                net = None
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {end or 'nothing'} after {len(cells)} cells")
        clocks = sorted({str(connections.clock_of(cell)) for cell in cells})
        wanted = "hclk" if index == BUS_CHAIN else "clk"
        if clocks != [wanted]:
            faults.append(f"chain {index} is clocked by {' '.join(clocks) or 'nothing'}, not {wanted} alone")
        chains.append({"index": index, "length": len(cells), "inverting": inversions % 2 == 1,
                       "clocks": clocks, "end": end})
    scan_cells = {name for name, instance in connections.instances.items() if SCAN_PATTERN.match(instance["master"])}
    left_out = scan_cells - chained
    if left_out:
        faults.append(f"{len(left_out)} scan flip-flops in no chain, such as {sorted(left_out)[0]}")
    return chains, faults


def read_chain_report(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+)\s+clock (\S+)\s+length\s+(\d+)", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if len(lengths) != CORE_CHAINS + 1:
        raise ValueError(f"{path}: {len(lengths)} chain lines, not {CORE_CHAINS + 1}")
    return lengths


# ---------------------------------------------------------------------
# Shift results
# ---------------------------------------------------------------------

def measured_delay(shifted, seen):
    """The shortest delay and polarity under which the output repeats
    the input, or None."""
    flipped = shifted.translate(str.maketrans("01", "10"))
    for delay in range(1, len(seen) - MIN_COMPARED + 2):
        window = seen[delay - 1:]
        if window == shifted[:len(window)]:
            return delay, False
        if window == flipped[:len(window)]:
            return delay, True
    return None


def read_run(path):
    shifted, seen = {}, {}
    done = False
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[:2] == ["SCAN", "IN"]:
            shifted[int(words[2])] = words[3]
        elif len(words) == 4 and words[:2] == ["SCAN", "OUT"]:
            seen[int(words[2])] = words[3]
        elif words[:2] == ["SCAN", "DONE"]:
            done = True
    if not done or len(shifted) != CORE_CHAINS + 1 or len(seen) != CORE_CHAINS + 1:
        raise ValueError(f"{path}: the simulation did not print all chains")
    return shifted, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="the flow's scan_chains.rpt")
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "checks", "scan"))
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    misses = 0

    def verdict(passed, name, detail):
        nonlocal misses
        misses += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")

    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        model_files = cell_models.kit_model_files(flow_home)
        models = cell_models.read_model_ports(model_files + [SRAM_MODEL])
        netlist = cell_models.read_netlist(arguments.netlist)

        # Chains in the netlist
        connections = Connectivity(netlist, models)
        chains, faults = trace_chains(connections)
        lengths = " ".join(str(chain["length"]) for chain in chains)
        verdict(not faults, "chain trace", "; ".join(faults[:5]) or f"9 chains of {lengths}, clocks pure")
        if arguments.chains:
            reported = read_chain_report(arguments.chains)
            differ = [f"chain {chain['index']} {chain['length']} against {reported[chain['index']][1]}"
                      for chain in chains if chain["length"] != reported[chain["index"]][1]]
            verdict(not differ, "chain report", "; ".join(differ) or f"lengths equal those of {arguments.chains}")

        # Simulation inputs
        build = os.path.abspath(arguments.build)
        os.makedirs(build, exist_ok=True)
        flavours = os.path.join(build, "flavour_models.v")
        masters = {instance["master"] for instance in netlist["instances"].values()}
        missing = cell_models.write_flavour_models(masters, models, flavours)
        if missing:
            raise ValueError(f"no cell model for {' '.join(missing[:5])}")
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as out:
            for path in [TESTBENCH, os.path.abspath(arguments.netlist), SRAM_MODEL, flavours]:
                out.write(path + "\n")
            for path in model_files:
                out.write(f"-v {path}\n")

        # Shift
        longest = max(chain["length"] for chain in chains)
        cycles = longest + max(arguments.margin, MIN_COMPARED)
        run = subprocess.run([SIMULATION, build, file_list, str(cycles)],
                             timeout=arguments.timeout, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if run.returncode != 0:
            raise RuntimeError(f"simulation exit {run.returncode}: {run.stdout.strip()[-300:]}")
        shifted, seen = read_run(os.path.join(build, "run.log"))

        print(f"{'chain':>5} {'clock':>5} {'traced':>7} {'measured':>9}  polarity")
        wrong = []
        for chain in chains:
            index = chain["index"]
            expected = (chain["length"], chain["inverting"])
            found = measured_delay(shifted[index], seen[index])
            traced = "inverted" if chain["inverting"] else "true"
            measured = "none" if not found else "inverted" if found[1] else "true"
            print(f"{index:>5} {' '.join(chain['clocks']):>5} {chain['length']:>7} "
                  f"{found[0] if found else 'none':>9}  {measured} (traced {traced})")
            if found != expected:
                wrong.append(f"chain {index} expected {expected[0]} {traced}, "
                             f"measured {found[0] if found else 'no match'} {measured if found else ''}".rstrip())
        verdict(not wrong, "shift", "; ".join(wrong[:5]) or
                f"{cycles} cycles at 10 ns, every scan_out as traced")
    except subprocess.TimeoutExpired:
        verdict(False, "simulation", f"no result within {arguments.timeout} s")
    except (OSError, ValueError, KeyError, IndexError, RuntimeError) as error:
        verdict(False, "input", f"could not check: {error}")

    print(f"VERDICT: {'FAIL' if misses else 'PASS'} scan shift ({misses} misses) for {arguments.netlist}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
