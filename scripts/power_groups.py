#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER = re.compile(r"^sg13g2_s?df|^sg13g2_dll")
CLOCK_NAME = re.compile(r"^clkbuf_|^clk_\w+_root|clock_buffer")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# units of the block, by the start of a flat register or macro name
UNITS = [
    (r"u_stage(\d)\.u_detector\.", "stage {} detector"),
    (r"u_stage(\d)\.u_allocator\.", "stage {} allocator"),
    (r"u_stage(\d)\.g_cpg\[\d\]\.", "stage {} CPGs"),
    (r"u_stage(\d)\.u_delay\.", "stage {} delay line"),
    (r"u_stage(\d)\.u_pulse_sum\.", "stage {} pulse sum"),
    (r"u_stage(\d)\.(error_|start_)", "stage {} broadcast"),
    (r"u_stage(\d)\.(host_|scale_)", "stage {} host access"),
    (r"u_stage(\d)\.", "stage {} control and energies"),
    (r"u_budget\.", "budget tracker"),
    (r"u_regs\.", "control registers"),
    (r"u_cfg_port\.|u_cfg_reset\.", "control port (clk_cfg)"),
    (r"u_core_reset\.", "core reset"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()[:1]) if match.groups() else label
    return "port and transfer registers"


def group_of(cell, name):
    if cell.startswith("RM_"):
        return "SRAMs"
    if REGISTER.match(cell):
        return "registers"
    if "lgcp" in cell or CLOCK_NAME.search(name):
        return "clock network"
    return "combinational"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cell, loads and drivers of every instance, from a flat gate-level netlist."""
    text = Path(path).read_text()
    cells = {}
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = clean(name)
        cells[name] = cell
        for pin, net in PIN.findall(body):
            net = clean(net)
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                outputs[name].append(net)
            else:
                loads[net].append(name)
    return cells, outputs, loads


def attribute(cells, outputs, loads, limit=4000):
    """The unit of each register and macro by name, and of every other cell by the sinks that it feeds."""
    sink_unit = {name: unit_of(name) for name, cell in cells.items()
                 if REGISTER.match(cell) or cell.startswith("RM_")}
    result = dict(sink_unit)
    for name in cells:
        if name in result:
            continue
        seen = {name}
        frontier = [name]
        reached = collections.Counter()
        while frontier and len(seen) < limit:
            following = []
            for inst in frontier:
                for net in outputs.get(inst, ()):
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in sink_unit:
                            reached[sink_unit[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        if not reached:
            result[name] = "unloaded (tie, spare, filler, antenna)"
            continue
        unit, count = reached.most_common(1)[0]
        result[name] = unit if count >= 0.8 * sum(reached.values()) else "shared clock and logic"
    return result


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match[1].replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
                activity[name] = float(match[2])
    return activity


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"g_cpg\[\d\]", "g_cpg[*]", name)
    name = re.sub(r"g_table\[\d+\]", "g_table[*]", name)
    return re.sub(r"^u_stage\d", "u_stage*", name)


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, type=Path, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the layout that the run read")
    parser.add_argument("--clock-hz", type=float, default=153.6e6)
    parser.add_argument("--hold-fraction", type=float, default=0.01,
                        help="a register holds when its output toggles on fewer than this share of clock edges")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_groups: {args.instances} has no instance powers")
    cells, outputs, loads = read_netlist(args.netlist)
    # the final netlist leaves out the router's antenna diodes, whose power counts all the same
    missing = [row["instance"] for row in rows if row["instance"] not in cells and float(row["total_w"]) > 0
               and "antenna" not in row["cell"]]
    if missing:
        sys.exit(f"power_groups: {len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    units = attribute(cells, outputs, loads)
    activity = read_activity(args.activity)
    if not activity:
        sys.exit(f"power_groups: no activity read from {args.activity}")

    total = sum(float(row["total_w"]) for row in rows) * 1e3
    leakage = sum(float(row["leakage_w"]) for row in rows) * 1e3
    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    holding = collections.defaultdict(lambda: [0, 0.0, 0])
    for row in rows:
        name, cell, power = row["instance"], row["cell"], float(row["total_w"]) * 1e3
        group = group_of(cell, name)
        by_group[group] += power
        by_unit[units.get(name, "unloaded (tie, spare, filler, antenna)")][group] += power
        if group == "registers":
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.Q")
            if clock is None or output is None:
                sys.exit(f"power_groups: no activity for the clock or output of {name}")
            if clock > 0.5 * 2 * args.clock_hz * 0.99 and output < args.hold_fraction * clock / 2:
                entry = holding[register_group(name)]
                entry[0] += 1
                entry[1] += power

    print(f"total {total:.2f} mW, of which leakage {leakage:.3f} mW\n")
    print(table([[group, f"{power:.2f}", f"{100 * power / total:.1f}"] for group, power in by_group.most_common()]
                + [["leakage (in the groups above)", f"{leakage:.3f}", f"{100 * leakage / total:.2f}"]],
                ["group", "mW", "%"]))
    print()
    columns = ["registers", "clock network", "combinational", "SRAMs"]
    unit_rows = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    print(table([[unit] + [f"{counts[c]:.2f}" for c in columns] + [f"{sum(counts.values()):.2f}"]
                 for unit, counts in unit_rows], ["unit"] + columns + ["total"]))
    print()
    hold_rows = sorted(holding.items(), key=lambda item: -item[1][1])
    held = sum(entry[1] for _, entry in hold_rows)
    print(f"registers on the free-running clock whose output toggles on under {100 * args.hold_fraction:g}% of "
          f"clock edges: {sum(entry[0] for _, entry in hold_rows)} registers, {held:.2f} mW\n")
    print(table([[group, entry[0], f"{entry[1]:.3f}"] for group, entry in hold_rows if entry[1] >= 0.05],
                ["register group", "bits", "mW"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
