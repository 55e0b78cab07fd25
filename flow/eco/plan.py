#!/usr/bin/env python3

import argparse
import functools
import hashlib
import random
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CONSTANT, TIE, Netlist, NetlistError, plain_name, read_functions, read_pin_directions, register_base  # noqa: E402

PREFIX = "eco_"
DIODE = "sg13g2_antennanp"
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
# Cells that the flow holds, the port buffers, the trees of the core reset,
# scan enable and test mode, and the delay cells of the scan chains.
HELD = re.compile(r"^(.*_port|reset_input_\d+|core_reset_\d+|scan_enable_\d+|test_mode_\d+|scan_(hold|hop|entry).*|clkbuf_.*|clkload\d+)$")


CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


class PlanError(Exception):
    pass


# CONE SIGNATURES
# A net's signature names what drives it, down to the leaves, which are a
# register's output by the register's name and pin, a port, a block's pin or
# a constant. Buffers pass their input on, so that buffering alone changes
# nothing. A gate adds its master and the signatures of its input pins.
class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.active = set()

    def leaf(self, bit):
        netlist = self.netlist
        if bit.startswith(CONSTANT):
            return ("const", bit[len(CONSTANT):])
        if bit not in netlist.driver:
            return ("open",)
        name, pin = netlist.driver[bit]
        if name == "port":
            return ("port", pin)
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", register_base(name), pin)
        if kind == "block":
            return ("block", name, pin)
        if kind == "tie":
            return ("const", str(TIE[netlist.instances[name]["master"]]))
        return None

    def signature(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        leaf = self.leaf(bit)
        if leaf is not None:
            text = repr(leaf)
        else:
            if bit in self.active:
                raise PlanError(f"{self.netlist.path}: a loop of gates through {bit}")
            self.active.add(bit)
            name, pin = self.netlist.driver[bit]
            master = self.netlist.instances[name]["master"]
            inputs = self.netlist.inputs(name)
            if self.netlist.kind(name) == "buffer":
                text = self.signature(inputs[0][1])
            else:
                parts = [master, pin] + [f"{each}={self.signature(net)}" for each, net in inputs]
                text = hashlib.sha1("|".join(parts).encode()).hexdigest()
            self.active.discard(bit)
        self.memo[bit] = text
        return text

    # The gates between a net and its leaves, buffers and tie cells included.
    def cells(self, bit, found):
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit not in self.netlist.driver:
                continue
            name, pin = self.netlist.driver[bit]
            if name == "port" or name in found or self.netlist.kind(name) in ("register", "block"):
                continue
            found.add(name)
            stack.extend(net for _, net in self.netlist.inputs(name))
        return found


# FUNCTIONS
# A pin whose cone differs in structure may still compute the same function
# of the same leaves, as synthesis restructures logic far from the change.
# Such a pin keeps its routed cone. Both cones are evaluated on every pattern
# of their leaves where there are at most EXHAUSTIVE of them. With more, a
# difference on random patterns settles it, and otherwise a proof by the SMT
# solver, where a pin without a proof counts as changed.
EXHAUSTIVE = 16
RANDOM_PATTERNS = 4096
SOLVER = ["z3", "-smt2", "-T:60"]


class Term:
    def __init__(self, text):
        self.text = text

    def combine(self, operator, other):
        other = other.text if isinstance(other, Term) else ("true" if other else "false")
        return Term(f"({operator} {self.text} {other})")

    def __and__(self, other):
        return self.combine("and", other)

    def __or__(self, other):
        return self.combine("or", other)

    def __xor__(self, other):
        return self.combine("xor", other)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


class Functions:
    def __init__(self, netlist, cones, functions):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions

    def leaves(self, bit, found):
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            leaf = self.cones.leaf(bit)
            if leaf is not None:
                if leaf[0] == "open":
                    raise PlanError(f"{self.netlist.path}: {bit} has no driver")
                if leaf[0] != "const":
                    found.add(repr(leaf))
                continue
            name, _ = self.netlist.driver[bit]
            stack.extend(net for _, net in self.netlist.inputs(name))
        return found

    def value(self, bit, variables, mask, memo):
        if bit in memo:
            return memo[bit]
        leaf = self.cones.leaf(bit)
        if leaf is not None:
            if leaf[0] == "const":
                result = mask if leaf[1] == "1" else (Term("false") if isinstance(mask, Term) else 0)
            else:
                result = variables[repr(leaf)]
        else:
            name, pin = self.netlist.driver[bit]
            master = self.netlist.instances[name]["master"]
            if master not in self.functions or pin not in self.functions[master]:
                raise PlanError(f"no function of {master}/{pin}")
            inputs = {each: self.value(net, variables, mask, memo) for each, net in self.netlist.inputs(name)}
            result = self.functions[master][pin](inputs, mask)
        memo[bit] = result
        return result


@functools.lru_cache(maxsize=None)
def pattern(index, count):
    period = 1 << (index + 1)
    block = ((1 << (period >> 1)) - 1) << (period >> 1)
    return block * (((1 << count) - 1) // ((1 << period) - 1))


def same_function(old_functions, old_bit, new_functions, new_bit, solver_log):
    leaves = sorted(old_functions.leaves(old_bit, set()) | new_functions.leaves(new_bit, set()))
    if len(leaves) <= EXHAUSTIVE:
        count = 1 << len(leaves)
        variables = {leaf: pattern(index, count) for index, leaf in enumerate(leaves)}
        mask = (1 << count) - 1
        old_value = old_functions.value(old_bit, variables, mask, {})
        new_value = new_functions.value(new_bit, variables, mask, {})
        return ("exhaustive", old_value == new_value)
    generator = random.Random(len(leaves))
    variables = {leaf: generator.getrandbits(RANDOM_PATTERNS) for leaf in leaves}
    mask = (1 << RANDOM_PATTERNS) - 1
    if old_functions.value(old_bit, variables, mask, {}) != new_functions.value(new_bit, variables, mask, {}):
        return ("random", False)
    names = {leaf: f"leaf{index}" for index, leaf in enumerate(leaves)}
    variables = {leaf: Term(name) for leaf, name in names.items()}
    old_term = old_functions.value(old_bit, variables, Term("true"), {})
    new_term = new_functions.value(new_bit, variables, Term("true"), {})
    text = "".join(f"(declare-const {name} Bool)\n" for name in names.values())
    text += f"(assert (not (= {old_term.text} {new_term.text})))\n(check-sat)\n"
    try:
        result = subprocess.run(SOLVER + ["-in"], input=text, capture_output=True, text=True, timeout=120)
        answer = result.stdout.strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        answer = f"no answer: {error}"
    solver_log.append(f"{len(leaves)} leaves: {answer}")
    if answer == "unsat":
        return ("proof", True)
    return ("proof", False) if answer == "sat" else ("unproven", False)


# PATTERNS
# The value of a net on PATTERN_COUNT patterns, each leaf's drawn from its
# name, so that the same leaf has the same patterns in every netlist.
PATTERN_COUNT = 256


class LeafPatterns(dict):
    def __missing__(self, leaf):
        value = int.from_bytes(hashlib.sha256(leaf.encode()).digest(), "big")
        self[leaf] = value
        return value


class Patterns:
    def __init__(self, functions):
        self.functions = functions
        self.variables = LeafPatterns()
        self.memo = {}

    def value(self, bit):
        return self.functions.value(bit, self.variables, (1 << PATTERN_COUNT) - 1, self.memo)


# A net and the nets behind the plain buffers and inverters on it, through
# cells that the flow does not hold. An input port's net counts from its
# buffer's output.
def leaf_copies(routed, bit):
    if routed.driver.get(bit, ("",))[0] == "port":
        starts = [net for load, _ in routed.loads.get(bit, []) if load != "port" and routed.kind(load) == "buffer"
                  for pin, net in routed.instances[load]["pins"].items() if pin == "X"]
    else:
        starts = [bit]
    found = set(starts)
    stack = list(starts)
    while stack:
        net = stack.pop()
        for load, _ in routed.loads.get(net, []):
            if load == "port" or not REPEATER.match(routed.instances[load]["master"]) or HELD.match(load):
                continue
            for pin, child in routed.instances[load]["pins"].items():
                if pin in ("X", "Y") and child not in found:
                    found.add(child)
                    stack.append(child)
    return found


def forecast_sweep(routed, changed, removed, old_ends, kept):
    loads = {bit: set(pins) for bit, pins in routed.loads.items()}
    diodes = {}
    for bit, pins in routed.loads.items():
        for name, pin in pins:
            if name != "port" and routed.instances[name]["master"] == DIODE:
                diodes.setdefault(bit, []).append(name)
                loads[bit].discard((name, pin))
    left = []
    for key, pins in changed + [(key, None) for key in removed]:
        kind, name = key
        if kind == "register":
            instance = old_ends[key]["name"]
            if instance not in routed.instances:
                raise PlanError(f"the routed layout has no register {instance}")
            for pin in (pins or [p for p, _ in routed.inputs(instance)]):
                bit = routed.instances[instance]["pins"].get(pin)
                if bit is not None:
                    loads[bit].discard((instance, pin))
                    left.append(bit)
        elif kind == "port":
            bit = routed.resolve(name)
            driver = routed.driver.get(bit)
            if driver is None or driver[0] == "port" or routed.kind(driver[0]) != "buffer":
                raise PlanError(f"the output {name} has no port buffer in the routed layout")
            buffer_input = routed.inputs(driver[0])[0]
            loads[buffer_input[1]].discard((driver[0], buffer_input[0]))
            left.append(buffer_input[1])
        else:
            block, pin = name.split("/", 1)
            bit = routed.instances[block]["pins"][pin]
            loads[bit].discard((block, pin))
            left.append(bit)
    gone = set()
    while left:
        bit = left.pop()
        if loads.get(bit) or bit in kept or bit not in routed.driver:
            continue
        name, _ = routed.driver[bit]
        if name == "port" or name in gone or routed.kind(name) in ("register", "block") or HELD.match(name):
            continue
        if any(routed.driver.get(net, ("",))[0] == "port" for _, net in routed.inputs(name)):
            continue
        outputs = [net for pin, net in routed.instances[name]["pins"].items()
                   if routed.masters[routed.instances[name]["master"]]["pins"][pin] == "OUTPUT"]
        if any(loads.get(net) or net in kept for net in outputs):
            continue
        gone.add(name)
        for pin, net in routed.inputs(name):
            loads[net].discard((name, pin))
            left.append(net)
        for net in outputs:
            gone.update(diodes.get(net, []))
    return gone


# ENDPOINTS
# Each register by its name without the cell kind, each output port and each
# block input pin, with the signature of every input pin.
def endpoints(netlist, cones):
    found = {}
    for name in netlist.registers():
        base = register_base(name)
        if base in found:
            raise PlanError(f"{netlist.path}: two registers named {base}")
        pins = {pin: cones.signature(bit) for pin, bit in netlist.inputs(name)}
        found[("register", base)] = {"name": name, "master": netlist.instances[name]["master"], "pins": pins}
    for bit in netlist.output_bits():
        net = netlist.resolve(bit)
        found[("port", bit)] = {"name": bit, "master": "", "pins": {"": cones.signature(net)}, "net": net}
    for name in netlist.blocks():
        for pin, bit in netlist.inputs(name):
            found[("block", f"{name}/{pin}")] = {"name": name, "master": "", "pins": {pin: cones.signature(bit)}}
    return found


def input_net(netlist, key, pin):
    kind, name = key
    if kind == "register":
        return dict(netlist.inputs(name_of(netlist, name)))[pin]
    if kind == "port":
        return netlist.resolve(name)
    block, block_pin = name.split("/", 1)
    return dict(netlist.inputs(block))[block_pin]


def name_of(netlist, base):
    if not hasattr(netlist, "register_names"):
        netlist.register_names = {register_base(name): name for name in netlist.registers()}
    if base not in netlist.register_names:
        raise PlanError(f"no register {base}")
    return netlist.register_names[base]


# The clock port that reaches a register's clock pin through buffers alone.
def clock_port(netlist, bit):
    while True:
        if bit not in netlist.driver:
            raise PlanError(f"the clock net {bit} has no driver")
        name, pin = netlist.driver[bit]
        if name == "port":
            return pin
        if netlist.kind(name) != "buffer":
            raise PlanError(f"the clock net {bit} comes from {name}, not from a port through buffers")
        bit = netlist.inputs(name)[0][1]


# A new name is the prefix and the old name, with an underscore for every
# character that is not a letter, a digit or an underscore.
def eco_name(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", plain_name(name))


def tcl_word(text):
    if not text or any(character in text for character in "{}") or text.endswith("\\"):
        raise PlanError(f"cannot write {text!r} as a Tcl word")
    return "{" + text + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    masters = read_pin_directions(arguments.lef)
    try:
        old = Netlist(arguments.old, masters)
        new = Netlist(arguments.new, masters)
        routed = Netlist(arguments.routed, masters)
    except NetlistError as error:
        sys.exit(f"plan: {error}")
    if old.module != new.module:
        sys.exit(f"plan: the old netlist is {old.module}, the new one {new.module}")
    if old.ports != new.ports or old.blocks() != new.blocks():
        sys.exit("plan: the ports or the blocks differ between the netlists")
    old_cones = Cones(old)
    new_cones = Cones(new)
    try:
        old_ends = endpoints(old, old_cones)
        new_ends = endpoints(new, new_cones)
    except PlanError as error:
        sys.exit(f"plan: {error}")

    # CHANGED, NEW AND REMOVED
    changed = []
    added = []
    removed = []
    renamed = []
    faults = []
    for key in sorted(new_ends):
        entry = new_ends[key]
        if key not in old_ends:
            if key[0] != "register":
                faults.append(f"{key[1]} is new, which the ECO cannot add")
            added.append(key)
            continue
        before = old_ends[key]
        if key[0] == "register" and before["name"] != entry["name"]:
            renamed.append((before["name"], entry["name"]))
        if key[0] == "register" and before["master"] != entry["master"]:
            faults.append(f"{key[1]} changes from {before['master']} to {entry['master']}")
        pins = sorted(pin for pin in entry["pins"] if entry["pins"][pin] != before["pins"].get(pin))
        if not pins:
            continue
        changed.append((key, pins))
    for key in sorted(old_ends):
        if key not in new_ends:
            if key[0] != "register":
                faults.append(f"{key[1]} is gone from the new netlist")
            removed.append(key)
    if faults:
        sys.exit("plan: " + "\n".join(faults))

    # SAME FUNCTION
    # Pins whose cones differ only in structure keep their routed cones.
    try:
        functions = read_functions(arguments.liberty)
        old_functions = Functions(old, old_cones, functions)
        new_functions = Functions(new, new_cones, functions)
        restructured = []
        methods = Counter()
        solver_log = []
        still = []
        for key, pins in changed:
            left = []
            for pin in pins:
                method, same = same_function(old_functions, input_net(old, key, pin),
                                             new_functions, input_net(new, key, pin), solver_log)
                methods[(method, same)] += 1
                if same:
                    restructured.append((key, pin, method))
                else:
                    left.append(pin)
            if left:
                still.append((key, left))
        structural = changed
        changed = still
    except PlanError as error:
        sys.exit(f"plan: {error}")

    # A register takes a new cone on its data pin alone, and a clock gate on
    # its enable, where a cone of another pin differs in function.
    for key, pins in changed:
        if key[0] != "register":
            continue
        taken = "GATE" if CLOCK_GATE.match(new_ends[key]["master"]) else "D"
        others = [pin for pin in pins if pin != taken]
        if others:
            faults.append(f"{key[1]} changes on {', '.join(others)}, where the ECO takes only the {taken} pin")
    if faults:
        sys.exit("plan: " + "\n".join(faults))

    # NEW CONES
    # From each changed data pin and each new register's data pin back to the
    # leaves. A net of the new cone whose function a gate's net of the routed
    # layout computes, shown by its patterns and proved as above, is taken
    # from the routed layout, and the cone stops there. The other gates come
    # in, once however many endpoints share them.
    try:
        routed_cones = Cones(routed)
        routed_functions = Functions(routed, routed_cones, functions)
        routed_patterns = Patterns(routed_functions)
        new_patterns = Patterns(new_functions)
        offers = {}
        for bit, (name, _) in routed.driver.items():
            if name != "port" and routed.kind(name) == "logic":
                offers.setdefault(routed_patterns.value(bit), []).append(bit)
        cells = set()
        reused = {}
        unproven_offers = 0
        roots = []
        for key, pins in changed:
            for pin in pins:
                roots.append((key, pin, input_net(new, key, pin)))
        for key in added:
            roots.append((key, "D", input_net(new, key, "D")))
        stack = [net for _, _, net in roots]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or new_cones.leaf(bit) is not None:
                continue
            seen.add(bit)
            for offer in offers.get(new_patterns.value(bit), []):
                method, same = same_function(routed_functions, offer, new_functions, bit, solver_log)
                if same:
                    reused[bit] = offer
                    break
                if method == "unproven":
                    unproven_offers += 1
            if bit in reused:
                continue
            name, _ = new.driver[bit]
            cells.add(name)
            stack.extend(net for _, net in new.inputs(name))
    except PlanError as error:
        sys.exit(f"plan: {error}")

    # ROUTED CELLS THAT GO
    # The routed layout's gates that feed nothing once the changed pins leave
    # their cones, by the sweep of the patch stage. A net without loads loses
    # its driver unless that is a block, a register or a held cell of the
    # flow, and a net left without a driver loses its diodes. The routed nets
    # that the new cones take stay, and so does every copy of the signal of a
    # leaf that they read, behind plain buffers and inverters, from which the
    # patch stage chooses. The patch stage must remove these cells and no
    # others.
    kept = set(reused.values())
    leaf_bits = [bit for name in cells for _, bit in new.inputs(name)] + [bit for _, _, bit in roots]
    for bit in leaf_bits:
        leaf = new_cones.leaf(bit)
        if leaf is None or leaf[0] == "const":
            continue
        if leaf[0] == "register":
            instance = old_ends.get(("register", leaf[1]), {}).get("name")
            start = routed.instances[instance]["pins"].get(leaf[2]) if instance in routed.instances else None
        elif leaf[0] == "block":
            start = routed.instances[leaf[1]]["pins"].get(leaf[2])
        else:
            start = leaf[1]
        if start is not None:
            kept.update(leaf_copies(routed, start))
    gone = forecast_sweep(routed, changed, removed, old_ends, kept)

    # NETS OF THE NEW CONES
    # A net that a new gate drives becomes an eco net. A net that a leaf
    # drives is the routed net of that register output, port or block pin.
    def connection(bit):
        if bit.startswith(CONSTANT):
            raise PlanError(f"a gate input is tied to {bit} without a tie cell")
        if bit not in new.driver:
            raise PlanError(f"{bit} has no driver")
        name, pin = new.driver[bit]
        if name == "port":
            return ["port", pin]
        kind = new.kind(name)
        if kind == "register":
            return ["register", name, pin]
        if kind == "block":
            return ["block", name, pin]
        if bit in reused:
            return ["routed", reused[bit]]
        return ["net", eco_name(bit)]

    cell_names = {}
    net_names = {}
    for name in cells:
        cell_names.setdefault(eco_name(name), set()).add(name)
        for bit in new.instances[name]["pins"].values():
            if bit in new.driver and new.driver[bit][0] == name:
                net_names.setdefault(eco_name(bit), set()).add(bit)
    clashes = sorted(name for names in (cell_names, net_names) for name, sources in names.items() if len(sources) > 1)
    if clashes:
        sys.exit(f"plan: new names clash: {' '.join(clashes[:10])}")

    lines = []
    try:
        lines.append("set plan_cells [list \\")
        for name in sorted(cells):
            instance = new.instances[name]
            pins = []
            for pin, bit in sorted(instance["pins"].items()):
                pins.append(f"{{{pin}}} [list {tcl_list(connection(bit))}]")
            lines.append(f"  [list {tcl_word(eco_name(name))} {tcl_word(instance['master'])} [list {' '.join(pins)}]] \\")
        lines.append("]")
        lines.append("set plan_ends [list \\")
        for key, pin, net in roots:
            kind, name = key
            target = new_ends[key]["name"] if kind == "register" else name
            lines.append(f"  [list {tcl_word(kind)} {tcl_word(target)} {tcl_word(pin or '-')} [list {tcl_list(connection(net))}]] \\")
        lines.append("]")
        lines.append("set plan_new_registers [list \\")
        for key in added:
            entry = new_ends[key]
            name = entry["name"]
            inputs = dict(new.inputs(name))
            reset = inputs.get("RESET_B")
            peers = []
            if reset is not None:
                signature = new_cones.signature(reset)
                peers = [value["name"] for other, value in sorted(old_ends.items())
                         if other[0] == "register" and value["pins"].get("RESET_B") == signature]
                if not peers:
                    raise PlanError(f"no register of the old netlist shares the reset of {name}")
            clock = clock_port(new, inputs["CLK"])
            lines.append(f"  [list {tcl_word(name)} {tcl_word(entry['master'])} {tcl_word(clock)} [list {tcl_list(peers)}]] \\")
        lines.append("]")
        lines.append(f"set plan_removed_registers [list {tcl_list([old_ends[key]['name'] for key in removed])}]")
        lines.append(f"set plan_gone [list {tcl_list(sorted(gone))}]")
        lines.append(f"set plan_renamed [list {' '.join(f'[list {tcl_word(a)} {tcl_word(b)}]' for a, b in renamed)}]")
        counts = {
            "endpoints whose cone differs in structure": len(structural),
            "  pins of them with the same function": len(restructured),
            "    by every pattern of the leaves": methods[("exhaustive", True)],
            "    by a proof of the SMT solver": methods[("proof", True)],
            "  pins that differ on a pattern": methods[("exhaustive", False)] + methods[("random", False)] + methods[("proof", False)],
            "  pins without a proof, taken as changed": methods[("unproven", False)],
            "changed endpoints": len(changed),
            "changed registers": sum(1 for key, _ in changed if key[0] == "register"),
            "new registers": len(added),
            "removed registers": len(removed),
            "renamed registers": len(renamed),
            "cone nets taken from the routed layout": len(reused),
            "  routed nets alike without a proof": unproven_offers,
            "new cone cells": len(cells),
            "routed cells that the sweep removes": len(gone),
        }
        lines.append("set plan_counts [dict create " + " ".join(f"{tcl_word(k.strip())} {v}" for k, v in counts.items()) + "]")
    except PlanError as error:
        sys.exit(f"plan: {error}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    # REPORT
    new_masters = Counter(new.instances[name]["master"] for name in cells)
    old_masters = Counter(routed.instances[name]["master"] for name in gone)
    with open(arguments.report, "w") as report:
        report.write(f"old netlist  {arguments.old}\nnew netlist  {arguments.new}\n\n")
        for label, value in counts.items():
            report.write(f"{label:<44} {value:6d}\n")
        report.write(f"{'registers in the old netlist':<44} {len(old.registers()):6d}\n")
        report.write(f"{'registers in the new netlist':<44} {len(new.registers()):6d}\n")
        report.write(f"{'cells in the old netlist':<44} {len(old.instances):6d}\n")
        report.write(f"{'cells in the new netlist':<44} {len(new.instances):6d}\n")
        report.write("\nCHANGED ENDPOINTS\n")
        for key, pins in changed:
            report.write(f"  {key[0]:<9} {plain_name(new_ends[key]['name'] if key[0] == 'register' else key[1])}  {' '.join(pins)}\n")
        report.write("\nSAME FUNCTION, CONE KEPT\n")
        for key, pin, method in restructured:
            name = old_ends[key]["name"] if key[0] == "register" else key[1]
            report.write(f"  {key[0]:<9} {plain_name(name)}  {pin or '-'}  {method}\n")
        report.write("\nSOLVER ANSWERS\n")
        for line in solver_log:
            report.write(f"  {line}\n")
        report.write("\nNEW REGISTERS\n")
        for key in added:
            report.write(f"  {plain_name(new_ends[key]['name'])}  {new_ends[key]['master']}\n")
        report.write("\nREMOVED REGISTERS\n")
        for key in removed:
            report.write(f"  {plain_name(old_ends[key]['name'])}\n")
        report.write("\nRENAMED REGISTERS\n")
        for before, after in renamed:
            report.write(f"  {plain_name(before)} -> {plain_name(after)}\n")
        report.write("\nNEW CONE CELLS BY MASTER\n")
        for master, count in sorted(new_masters.items()):
            report.write(f"  {master:<28} {count:5d}\n")
        report.write("\nROUTED CELLS THAT THE SWEEP REMOVES, BY MASTER\n")
        for master, count in sorted(old_masters.items()):
            report.write(f"  {master:<28} {count:5d}\n")
        report.write("\nNEW CONE CELLS\n")
        for name in sorted(cells):
            report.write(f"  {eco_name(name)}  {new.instances[name]['master']}\n")


if __name__ == "__main__":
    main()
