"""Functional patch for an engineering change order.

Compares the synthesized netlist of the released RTL with that of the new RTL, register by
register, and writes the registers whose next state changed, the new registers, and the fan-in
cones that the layout must take from the new netlist. The layout script applies the patch.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
SKIPPED = re.compile(r"^\s*(wire\s.*;|module\s.*|endmodule|/\*.*\*/|)\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)")
LEF_DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")
LEF_USE = re.compile(r"^\s*USE\s+(\w+)")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}


PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()'&|])")


def compile_function(text):
    """A Liberty function as a Python function of the pin values."""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != text.replace(" ", ""):
        sys.exit(f"eco_patch: unparsed Liberty function {text}")
    code = []
    for index, token in enumerate(tokens):
        if token in ("*", "&"):
            code.append("&")
        elif token in ("+", "|"):
            code.append("|")
        elif token == "^":
            code.append("^")
        elif token == "!":
            code.append("~")
        elif token in "()":
            code.append(token)
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("-1")
        else:
            code.append(f"v[{token!r}]")
    return eval("lambda v: " + " ".join(code))


def read_liberty_functions(path):
    """Function of every combinational output pin. The clock gate passes its clock while enabled."""
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        if match := LIBERTY_CELL.match(line):
            cell, pin = match.group(1), None
        elif match := LIBERTY_PIN.match(line):
            pin = match.group(1)
        elif cell and pin and (match := LIBERTY_FUNCTION.match(line)):
            if "IQ" not in match.group(1):
                functions[(cell, pin)] = compile_function(match.group(1))
    for cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        functions[(cell, "GCLK")] = lambda v: v["CLK"] & (v["GATE"] | v.get("SCE", 0))
    return functions


def read_lef_pins(paths):
    """Input and output pins of each cell, from the LEFs. Supplies are left out."""
    pins = {}
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            if match := LEF_MACRO.match(line):
                cell = match.group(1)
                pins.setdefault(cell, {})
            elif cell and (match := LEF_PIN.match(line)):
                pin = match.group(1)
            elif cell and pin and (match := LEF_DIRECTION.match(line)):
                pins[cell][pin] = match.group(1).upper()
            elif cell and pin and (match := LEF_USE.match(line)) and match.group(1).upper() in ("POWER", "GROUND"):
                pins[cell].pop(pin, None)
                pin = None
    return pins


def function(master):
    """A cell without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, pins):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        cell = None
        header = True
        for line in Path(path).read_text().splitlines():
            if cell is None:
                if match := DECLARATION.match(line):
                    direction, high, low, name = match.groups()
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    for bit in bits:
                        self.ports[bit] = direction
                elif match := INSTANCE.match(line):
                    master, name = match.groups()
                    cell = (net_name(name), master, {})
                elif not SKIPPED.match(line) and not header:
                    sys.exit(f"eco_patch: unparsed line in {path}: {line}")
                if line.rstrip().endswith(";"):
                    header = False
                continue
            if match := CONNECTION.match(line):
                pin, text = match.group(1), match.group(2).strip()
                if text.startswith("{"):
                    bits = [net_name(bit) for bit in text.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        cell[2][f"{pin}[{index}]"] = bit
                elif text:
                    cell[2][pin] = net_name(text)
            elif line.strip().startswith(");"):
                self.cells[cell[0]] = (cell[1], cell[2])
                cell = None
            else:
                sys.exit(f"eco_patch: unparsed line in {path}: {line}")
        self.link(pins)

    def link(self, pins):
        """Driver and loads of every net, from the pin directions of the LEFs."""
        for name, (master, connections) in self.cells.items():
            if master not in pins:
                sys.exit(f"eco_patch: no LEF for {master} ({name})")
            for pin, net in connections.items():
                direction = pins[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no signal pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        sys.exit(f"eco_patch: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.pins = pins
        self.functions = {}
        self.values = {}

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(FLOP.match(master)) or master.startswith("RM_IHPSG13")

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.pins[master][pin] != "OUTPUT"}

    def leaf(self, net):
        """What a cone stops at: a register or macro output, a port, a constant, or nothing."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if self.is_register(name):
            return ("register", name, pin)
        return None

    def value(self, net, leaf_value):
        """Value of a net over the random patterns, from the values of the leaves."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.drivers[top]
            inputs = self.inputs(name)
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name][0]
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"eco_patch: no function for {master} pin {pin}")
            self.values[top] = function({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def clock_source(self, net):
        """The port or the cell that a clock net comes from, through buffers."""
        while net not in self.ports:
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net)
            name, pin = driver
            if not BUFFER.match(self.cells[name][0]):
                return ("cell", name, pin)
            net = self.inputs(name)["A"]
        return ("port", net)

    def cone(self, nets):
        """Gates in the fan-in of the nets, back to the leaves, and the leaf nets reached."""
        gates, leaves, seen = [], set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                leaves.add(net)
                continue
            name, _ = self.drivers[net]
            if name in gates:
                continue
            gates.append(name)
            stack.extend(self.inputs(name).values())
        return gates, sorted(leaves)


def braced(text):
    if re.search(r"[{}\\\s]", text):
        sys.exit(f"eco_patch: name {text!r} can't be braced in Tcl")
    return "{" + text + "}"


def tcl_patch(registers, cells, leaves):
    """The patch as Tcl lists, in the names of the new netlist."""
    lines = ["# written by scripts/eco_patch.py from the two synthesized netlists", "set eco_leaves {"]
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "register":
            fields = ["register", leaf["inst"], leaf["pin"], "new" if leaf["new"] else "released"]
        elif leaf["kind"] == "port":
            fields = ["port", leaf["name"]]
        else:
            fields = ["const", str(leaf["value"])]
        lines.append("  {" + " ".join(map(braced, [net, *fields])) + "}")
    lines += ["}", "set eco_cells {"]
    for cell in cells:
        pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"  {{{braced(cell['name'])} {cell['master']} {{{pins}}}}}")
    groups = {}
    for entry in registers:
        for names in entry["like"].values():
            groups.setdefault(tuple(names), len(groups))
    lines += ["}", "set eco_like {"]
    for names, index in groups.items():
        lines.append(f"  {index} {{{' '.join(map(braced, names))}}}")
    lines += ["}", "set eco_registers {"]
    for entry in registers:
        data = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(entry["data"].items()))
        like = " ".join(f"{pin} {groups[tuple(names)]}" for pin, names in sorted(entry["like"].items()))
        state = "new" if entry["new"] else "released"
        lines.append(f"  {{{braced(entry['name'])} {entry['master']} {state} {{{data}}} {{{like}}}}}")
    lines += ["}", ""]
    return "\n".join(lines)


def leaf_value(leaf):
    """Random patterns of a leaf, the same for the same leaf in both netlists."""
    if leaf[0] == "const":
        return MASK if leaf[1] else 0
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


def read_scope(path):
    """Register patterns that the change may touch, one a line, each with its reason after a '#'."""
    patterns = []
    for line in Path(path).read_text().splitlines():
        text, _, reason = line.partition("#")
        if not text.strip():
            continue
        if not reason.strip():
            sys.exit(f"eco_patch: scope line without a reason: {line}")
        patterns.append(text.strip())
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--scope", required=True, help="registers that the change rewrites")
    parser.add_argument("--patch", required=True, help="patch to write, as Tcl lists")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    old.functions = new.functions = functions
    scope = read_scope(args.scope)
    if set(old.ports) != set(new.ports):
        sys.exit("eco_patch: the ports differ, which a patch can't change")

    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        sys.exit(f"eco_patch: {len(removed)} registers are gone, such as {removed[0]}; not handled")
    for name in added:
        if not FLOP.match(new.cells[name][0]):
            sys.exit(f"eco_patch: new register {name} is a {new.cells[name][0]}; only flops are handled")

    # every input pin of every register and macro, and every output port, over the same patterns
    differing = {}
    for name in sorted(new_registers & old_registers):
        if function(new.cells[name][0]) != function(old.cells[name][0]):
            sys.exit(f"eco_patch: register {name} changed its cell")
        old_inputs = old.inputs(name)
        for pin, net in new.inputs(name).items():
            if pin not in old_inputs or old.value(old_inputs[pin], leaf_value) != new.value(net, leaf_value):
                differing.setdefault(name, []).append(pin)
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if old.value(port, leaf_value) != new.value(port, leaf_value):
                sys.exit(f"eco_patch: output port {port} changed; not handled")

    in_scope = {name for name in new_registers & old_registers
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in scope)}
    outside = sorted(set(differing) - in_scope)
    if outside:
        sys.exit(f"eco_patch: {len(outside)} registers outside the scope changed, such as "
                 f"{outside[0]} ({' '.join(differing[outside[0]])})")
    for name in sorted(in_scope):
        if set(differing.get(name, [])) & {"CLK", "RESET_B"}:
            sys.exit(f"eco_patch: the clock or reset of {name} changed; not handled")

    # a new flop takes its clock from the released flops with the same clock source (a random
    # pattern can't tell a clock gate whose enable is almost always on from its clock), and its
    # reset from those whose reset pin has the same value
    def kind(netlist, pin, net):
        if pin == "CLK":
            return netlist.clock_source(net)
        return netlist.value(net, leaf_value)

    like_by_value = {}
    for name in sorted(old_registers - in_scope):
        if not FLOP.match(old.cells[name][0]):
            continue
        for pin in ("CLK", "RESET_B"):
            net = old.inputs(name).get(pin)
            if net is not None:
                like_by_value.setdefault((pin, kind(old, pin, net)), []).append(name)

    registers = []
    cone_nets = []
    for name in added:
        entry = {"name": name, "master": new.cells[name][0], "new": True, "data": {}, "like": {}}
        for pin, net in sorted(new.inputs(name).items()):
            like = like_by_value.get((pin, kind(new, pin, net)), []) if pin in ("CLK", "RESET_B") else []
            if pin == "CLK" and not like:
                sys.exit(f"eco_patch: no released flop shares the clock of {name}")
            if like:
                entry["like"][pin] = like
            else:
                entry["data"][pin] = net
                cone_nets.append(net)
        registers.append(entry)
    for name in sorted(in_scope):
        entry = {"name": name, "master": new.cells[name][0], "new": False, "data": {}, "like": {}}
        net = new.inputs(name)["D"]
        entry["data"]["D"] = net
        cone_nets.append(net)
        registers.append(entry)

    gates, leaves = new.cone(cone_nets)
    released_gates, _ = old.cone([old.inputs(name)["D"] for name in sorted(in_scope)])
    leaf_map = {}
    for net in leaves:
        kind = new.leaf(net)
        if kind[0] == "undriven":
            sys.exit(f"eco_patch: a cone reaches the undriven net {net}")
        if kind[0] == "register":
            leaf_map[net] = {"kind": "register", "inst": kind[1], "pin": kind[2], "new": kind[1] in added}
        elif kind[0] == "port":
            leaf_map[net] = {"kind": "port", "name": kind[1]}
        else:
            leaf_map[net] = {"kind": "const", "value": kind[1]}
    cells = [{"name": g, "master": new.cells[g][0], "pins": new.cells[g][1]} for g in sorted(gates)]

    Path(args.patch).write_text(tcl_patch(registers, cells, leaf_map))

    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    kinds = {}
    for leaf in leaf_map.values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    lines = [
        f"registers in the released netlist    {len(old_registers)}",
        f"registers in the new netlist         {len(new_registers)}",
        f"new registers                        {len(added)}",
        f"registers in the scope               {len(in_scope)}",
        f"of which differ on random patterns   {len(differing)}",
        f"gates in the patch cones             {len(cells)}",
        f"released gates in the scope's cones  {len(released_gates)}",
        f"leaf nets of the cones               {len(leaves)} "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
        f"random patterns compared a pin       {PATTERNS}",
        "",
        "new registers",
        *[f"  {name}" for name in added],
        "registers in the scope, with the pins that differ on random patterns",
        *[f"  {name} {' '.join(differing.get(name, ['(none)']))}" for name in sorted(in_scope)],
        "patch cells by master",
        *[f"  {master} {count}" for master, count in sorted(masters.items())],
    ]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
