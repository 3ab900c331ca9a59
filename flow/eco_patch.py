#!/usr/bin/env python3
"""Functional patch between two synthesised netlists of one design."""
import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

WIDTH = 512
MASK = (1 << WIDTH) - 1
PREFIX = "eco11_"
SCAN_PINS = ("SI", "SE")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def read_cells(lib_files, wanted):
    """Output functions and input pins of the combinational cells in wanted."""
    cells = {}
    for path in lib_files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            position = match.end() - 1
            while True:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
                if depth == 0:
                    break
            body = text[match.end():position]
            sequential = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing", 1)[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            fail(f"function '{text}' names {name}, which is no input")
    return compile(expression, text, "eval")


# NETLIST
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.inputs = []
        self.outputs = []
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            bits = [f"{name.strip()}[{bit}]" for name in names.split(",") for bit in range(int(lsb), int(msb) + 1)] \
                if msb else [name.strip() for name in names.split(",")]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.alias[unescape(left)] = unescape(right)
        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", body):
                if value.startswith("{"):
                    nets = re.findall(r"\\\S+\s|[^\s,{}]+", value)
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = self.net(unescape(net))
                elif value.strip():
                    pins[pin] = self.net(unescape(value))
            self.instances[unescape(name)] = (master, pins)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def leaf_word(name):
    return int.from_bytes(hashlib.blake2b(name.encode(), digest_size=WIDTH // 8).digest(), "big")


# SIGNATURES
# Every net gets a word of WIDTH random patterns. Input ports and the outputs of registers,
# clock gates and macros are leaves, drawn from their names, so that a leaf has the same
# patterns in both netlists. scan_en is 0, since only the function is compared.
class Evaluator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.words = {}
        for name in netlist.inputs:
            self.words[name] = 0 if name == "scan_en" else leaf_word("port:" + name)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    continue
                direction, _ = cell["pins"].get(pin, ("", None))
                if direction != "output":
                    continue
                if cell["sequential"]:
                    self.words[net] = leaf_word(f"pin:{name}/{pin}")
                else:
                    self.driver[net] = (name, pin)
        self.compiled = {}

    def is_leaf(self, net):
        return net not in self.driver

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current not in self.driver:
                if current in ("1'b0", "1'h0"):
                    self.words[current] = 0
                elif current in ("1'b1", "1'h1"):
                    self.words[current] = MASK
                else:
                    fail(f"net {current} has no driver")
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [pins[p] for p, (d, _) in self.cells[master]["pins"].items()
                       if d == "input" and p in pins and pins[p] not in self.words]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop near {name}")
                stack.extend(missing)
                continue
            values = {p: self.words[pins[p]] for p, (d, _) in self.cells[master]["pins"].items() if d == "input" and p in pins}
            key = (master, pin)
            if key not in self.compiled:
                function = self.cells[master]["pins"][pin][1]
                if function is None:
                    fail(f"{master}/{pin} has no function")
                self.compiled[key] = compile_function(function, values)
            self.words[current] = eval(self.compiled[key], {}, values) & MASK
            stack.pop()
        return self.words[net]


def endpoints(netlist, cells):
    """Functional input pins of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if pin not in SCAN_PINS and cell["pins"].get(pin, ("",))[0] == "input":
                points[(name, pin)] = net
    for name in netlist.outputs:
        points[("port", name)] = netlist.net(name)
    return points


def sibling(name, present, aliases):
    """The present register of the same bus nearest in bit index. A bus that is new in the
    patch names, in aliases, a present bus of the same clock and stage to stand beside."""
    match = re.fullmatch(r"(.*)\[(\d+)\](_reg)", name)
    if not match:
        fail(f"new register {name} has no bus neighbour")
    head, bit, tail = match.group(1), int(match.group(2)), match.group(3)
    heads = [head]
    for new_bus, old_bus in aliases:
        aliased = re.sub(r"(?<![\w$])" + re.escape(new_bus) + r"(?=\[|$)", old_bus, head)
        if aliased != head:
            heads.append(aliased)
    for candidate_head in heads:
        pattern = re.compile(re.escape(candidate_head) + r"\[(\d+)\]" + re.escape(tail))
        candidates = [(abs(int(m.group(1)) - bit), other) for other in present if (m := pattern.fullmatch(other))]
        if candidates:
            return min(candidates)[1]
    fail(f"new register {name} has no bus neighbour")


def macro_outputs(netlist, cells, lef_dir):
    """Output pins of masters that no Liberty file describes, from their LEF."""
    found = {}
    for master in {m for m, _ in netlist.instances.values() if m not in cells}:
        lefs = list(Path(lef_dir).glob(f"{master}.lef"))
        if not lefs:
            fail(f"no Liberty cell and no LEF for {master}")
        text = lefs[0].read_text()
        pins = {}
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            pins[re.sub(r"\[(\d+)\]", r"[\1]", pin)] = (direction.group(1).lower() if direction else "", None)
        found[master] = {"sequential": True, "pins": pins}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, type=Path)
    parser.add_argument("--macro-lef-dir", required=True)
    parser.add_argument("--patch", required=True, help="edits for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bus-neighbour", action="append", default=[], metavar="NEW=OLD",
                        help="a bus that is new in the patch stands beside this present bus")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the two netlists have different ports")
    masters = {m for m, _ in old.instances.values()} | {m for m, _ in new.instances.values()}
    cells = read_cells(args.lib, masters)
    cells.update(macro_outputs(new, cells, args.macro_lef_dir))
    cells.update(macro_outputs(old, cells, args.macro_lef_dir))

    # COMPARISON BY REGISTER NAME
    old_eval = Evaluator(old, cells)
    new_eval = Evaluator(new, cells)
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    old_sequential = {n for n, (m, _) in old.instances.items() if cells[m]["sequential"]}
    new_sequential = {n for n, (m, _) in new.instances.items() if cells[m]["sequential"]}
    added = sorted(new_sequential - old_sequential)
    removed = sorted(old_sequential - new_sequential)
    kept = old_sequential & new_sequential
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == "port":
            if new_eval.word(net) != old_eval.word(old_points[point]):
                fail(f"output port {point[1]} changes, which the patch does not cover")
        elif point[0] in added:
            if point[1] != "CLK":
                changed.append(point)
        elif point not in old_points:
            fail(f"{point[0]}/{point[1]} is not connected in the old netlist")
        elif new.instances[point[0]][0] != old.instances[point[0]][0]:
            fail(f"{point[0]} changes master")
        elif new_eval.word(net) != old_eval.word(old_points[point]):
            changed.append(point)
    aliases = []
    for pair in args.bus_neighbour:
        if pair.count("=") != 1 or not all(pair.split("=")):
            fail(f"--bus-neighbour {pair}: expected NEW=OLD")
        aliases.append(tuple(pair.split("=")))
    siblings = {name: sibling(name, kept, aliases) for name in added}
    if not changed and not removed and not added:
        fail("the netlists have the same registers and functions")

    # CONES
    # Gates between a changed pin and the leaves, in the order in which they are reached.
    gates = []
    seen_gates = set()
    leaves = set()
    for name, pin in changed:
        stack = [new_points[(name, pin)]]
        while stack:
            net = stack.pop()
            if new_eval.is_leaf(net):
                leaves.add(net)
                continue
            gate, _ = new_eval.driver[net]
            if gate in seen_gates:
                continue
            seen_gates.add(gate)
            gates.append(gate)
            master, pins = new.instances[gate]
            for p, (direction, _) in cells[master]["pins"].items():
                if direction == "input" and p in pins:
                    stack.append(pins[p])

    # Leaves by the layout's names: a register, gate or macro pin, or an input port
    leaf_refs = {}
    for name in new.inputs:
        leaf_refs[name] = f"port {name}"
    for name, (master, pins) in new.instances.items():
        if not cells[master]["sequential"]:
            continue
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("",))[0] == "output":
                if name in removed:
                    continue
                leaf_refs.setdefault(net, f"pin {name} {pin}")

    def gate_name(name):
        match = re.fullmatch(r"_(\d+)_", name)
        return f"{PREFIX}g{match.group(1)}" if match else PREFIX + re.sub(r"\W", "_", name)

    def net_ref(net):
        if new_eval.is_leaf(net):
            if net not in leaf_refs:
                fail(f"leaf net {net} is neither a port nor a register output")
            return leaf_refs[net]
        match = re.fullmatch(r"_(\d+)_", net)
        return f"net {PREFIX}n{match.group(1)}" if match else f"net {PREFIX}{re.sub(r'[^A-Za-z0-9_]', '_', net)}"

    lines = ["# Written by flow/eco_patch.py"]
    for name in removed:
        lines.append(f"remove {name}")
    for name in added:
        master, pins = new.instances[name]
        output = re.fullmatch(r"_(\d+)_", pins["QN"])
        output = f"{PREFIX}n{output.group(1)}" if output else PREFIX + re.sub(r"\W", "_", pins["QN"])
        lines.append(f"register {name} {master} {siblings[name]} {output}")
    for gate in gates:
        master, pins = new.instances[gate]
        lines.append(f"cell {gate_name(gate)} {master}")
        for pin in sorted(pins):
            if pin in cells[master]["pins"]:
                lines.append(f"connect {gate_name(gate)} {pin} {net_ref(pins[pin])}")
    for name, pin in changed:
        lines.append(f"connect {name} {pin} {net_ref(new_points[(name, pin)])}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # REPORT
    report = [
        f"registers compared: {len(old_sequential & new_sequential)} of {len(old_sequential)} in the old netlist",
        f"registers removed: {len(removed)}",
        f"registers added: {len(added)}, each beside a neighbour of its bus",
        f"register pins whose function changed: {len(changed)}",
        f"gates copied: {len(gates)}",
        f"leaves: {len(leaves)}",
        "",
    ]
    groups = {}
    for name in removed:
        key = re.sub(r"\[\d+\]", "[*]", name)
        groups.setdefault(("removed", key), 0)
        groups[("removed", key)] += 1
    for name in added:
        key = re.sub(r"\[\d+\]", "[*]", name)
        groups.setdefault(("added", key), 0)
        groups[("added", key)] += 1
    for name, pin in changed:
        key = re.sub(r"\[\d+\]", "[*]", name) + "/" + pin
        groups.setdefault(("changed", key), 0)
        groups[("changed", key)] += 1
    for (kind, key), count in sorted(groups.items()):
        report.append(f"{kind:8s} {count:4d}  {key}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
