"""Metal-only patch of a routed layout onto its spare gates.

Compares the synthesized netlists of the released and the new RTL register by register, and for
each register whose next state changed finds the fewest spare gates that turn the routed
netlist's data input into the new one, from nets that the routed netlist already has. Every
correction is proved exactly with Z3 before it is written; a counterexample becomes a new
pattern and the search goes on.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

import eco_patch
from eco_patch import TIE, read_lef_pins, read_liberty_functions, read_scope

STATEMENT = re.compile(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "module", "assign"}
MAX_FANOUT = 8
START_PATTERNS = 4096
MAX_ROUNDS = 200
# a source with this much setup slack or more takes the new load without concern
SLACK_ENOUGH_NS = 2.5

# spare gates by function, with the pins of each and the output pin
GATES = {
    "mux2": (("A0", "A1", "S"), "X", lambda a0, a1, s: (a0 & ~s) | (a1 & s)),
    "nand2": (("A", "B"), "Y", lambda a, b: ~(a & b)),
    "nor2": (("A", "B"), "Y", lambda a, b: ~(a | b)),
    "xor2": (("A", "B"), "X", lambda a, b: a ^ b),
}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist(eco_patch.Netlist):
    """A flat gate-level netlist, in either layout of the connections."""

    def __init__(self, path, pins, functions):
        text = Path(path).read_text()
        _, _, body = text.partition(");")
        self.ports = {}
        for direction, high, low, name in DECLARATION.findall(body):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.cells = {}
        for match in STATEMENT.finditer(body):
            master, name, connections = match.groups()
            if master in KEYWORDS:
                continue
            pins_of = {}
            for pin, net in CONNECTION.findall(connections + " "):
                net = net.strip()
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins_of[f"{pin}[{index}]"] = bit
                elif net:
                    pins_of[pin] = net_name(net)
            self.cells[net_name(name)] = (master, pins_of)
        self.drivers = {}
        self.loads = {}
        self.link(pins)
        self.functions = functions

    def leaf(self, net):
        """The key of a leaf net (register or macro output, input port, constant), else None."""
        if self.ports.get(net) == "input":
            if net in ("scan_en", "test_mode"):
                return ("const", 0)
            return ("port", net)
        driver = self.drivers.get(net)
        if driver is None:
            sys.exit(f"spare_patch: net {net} has no driver")
        name, pin = driver
        master = self.cells[name][0]
        if master in TIE:
            return ("const", TIE[master])
        if self.is_register(name):
            return ("register", name, pin)
        return None

    def gate(self, net):
        """Function and input nets of the gate that drives a net."""
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        function = self.functions.get((master, pin))
        if function is None:
            sys.exit(f"spare_patch: no function for {master} pin {pin}")
        return master, pin, self.inputs(name)

    def cone(self, nets):
        """Gate outputs in the fan-in of the nets, inputs first, and the leaf keys reached."""
        order, leaves, seen = [], {}, set()
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                key = self.leaf(net)
                if key is not None:
                    leaves[net] = key
                    continue
                stack.append((net, True))
                stack.extend((source, False) for source in self.gate(net)[2].values())
        return order, leaves

    def region(self, leaf_keys):
        """Gate outputs whose whole fan-in ends at the given leaves or at constants, in order."""
        inside = {}
        for net in self.drivers:
            key = self.leaf(net)
            if key is not None and (key in leaf_keys or key[0] == "const"):
                inside[net] = key
        for net, direction in self.ports.items():
            key = self.leaf(net) if direction == "input" else None
            if key is not None and (key in leaf_keys or key[0] == "const"):
                inside[net] = key
        order = []
        frontier = list(inside)
        while frontier:
            net = frontier.pop()
            for name, _ in self.loads.get(net, []):
                if self.is_register(name):
                    continue
                master, connections = self.cells[name]
                for pin, out in connections.items():
                    if self.pins[master][pin] != "OUTPUT" or out in inside:
                        continue
                    if all(source in inside for source in self.inputs(name).values()):
                        inside[out] = None
                        order.append(out)
                        frontier.append(out)
        return order, {net: key for net, key in inside.items() if key is not None}


def evaluate(netlist, order, leaves, leaf_bits, mask):
    """Values of the nets in order, over the patterns of the leaves."""
    values = {net: leaf_bits[key] if key[0] != "const" else (mask if key[1] else 0)
              for net, key in leaves.items()}
    for net in order:
        master, pin, inputs = netlist.gate(net)
        values[net] = netlist.functions[(master, pin)]({p: values[n] for p, n in inputs.items()}) & mask
    return values


class Term:
    """An SMT-LIB expression that Liberty functions can be applied to."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value.text
        return "true" if value else "false"

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other)})")

    __rand__ = __and__

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other)})")

    __ror__ = __or__

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other)})")

    __rxor__ = __xor__

    def __invert__(self):
        return Term(f"(not {self.text})")


class Prover:
    """Z3 on the cones of one register in the routed and the new netlist."""

    def __init__(self, routed, new, routed_nets, new_net):
        self.lines = []
        self.leaves = {}
        self.names = {}
        self.define(routed, "r", routed_nets)
        self.target = self.define(new, "n", [new_net])[new_net]

    def leaf_symbol(self, key):
        if key[0] == "const":
            return "true" if key[1] else "false"
        if key not in self.leaves:
            symbol = f"leaf{len(self.leaves)}"
            self.leaves[key] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.leaves[key]

    def define(self, netlist, prefix, nets):
        order, leaves = netlist.cone(nets)
        symbols = {net: self.leaf_symbol(key) for net, key in leaves.items()}
        for net in order:
            master, pin, inputs = netlist.gate(net)
            term = netlist.functions[(master, pin)]({p: Term(symbols[n]) for p, n in inputs.items()})
            symbol = f"{prefix}{len(self.names)}"
            self.names[(prefix, net)] = symbol
            self.lines.append(f"(define-fun {symbol} () Bool {Term.of(term)})")
            symbols[net] = symbol
        if prefix == "r":
            self.routed = symbols
        return symbols

    def check(self, expression):
        """None when the expression equals the target for every input, else a counterexample."""
        script = "\n".join(self.lines + [f"(assert (not (= {expression} {self.target})))", "(check-sat)"])
        leaves = sorted(self.leaves.items(), key=lambda item: item[1])
        if leaves:
            script += "\n(get-value (" + " ".join(symbol for _, symbol in leaves) + "))"
        result = subprocess.run(["z3", "-in", "-smt2", "-T:300"], input=script, capture_output=True, text=True)
        answer = result.stdout.split("\n", 1)
        if answer[0].strip() == "unsat":
            return None
        if answer[0].strip() != "sat":
            sys.exit(f"spare_patch: z3 gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        values = dict(re.findall(r"\((leaf\d+) (true|false)\)", answer[1]))
        if len(values) != len(leaves):
            sys.exit("spare_patch: unparsed counterexample from z3")
        return {key: values[symbol] == "true" for key, symbol in leaves}


def word_values(stem, count):
    """Small values of a register or port word, one a pattern, so that each low address or
    count of a word occurs in many patterns."""
    rng = random.Random(int.from_bytes(hashlib.sha256(stem.encode()).digest()[:8], "big"))
    return [rng.randrange(64) for _ in range(count)]


WORD_BIT = re.compile(r"^(.*?)\[(\d+)\](.*)$")
word_cache = {}


def leaf_patterns(key, count):
    """Random patterns of a leaf, a quarter each mostly low, even and mostly high, and a quarter in
    which each word takes small values."""
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    rng = random.Random(seed)
    mask = (1 << count) - 1
    low, high = mask, 0
    for _ in range(5):
        low &= rng.getrandbits(count)
        high |= rng.getrandbits(count)
    quarter = count // 4
    first = (1 << quarter) - 1
    second = first << quarter
    third = first << (2 * quarter)
    fourth = mask ^ first ^ second ^ third
    match = WORD_BIT.match(key[1])
    stem, bit = (match[1] + match[3], int(match[2])) if match else (key[1], 0)
    if (stem, count) not in word_cache:
        word_cache[(stem, count)] = word_values(stem, count - 3 * quarter)
    small = sum((value >> bit & 1) << index for index, value in enumerate(word_cache[(stem, count)]))
    return ((low & first) | (rng.getrandbits(count) & second) | (high & third)
            | ((small << (3 * quarter)) & fourth))


def sources(term):
    """The routed nets that a correction term loads."""
    if term in ("old", "tie0"):
        return []
    if term[0] == "net":
        return [term[1]]
    return sources(term[2]) + sources(term[3])


def candidates(old, target, nets, values, loads, mask, rank):
    """Corrections consistent with the patterns, fewest gates first, then by rank."""
    differ = (old ^ target) & mask
    if not differ:
        return [(0, 0, ("wire", {}))]
    usable = [net for net in nets if loads.get(net, 0) < MAX_FANOUT and values[net] not in (0, mask)]
    found = []

    def select(cost, select_term, select_value):
        # old while the select is low, else 0 or the select itself
        if not differ & ~select_value & mask:
            if not target & select_value:
                found.append((cost, 0, ("mux2", {"A0": "old", "A1": "tie0", "S": select_term})))
            if not (target ^ select_value) & select_value:
                found.append((cost, 1, ("mux2", {"A0": "old", "A1": select_term, "S": select_term})))
        # old while the select is high, else 0 or the select itself
        if not differ & select_value:
            if not target & ~select_value & mask:
                found.append((cost, 0, ("mux2", {"A0": "tie0", "A1": "old", "S": select_term})))
                found.append((cost, 1, ("mux2", {"A0": select_term, "A1": "old", "S": select_term})))

    for net in usable:
        select(1, ("net", net), values[net])
        if values[net] == differ:
            found.append((1, 1, ("xor2", {"A": "old", "B": ("net", net)})))
    if found:
        return sorted(found, key=lambda item: (item[0], rank(item[2]), item[1]))
    for index, first in enumerate(usable):
        for second in usable[index + 1:]:
            for function in ("nand2", "nor2"):
                value = GATES[function][2](values[first], values[second]) & mask
                if value in (0, mask):
                    continue
                term = ("gate", function, ("net", first), ("net", second))
                select(2, term, value)
    return sorted(found, key=lambda item: (item[0], rank(item[2]), item[1]))


def term_text(term, prover, old_symbol):
    """SMT-LIB expression of a source of a spare gate."""
    if term == "old":
        return old_symbol
    if term == "tie0":
        return "false"
    if term[0] == "net":
        return prover.routed[term[1]]
    _, function, first, second = term
    pins, _, logic = GATES[function]
    return Term.of(logic(Term(term_text(first, prover, old_symbol)), Term(term_text(second, prover, old_symbol))))


def correction_text(correction, prover, old_symbol):
    function, sources = correction
    if function == "wire":
        return old_symbol
    pins, _, logic = GATES[function]
    return Term.of(logic(*[Term(term_text(sources[pin], prover, old_symbol)) for pin in pins]))


def solve(register, routed, new, slacks):
    """The fewest spare gates that give the register its new data input, proved. Among corrections
    of as many gates, the one whose new loads sit on the nets with the most setup slack comes
    first, and then the one whose sources are driven nearest to the register."""
    old_net = routed.inputs(register)["D"]
    new_net = new.inputs(register)["D"]
    _, new_leaves = new.cone([new_net])
    _, old_leaves = routed.cone([old_net])
    keys = set(new_leaves.values()) | set(old_leaves.values())
    order, region_leaves = routed.region(keys)
    nets = [net for net in order if net != old_net]
    new_order, _ = new.cone([new_net])
    prover = Prover(routed, new, order + [old_net], new_net)
    old_symbol = prover.routed[old_net]
    count = START_PATTERNS
    bits = {key: leaf_patterns(key, count) for key in keys if key[0] != "const"}
    loads = {net: len(routed.loads.get(net, [])) + sum(1 for port, direction in routed.ports.items()
                                                         if port == net and direction == "output")
             for net in nets}
    here = slacks.get(routed.cells[register][1].get("Q"), (0.0, 0.0, 0.0))[1:]

    def rank(correction):
        nets_loaded = [net for term in correction[1].values() for net in sources(term)]
        if not nets_loaded:
            return (0.0, 0.0)
        slack = min(min(slacks.get(net, (0.0,))[0], SLACK_ENOUGH_NS) for net in nets_loaded)
        distance = sum(abs(slacks.get(net, (0.0, 1e6, 1e6))[1] - here[0])
                       + abs(slacks.get(net, (0.0, 1e6, 1e6))[2] - here[1]) for net in nets_loaded)
        return (-slack, distance)

    for round_number in range(MAX_ROUNDS):
        mask = (1 << count) - 1
        routed_values = evaluate(routed, order + [old_net], region_leaves | old_leaves, bits, mask)
        target = evaluate(new, new_order, new_leaves, bits, mask)[new_net]
        proved = None
        for cost, wires, correction in candidates(routed_values[old_net], target, nets, routed_values, loads, mask, rank):
            counterexample = prover.check(correction_text(correction, prover, old_symbol))
            if counterexample is None:
                proved = (cost, correction)
                break
            for key in bits:
                bits[key] = bits[key] << 1 | int(counterexample.get(key, False))
            count += 1
            break
        if proved:
            loaded = sorted({net for term in proved[1][1].values() for net in sources(term)})
            slack = ", ".join(f"{net} {slacks[net][0]:.3f} ns" if net in slacks else f"{net} not timed"
                              for net in loaded)
            return {"register": register, "old": old_net, "cost": proved[0], "correction": proved[1], "slack": slack,
                    "patterns": count, "rounds": round_number + 1, "region": len(nets), "leaves": len(keys)}
        if count == (START_PATTERNS + round_number):
            sys.exit(f"spare_patch: no correction of at most two spare gates for {register}")
    sys.exit(f"spare_patch: no proved correction for {register} after {MAX_ROUNDS} rounds")


def term_name(term):
    """A correction term as text for the report."""
    if term == "old":
        return "the released data input"
    if term == "tie0":
        return "tie-low"
    if term[0] == "net":
        return term[1]
    return f"{term[1]}({term_name(term[2])}, {term_name(term[3])})"


def tcl_source(term, old, gates):
    """Tcl list of a source: a net, the tie of the spare's group, or another spare gate."""
    if term == "old":
        return "{net {" + old + "}}"
    if term == "tie0":
        return "{tie 0}"
    if term[0] == "net":
        return "{net {" + term[1] + "}}"
    _, function, first, second = term
    pins = GATES[function][0]
    gate = (function, {pins[0]: tcl_source(first, old, gates), pins[1]: tcl_source(second, old, gates)})
    if gate not in gates:
        gates.append(gate)
    return "{gate " + str(gates.index(gate)) + "}"


def tcl_patch(solutions):
    """Spare gates with their sources, and the register pins that take their outputs, as Tcl lists."""
    gates, rewires = [], []
    for solution in solutions:
        function, sources = solution["correction"]
        if function == "wire":
            continue
        pins = {pin: tcl_source(term, solution["old"], gates) for pin, term in sources.items()}
        gates.append((function, pins))
        rewires.append((solution["register"], "D", len(gates) - 1))
    lines = ["# written by scripts/spare_patch.py", "set spare_gates {"]
    for index, (function, pins) in enumerate(gates):
        lines.append(f"  {{{index} {function} {{" + " ".join(f"{pin} {source}" for pin, source in sorted(pins.items()))
                     + "}}")
    lines += ["}", "set spare_rewires {"]
    lines += [f"  {{{{{register}}} {pin} {{gate {gate}}}}}" for register, pin, gate in rewires]
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--scope", required=True, help="registers that the change rewrites")
    parser.add_argument("--slack", required=True,
                        help="worst setup slack and driver place of each net of the routed layout")
    parser.add_argument("--patch", required=True, help="patch to write, as Tcl lists")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.old, pins, functions)
    new = Netlist(args.new, pins, functions)
    routed = Netlist(args.routed, pins, functions)
    if set(old.ports) != set(new.ports) or set(old.ports) != set(routed.ports):
        sys.exit("spare_patch: the ports differ, which a metal-only patch can't change")
    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    if old_registers != new_registers:
        sys.exit("spare_patch: the registers differ, and the spare gates hold no flop")
    missing = sorted(old_registers - set(routed.cells))
    if missing:
        sys.exit(f"spare_patch: {len(missing)} registers are not in the routed netlist, such as {missing[0]}")

    # every input of every register and macro, and every output port, over the same patterns
    count = 4 * START_PATTERNS
    mask = (1 << count) - 1
    differing = {}
    hits = {}
    sinks = [(name, pin) for name in sorted(old_registers) for pin in old.inputs(name)]
    old_nets = [old.inputs(name)[pin] for name, pin in sinks]
    new_nets = [new.inputs(name)[pin] for name, pin in sinks]
    outputs = [port for port, direction in old.ports.items() if direction == "output" and not port.startswith("scan_out")]
    old_order, old_leaves = old.cone(old_nets + outputs)
    new_order, new_leaves = new.cone(new_nets + outputs)
    keys = {key for key in list(old_leaves.values()) + list(new_leaves.values()) if key[0] != "const"}
    bits = {key: leaf_patterns(key, count) for key in keys}
    old_values = evaluate(old, old_order, old_leaves, bits, mask)
    new_values = evaluate(new, new_order, new_leaves, bits, mask)
    for (name, pin), old_net, new_net in zip(sinks, old_nets, new_nets):
        if old_values[old_net] != new_values[new_net]:
            differing.setdefault(name, []).append(pin)
            hits[name] = bin(old_values[old_net] ^ new_values[new_net]).count("1")
    for port in outputs:
        if old_values[port] != new_values[port]:
            sys.exit(f"spare_patch: output port {port} changed, which no register explains")


    scope = read_scope(args.scope)
    in_scope = {name for name in old_registers if any(fnmatch.fnmatchcase(name, pattern) for pattern in scope)}
    outside = sorted(set(differing) - in_scope)
    if outside:
        sys.exit(f"spare_patch: {len(outside)} registers outside the scope changed, such as {outside[0]}")
    for name, changed in differing.items():
        if changed != ["D"]:
            sys.exit(f"spare_patch: {name} changed on {' '.join(changed)}; only data inputs are handled")

    slacks = {}
    for line in Path(args.slack).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"spare_patch: unparsed line in {args.slack}: {line}")
        slacks[fields[0]] = (float(fields[1]), float(fields[3]), float(fields[4]))
    if not slacks:
        sys.exit(f"spare_patch: no net in {args.slack}")

    solutions = [solve(name, routed, new, slacks) for name in sorted(in_scope)]
    Path(args.patch).write_text(tcl_patch(solutions))

    lines = [
        f"registers                            {len(old_registers)}",
        f"registers in the scope               {len(in_scope)}",
        f"random patterns compared an input    {count}",
        f"registers whose next state changed   {len(differing)}",
        f"spare gates in the patch             {sum(solution['cost'] for solution in solutions)}",
        "",
    ]
    unchanged = []
    for solution in solutions:
        function, sources = solution["correction"]
        if function == "wire":
            unchanged.append(solution["register"])
            continue
        lines += [
            solution["register"],
            f"  routed data input    {solution['old']}",
            f"  correction           {function} " + ", ".join(f"{pin} {term_name(term)}"
                                                                 for pin, term in sorted(sources.items())),
            f"  patterns that differ {hits.get(solution['register'], 0)} of {count}",
            f"  spare gates          {solution['cost']}",
            f"  sources' setup slack {solution['slack']}",
            f"  proved by z3 after   {solution['rounds']} rounds, {solution['patterns']} patterns",
            f"  cone                 {solution['leaves']} leaves, {solution['region']} routed nets searched",
        ]
    lines += ["", f"registers of the scope proved unchanged: {len(unchanged)}"] + [f"  {name}" for name in unchanged]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
