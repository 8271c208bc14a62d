#!/usr/bin/env python3

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

from simulate import run_bench

CHAINS = 16
CLOCKS = ("clk_core", "clk_cfg")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")
MARGIN = 64


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    """A flat gate-level netlist: cells, their pin connections and the sinks of every net."""

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            sys.exit(f"check_scan: {path} must hold exactly one flat module")

        self.cells = {}
        self.pins = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.alias = {}
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "tri"):
                continue
            if words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                self.alias[net_name(left)] = net_name(right)
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"check_scan: cannot read the statement '{' '.join(words)[:120]}'")
            master, instance = match[1], net_name(match[2])
            self.cells[instance] = master
            self.pins[instance] = {pin: net_name(net) for pin, net in PIN.findall(match[3]) if net.strip()}

        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.canonical(net)
                if pin in OUTPUT_PINS:
                    self.driver[pins[pin]] = instance
                else:
                    self.sinks[pins[pin]].append((instance, pin))

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def endpoints(self, net, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        for port in range(CHAINS):
            if self.canonical(f"scan_out[{port}]") == net:
                found.append(("port", port, inverted))
        for instance, pin in self.sinks[net]:
            master = self.cells[instance]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pins[instance].get("Y" if INVERTER.match(master) else "X")
                if output:
                    found += self.endpoints(output, inverted ^ bool(INVERTER.match(master)))
        return found

    def clock_root(self, instance):
        net = self.pins[instance].get("CLK")
        while net and net not in CLOCKS:
            source = self.driver.get(net)
            if source is None:
                return None
            master = self.cells[source]
            if CLOCK_GATE.match(master):
                net = self.pins[source].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[source].get("A")
            else:
                return None
        return net


def trace(netlist, index):
    """Follows one chain from scan_in[index]. Returns its flops, scan_out bit, inversion and any fault."""
    net, inverted, flops = netlist.canonical(f"scan_in[{index}]"), False, []
    while True:
        ends = netlist.endpoints(net, inverted)
        where = flops[-1] if flops else f"scan_in[{index}]"
        if not ends:
            return flops, None, inverted, f"{where} reaches no scan input or scan_out"
        if len(ends) > 1:
            return flops, None, inverted, f"{where} reaches {len(ends)} scan inputs and outputs"
        kind, name, inverted = ends[0]
        if kind == "port":
            return flops, name, inverted, None
        if name in flops:
            return flops, None, inverted, f"the chain closes a loop at {name}"
        flops.append(name)
        net = netlist.pins[name].get("Q")
        if net is None and "Q_N" in netlist.pins[name]:
            net, inverted = netlist.pins[name]["Q_N"], not inverted
        if net is None:
            return flops, None, inverted, f"{name} has no Q connection"


def fitting_length(observed, pattern, index, port, inverted):
    for length in range(1, len(pattern) - MARGIN + 1):
        if all(observed[cycle][15 - port] == str((pattern[cycle - length] >> index & 1) ^ inverted)
               for cycle in range(length, len(pattern))):
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a netlist bench in four states")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bench-dir", default="tests/tb", type=Path, help="folder of the netlist benches, such as a patched copy's")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"check_scan: no netlist {args.netlist}")
        print("SCAN FAIL")
        return 1
    netlist = Netlist(args.netlist)
    failed = False

    # chains from the netlist
    chains = []
    chained = set()
    ports = defaultdict(list)
    for index in range(CHAINS):
        flops, port, inverted, fault = trace(netlist, index)
        roots = {netlist.clock_root(flop) for flop in flops}
        if fault is None and len(roots) != 1:
            fault = f"the chain has flops on {', '.join(sorted(map(str, roots)))}"
        chains.append((index, flops, port, inverted, fault, roots))
        chained.update(flops)
        if port is not None:
            ports[port].append(index)
    for port, indices in ports.items():
        if len(indices) > 1:
            print(f"check_scan: scan_out[{port}] ends the chains of scan_in {indices}")
            failed = True
    outside = sorted(name for name, master in netlist.cells.items() if FLOP.match(master) and name not in chained)
    if outside:
        print(f"check_scan: {len(outside)} flops are on no chain, such as {outside[0]}")
        failed = True

    # shift a random pattern through every chain
    cycles = max([len(flops) for _, flops, *_ in chains] + [0]) + MARGIN
    generator = random.Random(1)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))
    log = args.out / "shift.log"
    finished, lines = run_bench(args.simulator, [args.netlist, args.bench_dir / "cfr_scan_tb.sv"], "cfr_scan_tb", log,
                                ["-G", f"CYCLES={cycles}", f"+pattern={args.out / 'pattern.hex'}"], last="shift end")
    observed = [line.split()[2] for line in lines if re.match(r"^shift \d+ [01xz]{16}$", line)]
    if not finished or len(observed) != cycles:
        print(f"check_scan: the shift simulation did not finish, see {log}")
        observed = None
        failed = True

    for index, flops, port, inverted, fault, roots in chains:
        clock = roots.pop() if len(roots) == 1 else "-"
        text = f"chain {index:2d}: scan_in[{index}]"
        if fault:
            print(f"{text} broken{f' after length {len(flops)}' if flops else ''}: {fault}")
            failed = True
            continue
        text += f" to scan_out[{port}], {clock}, length {len(flops)}{', inverted' if inverted else ''}"
        if observed is None:
            print(f"{text}, not shifted")
            continue
        shifted = fitting_length(observed, pattern, index, port, inverted)
        if shifted != len(flops):
            failed = True
        print(f"{text}, shifted {shifted if shifted else 'no length fits'}")

    print(f"SCAN {'FAIL' if failed else 'PASS'} {len(chained)} flops on {CHAINS} chains, {args.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
