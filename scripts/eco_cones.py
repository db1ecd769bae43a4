#!/usr/bin/env python3
# =====================================================================
# eco_cones.py   Changed register cones for a functional ECO
# =====================================================================

"""Usage: eco_cones.py --new NETLIST --old NETLIST --routed NETLIST --patch TCL --report TXT [--limit N]

Compares the resynthesized netlist of a patched RTL (--new) with the
synthesized netlist of the frozen RTL (--old), register by register, and
writes the edits that bring every changed or new register's fan-in cone
into the routed database, whose netlist is --routed.

Synthesis restructures logic far from a change, so the netlists are
compared by function, not by structure. All three are simulated on the
same 4,096 random values of every register output, input port and macro
output, with the cells' Liberty functions. A register, macro input or
output port whose next value differs anywhere (a clock gate's enable
counts as well), or a register that only
the new netlist has, is a sink of the patch. A sink whose function
changes on fewer of these values than the change can reach would be
missed, so the sign-off equivalence of the result with the new netlist
stands behind this choice.

A sink's cone is copied gate by gate from the new netlist, up to
registers, ports and macros. Where a gate's output has the same values
as a net of the routed database that drives at most a few loads, the
two functions are compared again: on every combination of their inputs
where both cones have at most 16 inputs together, and otherwise only when
both cones read exactly the same inputs, on 16 further sets of 4,096
values, each input drawn with its own bias from almost always 0 to
almost always 1. Random values miss a difference that only a wide
condition such as a counter value under a reset shows, and such a pair
of nets then reads different inputs. The copy
joins the routed net when they agree, so only the logic that the change
needs is added, and the sign-off equivalence of the result with the new
netlist proves every join that rests on values alone. A net of many
loads is not joined, because the new loads would slow every path
through it. Exits 1 on anything it cannot
read.
"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = os.path.join(REPOSITORY, "tb", "models", "fakeram_256x128.sv")

MASTER_PATTERN = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DRIVE_PATTERN = re.compile(r"^(.*?)x(p\d+|\d+(p\d+)?f?)$")
REGISTER_FAMILIES = {"DFFHQN", "SDFH", "DFFASRHQN"}
PASS_FAMILIES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SCAN_PINS = {"SI", "SE"}
REUSE_FANOUT = 12
PROOF_INPUTS = 16
SUPPORT_LIMIT = 200
BIASED_ROUNDS = 16
BIASES = (1 / 32, 1 / 8, 1 / 2, 7 / 8, 31 / 32)
WORDS = 64
VECTORS = 64 * WORDS
BALANCE = VECTORS // 64
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def family(master):
    match = MASTER_PATTERN.match(master)
    if not match:
        return master
    base = match.group(1)
    if base.startswith("ICG"):
        return "ICG"
    drive = DRIVE_PATTERN.match(base)
    return drive.group(1) if drive else base


def expand_buses(pins):
    """A bus pin joined to a concatenation becomes one pin a bit, the
    first element being the highest bit."""
    expanded = {}
    for pin, net in pins.items():
        if net.startswith("{") and net.endswith("}"):
            elements = [cell_models.net_name(element) for element in net[1:-1].split(",")]
            for index, element in enumerate(elements):
                expanded[f"{pin}[{len(elements) - 1 - index}]"] = element
        else:
            expanded[pin] = net
    return expanded


# ---------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------

def read_functions(lib_dir):
    """Output functions of every RVT cell, as Python expressions over
    NumPy words."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if len(paths) < 5:
        raise ValueError(f"Liberty files not found in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            stop = text.find("\n  cell (", match.end())
            body = text[match.end(): stop if stop > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]*)\"",
                                         body, re.S):
                pin, between, function = pin_match.groups()
                if re.search(r"\bpin\s*\(", between):
                    continue
                pins[pin] = compile_function(function)
            if pins:
                functions.setdefault(cell, {}).update(pins)
    return functions


def compile_function(text):
    expression = text.strip()
    if expression in ("0", "1"):
        value = "ZERO" if expression == "0" else "ONES"
        return eval(f"lambda pins: {value}", {"ZERO": np.zeros(WORDS, np.uint64),
                                               "ONES": np.full(WORDS, ALL_ONES, np.uint64)})
    expression = re.sub(r"!\s*", "~", expression)
    expression = re.sub(r"([A-Za-z_]\w*)'", r"~\1", expression)
    expression = expression.replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return eval(f"lambda pins: {expression}")


def random_words(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2 ** 63, WORDS, dtype=np.uint64) * np.uint64(2) \
        + np.random.default_rng(seed + 1).integers(0, 2, WORDS, dtype=np.uint64)


# ---------------------------------------------------------------------
# Netlist graph and simulation
# ---------------------------------------------------------------------

class Netlist:
    def __init__(self, path, models, functions):
        netlist = cell_models.read_netlist(path)
        self.path = path
        self.instances = netlist["instances"]
        self.ports = netlist["ports"]
        self.driver = {}
        self.fanout = defaultdict(int)
        self.alias = {}
        for target, source in netlist["assigns"]:
            self.alias[target] = source
        unknown = set()
        for name, instance in self.instances.items():
            outputs = cell_models.output_pins(instance["master"], models)
            if not outputs:
                unknown.add(instance["master"])
            instance["pins"] = expand_buses(instance["pins"])
            instance["outputs"] = {pin for pin in instance["pins"] if pin.split("[")[0] in outputs}
            for pin, net in instance["pins"].items():
                if net and pin in instance["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif net:
                    self.fanout[net] += 1
        if unknown:
            raise ValueError(f"{path}: no model for {', '.join(sorted(unknown))}")
        self.functions = functions
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and net not in self.driver:
            net = self.alias[net]
            seen += 1
            if seen > 64:
                raise ValueError(f"{self.path}: assign loop at {net}")
        return net

    def is_register(self, name):
        return family(self.instances[name]["master"]) in REGISTER_FAMILIES

    def is_macro(self, name):
        return not MASTER_PATTERN.match(self.instances[name]["master"])

    def leaf(self, net):
        """The key of a net that the simulation takes as an input, or None
        for a net that a gate computes."""
        if net in ("1'b0", "1'h0"):
            return ("CONST", 0)
        if net in ("1'b1", "1'h1"):
            return ("CONST", 1)
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("PORT", net)
            return ("UNDRIVEN", net)
        name, pin = self.driver[net]
        cell_family = family(self.instances[name]["master"])
        if cell_family in REGISTER_FAMILIES or cell_family == "ICG" or self.is_macro(name):
            return ("CELL", name, pin)
        return None

    def rvt(self, master):
        match = MASTER_PATTERN.match(master)
        return f"{match.group(1)}_ASAP7_75t_R" if match else master

    def value(self, net):
        """Values of a net on every vector, computed without recursion."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "CONST":
                    words = np.full(WORDS, ALL_ONES if leaf[1] else 0, np.uint64)
                elif leaf[0] == "UNDRIVEN":
                    words = np.zeros(WORDS, np.uint64)
                else:
                    words = random_words(leaf)
                self.values[current] = words
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.instances[name]
            inputs = {p: self.resolve(n) for p, n in instance["pins"].items()
                      if p not in instance["outputs"] and n}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                if len(stack) > 500000:
                    raise ValueError(f"{self.path}: combinational loop near {current}")
                stack.extend(waiting)
                continue
            cell = self.functions.get(self.rvt(instance["master"]), {})
            for output_pin in instance["outputs"]:
                output_net = instance["pins"].get(output_pin)
                if not output_net:
                    continue
                if output_pin not in cell:
                    raise ValueError(f"{self.path}: no function for {instance['master']} {output_pin}")
                self.values[output_net] = cell[output_pin]({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def support(self, net, limit):
        """The inputs of a net's cone, or None when there are more than
        limit of them."""
        seen = set()
        leaves = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            name, _ = self.driver[current]
            instance = self.instances[name]
            stack.extend(self.resolve(n) for p, n in instance["pins"].items() if p not in instance["outputs"] and n)
        return leaves

    def evaluate(self, net, inputs, size):
        """Values of a net on every combination of its cone's inputs, given
        as Boolean arrays by input key."""
        memo = {}
        stack = [self.resolve(net)]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "CONST":
                    memo[current] = np.full(size, bool(leaf[1]))
                elif leaf[0] == "UNDRIVEN":
                    memo[current] = np.zeros(size, bool)
                else:
                    memo[current] = inputs[leaf]
                stack.pop()
                continue
            name, _ = self.driver[current]
            instance = self.instances[name]
            pins = {p: self.resolve(n) for p, n in instance["pins"].items() if p not in instance["outputs"] and n}
            waiting = [n for n in pins.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            cell = self.functions[self.rvt(instance["master"])]
            for output_pin in instance["outputs"]:
                output_net = instance["pins"].get(output_pin)
                if output_net:
                    result = cell[output_pin]({p: memo[n] for p, n in pins.items()})
                    if result.shape != (size,):
                        result = np.full(size, bool(result.any()))
                    memo[output_net] = result.astype(bool)
            stack.pop()
        return memo[self.resolve(net)]

    def sinks(self):
        """Register data pins, clock gate enables, macro inputs and output
        ports, each with the net that reaches it."""
        points = {}
        for name, instance in self.instances.items():
            cell_family = family(instance["master"])
            if cell_family in REGISTER_FAMILIES:
                for pin, net in instance["pins"].items():
                    if pin not in instance["outputs"] and pin not in SCAN_PINS and pin != "CLK" and net:
                        points[(name, pin)] = net
            elif cell_family == "ICG":
                for pin, net in instance["pins"].items():
                    if pin not in instance["outputs"] and pin != "CLK" and net:
                        points[(name, pin)] = net
            elif self.is_macro(name):
                for pin, net in instance["pins"].items():
                    if pin not in instance["outputs"] and net and pin != "clk":
                        points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("PORT", port)] = port
        return points


def balanced(words):
    ones = int(sum(bin(int(word)).count("1") for word in words))
    return BALANCE <= ones <= VECTORS - BALANCE


# ---------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


class Patch:
    def __init__(self, new, routed):
        self.new = new
        self.routed = routed
        self.commands = []
        self.created = {}
        self.counter = 0
        self.net_for = {}
        self.reuse = {}
        self.leaves = {}
        for net in list(routed.driver) + [port for port, kind in routed.ports.items() if kind == "input"]:
            leaf = routed.leaf(net)
            if leaf is not None:
                self.leaves[leaf] = net
                continue
            name, _ = routed.driver[net]
            if family(routed.instances[name]["master"]) in PASS_FAMILIES:
                continue
            words = routed.value(net)
            if balanced(words) and routed.fanout[net] <= REUSE_FANOUT:
                self.reuse.setdefault(words.tobytes(), []).append(net)
        self.rejected = 0
        self.proven = 0
        self.added_cells = []
        self.added_registers = []
        self.rewired = []
        self.reused = 0

    def net(self, new_net):
        """The routed database's net for a net of the new netlist."""
        new_net = self.new.resolve(new_net)
        if new_net in self.net_for:
            return self.net_for[new_net]
        leaf = self.new.leaf(new_net)
        words = self.new.value(new_net)
        if leaf is not None and leaf[0] == "CELL" and leaf[1] in self.created:
            result = self.created_output(leaf[1], leaf[2])
        elif leaf is not None and leaf[0] == "CONST":
            result = self.constant(leaf[1])
        elif leaf is not None:
            if leaf not in self.leaves:
                raise ValueError(f"no net in the routed database for {leaf}")
            result = self.leaves[leaf]
        else:
            result = self.proven_match(new_net, words)
            if result is None:
                result = self.copy_gate(new_net)
            else:
                self.reused += 1
        self.net_for[new_net] = result
        return result

    def proven_match(self, new_net, words):
        """A routed net with the same values on the random vectors whose
        function is then shown equal on every combination of the inputs
        of both cones. Random values alone can match two functions that
        differ only where a wide condition holds, such as a counter at
        one value under a reset."""
        if not balanced(words):
            return None
        candidates = self.reuse.get(words.tobytes(), [])
        if not candidates:
            return None
        new_support = self.new.support(new_net, SUPPORT_LIMIT)
        if new_support is None:
            return None
        for candidate in candidates:
            routed_support = self.routed.support(candidate, SUPPORT_LIMIT)
            if routed_support is None:
                continue
            inputs = sorted(new_support | routed_support)
            if len(inputs) > PROOF_INPUTS and new_support != routed_support:
                # Two functions of different inputs can agree on random
                # values wherever a wide condition is false, so a join
                # that no proof covers needs the same inputs on both sides.
                self.rejected += 1
                continue
            if len(inputs) <= PROOF_INPUTS:
                size = 1 << len(inputs)
                index = np.arange(size, dtype=np.int64)
                rounds = [{key: ((index >> bit) & 1).astype(bool) for bit, key in enumerate(inputs)}]
            else:
                size = VECTORS
                generator = np.random.default_rng(len(inputs))
                rounds = []
                for _ in range(BIASED_ROUNDS):
                    rounds.append({key: generator.random(size) < generator.choice(BIASES) for key in inputs})
            if all(np.array_equal(self.new.evaluate(new_net, values, size), self.routed.evaluate(candidate, values, size))
                   for values in rounds):
                if len(inputs) <= PROOF_INPUTS:
                    self.proven += 1
                return candidate
            self.rejected += 1
        return None

    def constant(self, value):
        key = ("CONST", value)
        if key in self.net_for:
            return self.net_for[key]
        self.counter += 1
        name = f"eco_tie_{self.counter}"
        master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
        net = f"eco_net_{self.counter}"
        self.commands.append(f"eco_cell {tcl_name(name)} {master}")
        self.commands.append(f"eco_new_net {tcl_name(net)}")
        self.commands.append(f"eco_connect {tcl_name(name)} {'H' if value else 'L'} {tcl_name(net)}")
        self.added_cells.append((name, master))
        self.net_for[key] = net
        return net

    def copy_gate(self, new_net):
        gate, _ = self.new.driver[new_net]
        instance = self.new.instances[gate]
        self.counter += 1
        name = f"eco_cell_{self.counter}"
        self.commands.append(f"eco_cell {tcl_name(name)} {instance['master']}")
        self.added_cells.append((name, instance["master"]))
        outputs = {}
        for pin in sorted(instance["outputs"]):
            net = instance["pins"].get(pin)
            if not net:
                continue
            routed_net = f"eco_net_{self.counter}_{pin}"
            self.commands.append(f"eco_new_net {tcl_name(routed_net)}")
            self.commands.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(routed_net)}")
            outputs[self.new.resolve(net)] = routed_net
        self.net_for.update(outputs)
        for pin, net in sorted(instance["pins"].items()):
            if pin in instance["outputs"] or not net:
                continue
            self.commands.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(self.net(net))}")
        return outputs[new_net]

    def create_register(self, name):
        instance = self.new.instances[name]
        self.commands.append(f"eco_register {tcl_name(name)} {instance['master']}")
        self.added_registers.append((name, instance["master"]))
        self.created[name] = {}
        for pin in sorted(instance["outputs"]):
            if instance["pins"].get(pin):
                self.created_output(name, pin)

    def created_output(self, name, pin):
        outputs = self.created[name]
        if pin not in outputs:
            net = f"eco_q_{len(self.added_registers)}_{pin}"
            self.commands.append(f"eco_new_net {tcl_name(net)}")
            self.commands.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(net)}")
            outputs[pin] = net
        return outputs[pin]


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=5000, help="most cells the patch may add")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.environ.get("LIB_DIR", os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM"))
    try:
        models = cell_models.read_model_ports(cell_models.kit_model_files(flow_home) + [SRAM_MODEL])
        functions = read_functions(lib_dir)
        new = Netlist(args.new, models, functions)
        old = Netlist(args.old, models, functions)
        routed = Netlist(args.routed, models, functions)
    except (OSError, ValueError) as error:
        print(f"eco_cones: {error}")
        return 1

    new_sinks = new.sinks()
    old_sinks = old.sinks()
    new_registers = {name for name in new.instances if new.is_register(name)}
    old_registers = {name for name in old.instances if old.is_register(name)}
    routed_registers = {name for name in routed.instances if routed.is_register(name)}
    if old_registers != routed_registers:
        print(f"eco_cones: the routed database and the old netlist differ in "
              f"{len(old_registers ^ routed_registers)} registers")
        return 1
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    try:
        changed = []
        for point, net in sorted(new_sinks.items()):
            if point[0] in added:
                continue
            if point not in old_sinks:
                print(f"eco_cones: {point} is in the new netlist only")
                return 1
            if not np.array_equal(new.value(net), old.value(old_sinks[point])):
                changed.append(point)

        patch = Patch(new, routed)
        for name in added:
            patch.create_register(name)
        for name in added:
            instance = new.instances[name]
            for pin, net in sorted(instance["pins"].items()):
                if pin in instance["outputs"] or pin in SCAN_PINS or pin == "CLK" or not net:
                    continue
                patch.commands.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(patch.net(net))}")
        for owner, pin in changed:
            target = patch.net(new_sinks[(owner, pin)])
            if owner == "PORT":
                patch.commands.append(f"eco_port {tcl_name(pin)} {tcl_name(target)}")
            else:
                patch.commands.append(f"eco_rewire {tcl_name(owner)} {pin} {tcl_name(target)}")
            patch.rewired.append((owner, pin))
    except ValueError as error:
        print(f"eco_cones: {error}")
        return 1
    for name in removed:
        patch.commands.append(f"eco_remove_register {tcl_name(name)}")

    # A new register takes the clock of registers that share its clock
    # net in the new netlist, those of its own module where there are any;
    # the flow picks the nearest one once the new cells are placed.
    clock_peers = defaultdict(list)
    for name in sorted(new_registers & old_registers):
        clock = new.instances[name]["pins"].get("CLK")
        if clock:
            clock_peers[new.resolve(clock)].append(name)
    for name in added:
        clock = new.resolve(new.instances[name]["pins"].get("CLK", ""))
        peers = clock_peers.get(clock, [])
        module = name.rsplit(".", 1)[0] + "." if "." in name else ""
        local = [peer for peer in peers if peer.startswith(module)] if module else []
        peers = local or peers
        if not peers:
            print(f"eco_cones: new register {name} shares its clock with no existing register")
            return 1
        patch.commands.append(f"eco_clock_peers {tcl_name(name)} {{{' '.join(tcl_name(p) for p in peers)}}}")

    total = len(patch.added_cells) + len(patch.added_registers)
    with open(args.report, "w") as out:
        out.write(f"registers in the new netlist     {len(new_registers):7d}\n")
        out.write(f"registers in the routed netlist  {len(routed_registers):7d}\n")
        out.write(f"registers added                  {len(added):7d}\n")
        out.write(f"registers removed                {len(removed):7d}\n")
        out.write(f"sinks with a changed function    {len(changed):7d}\n")
        out.write(f"gates added                      {len(patch.added_cells):7d}\n")
        out.write(f"gate inputs joined to routed nets {patch.reused:6d}\n")
        out.write(f"  of them proved on all inputs   {patch.proven:7d}\n")
        out.write(f"random matches disproved         {patch.rejected:7d}\n")
        for name in added:
            out.write(f"added     {name}\n")
        for name in removed:
            out.write(f"removed   {name}\n")
        for owner, pin in changed:
            out.write(f"changed   {owner} {pin}\n")
    if total > args.limit:
        print(f"eco_cones: {total} cells, over the limit of {args.limit}")
        return 1
    with open(args.patch, "w") as out:
        out.write("# Written by scripts/eco_cones.py\n")
        out.write(f"# new netlist    {args.new}\n# routed netlist {args.routed}\n")
        out.write("\n".join(patch.commands) + "\n")
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} sinks changed, "
          f"{len(patch.added_cells)} gates added, {patch.reused} inputs joined to routed nets, "
          f"{patch.proven} of them proved, {patch.rejected} random matches disproved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
