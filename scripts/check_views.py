#!/usr/bin/env python3
"""Read the hand-off views back as the chip would, and fail on anything that can't be read or doesn't match."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SAME_SLACK_NS = 0.002
MODEL_OPTIMISM_NS = 0.010


def run_session(command, script, work, name):
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    with open(log, "w") as out:
        result = subprocess.run([*command, str(path)], stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    problems = []
    if result.returncode != 0:
        problems.append(f"{name}: exit {result.returncode}, see {log}")
    for line in text.splitlines():
        if re.match(r"(\[ERROR|Error)", line):
            problems.append(f"{name}: {line}")
    records = [line.split("\t")[1:] for line in text.splitlines() if line.startswith("view:\t")]
    return records, problems, text


# lef

def lef_session(tech_lef, lef, top):
    return f"""read_lef {{{tech_lef}}}
read_lef {{{lef}}}
set db [ord::get_db]
set tech [$db getTech]
puts "view:\\tdbu\\t[$tech getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {{
  puts "view:\\tlayer\\t[$layer getName]\\t[$layer getType]"
}}
set master [$db findMaster {top}]
if {{$master eq "NULL"}} {{ error "the LEF has no macro {top}" }}
puts "view:\\tmacro\\t[$master getType]\\t[$master getWidth]\\t[$master getHeight]"
foreach mterm [$master getMTerms] {{
  set name [$mterm getName]
  puts "view:\\tpin\\t$name\\t[$mterm getIoType]\\t[$mterm getSigType]"
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "view:\\tshape\\t$name\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "view:\\tobstruction\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
}}
"""


def die_area(def_path):
    units = None
    with open(def_path) as lines:
        for line in lines:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                if units is None:
                    break
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no UNITS and DIEAREA ahead of the components")


def interface_ports(doc):
    ports = {}
    in_ports = False
    for line in Path(doc).read_text().splitlines():
        if line.strip() == "Ports":
            in_ports = True
        elif in_ports and ports and line.strip() and set(line.strip()) == {"-"}:
            break
        found = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\s+(.*)$", line) if in_ports else None
        if found:
            edges = [word for word in found.group(4).split() if word in ("N", "E", "S", "W")]
            if len(edges) != 1:
                raise ValueError(f"{doc}: no single edge for {found.group(1)}")
            ports[found.group(1)] = (found.group(2), int(found.group(3)), edges[0])
    if not ports:
        raise ValueError(f"{doc}: no port table")
    return ports


def expected_pins(ports):
    pins = {}
    for name, (direction, bits, edge) in ports.items():
        names = [name] if bits == 1 else [f"{name}[{index}]" for index in range(bits)]
        for pin in names:
            pins[pin] = ("INPUT" if direction == "in" else "OUTPUT", edge)
    return pins


def edge_layers(pins_tcl):
    layers = dict(re.findall(r"\b(west|east|south|north) \{ set layer (\w+)", Path(pins_tcl).read_text()))
    if set(layers) != {"west", "east", "south", "north"}:
        raise ValueError(f"{pins_tcl}: no layer for each edge")
    return {name[0].upper(): layer for name, layer in layers.items()}


def check_lef(records, die, expected, layers, failures, notes):
    dbu = next(int(record[1]) for record in records if record[0] == "dbu")
    routing = [record[1] for record in records if record[0] == "layer" and record[2] == "ROUTING"]
    macro = next(record for record in records if record[0] == "macro")
    width, height = int(macro[2]), int(macro[3])
    die_width = round((die[2] - die[0]) * dbu)
    die_height = round((die[3] - die[1]) * dbu)
    if (width, height) != (die_width, die_height):
        failures.append(f"lef: outline {width / dbu} x {height / dbu} um, die {die_width / dbu} x {die_height / dbu} um")
    else:
        notes.append(f"lef: outline {width / dbu} x {height / dbu} um equals the DEF's die area")
    if macro[1] != "BLOCK":
        failures.append(f"lef: macro class {macro[1]}, not BLOCK")

    pins = {record[1]: (record[2], record[3]) for record in records if record[0] == "pin"}
    shapes = {}
    for record in records:
        if record[0] == "shape":
            shapes.setdefault(record[1], []).append((record[2], *map(int, record[3:7])))
    signal = {name for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - signal):
        failures.append(f"lef: port {name} missing")
    for name in sorted(signal - set(expected)):
        failures.append(f"lef: port {name} is not in the interface")
    placed = 0
    for name in sorted(set(expected) & signal):
        direction, edge = expected[name]
        if pins[name][0] != direction:
            failures.append(f"lef: port {name} is {pins[name][0]}, the interface says {direction}")
        on_edge = {"W": lambda s: s[1] == 0, "E": lambda s: s[3] == width,
                   "S": lambda s: s[2] == 0, "N": lambda s: s[4] == height}[edge]
        if any(shape[0] == layers[edge] and on_edge(shape) for shape in shapes.get(name, [])):
            placed += 1
        else:
            failures.append(f"lef: port {name} has no {layers[edge]} shape on the {edge} edge")
    supplies = sorted(name for name, (direction, use) in pins.items() if use in ("POWER", "GROUND"))
    notes.append(f"lef: {placed} of {len(expected)} ports on their edge and layer, supplies {' '.join(supplies)}")
    for name in supplies:
        used = sorted({shape[0] for shape in shapes.get(name, [])})
        notes.append(f"lef: {name} on {' '.join(used)}")

    top = routing.index("TopMetal1")
    obstructed = {record[1] for record in records if record[0] == "obstruction"}
    for layer in routing[: top + 1]:
        if layer not in obstructed:
            failures.append(f"lef: no obstruction on {layer}")
    free_above = routing[top + 1:]
    for layer in free_above:
        if layer in obstructed:
            failures.append(f"lef: obstruction on {layer}, which the chip routes over the macro")
        for name, pin_shapes in shapes.items():
            if any(shape[0] == layer for shape in pin_shapes):
                failures.append(f"lef: pin {name} has a shape on {layer}")
    free = [layer for layer in free_above if layer not in obstructed]
    notes.append(f"lef: obstructions on {' '.join(layer for layer in routing if layer in obstructed)}, "
                 f"none on {' '.join(free) or 'any layer above TopMetal1'}")
    return {name: pins[name][0] for name in signal}


def check_gds(path, top, die, failures, notes):
    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        failures.append(f"gds: {path} can't be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        failures.append(f"gds: top cells {' '.join(tops)}, not {top} alone")
        return
    box = layout.top_cell().dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    if any(abs(edge - limit) > 0.0005 for edge, limit in zip(outline, die)):
        failures.append(f"gds: {top} spans {outline} um, the die {tuple(die)} um")
    else:
        notes.append(f"gds: top cell {top} spans the die, {len(list(layout.each_cell()))} cells")


# timing sessions

PORT_DUMP = """foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $ports {
    puts "view:\\tport\\t[get_full_name $port]\\t$direction\\t[get_property $port slack_max]\\t[get_property $port slack_min]"
  }
}
"""


def flat_session(libs, top, netlist, spef, sdc, crossings):
    script = "".join(f"read_liberty {{{lib}}}\n" for lib in libs)
    script += f"""read_verilog {{{netlist}}}
link_design {top}
read_spef {{{spef}}}
read_sdc {{{sdc}}}
puts "view:\\thelper\\t[llength [info commands at_mean_arrival]][llength [info commands mean_clock_arrival]]"
report_parasitic_annotation -report_unannotated
""" + PORT_DUMP
    if crossings:
        script += """foreach {launch capture} {clk_cfg clk_core clk_core clk_cfg} {
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \\
      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    puts "view:\\tcrossing\\t$launch\\t$capture\\t[get_full_name [get_property $end startpoint]]\\t[get_full_name [get_property $end endpoint]]\\t[get_property $end slack]"
  }
}
"""
    return script


def model_wrapper(top, directions):
    buses = {}
    for name, direction in directions.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"module {top}_chip ({', '.join(sorted(buses))});"]
    for base, (direction, indexes) in sorted(buses.items()):
        width = f"[{max(indexes)}:{min(indexes)}] " if indexes else ""
        lines.append(f"  {'input' if direction == 'INPUT' else 'output'} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  {top} u_{top} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def model_session(libs, top, model, wrapper, sdc):
    script = "".join(f"read_liberty {{{lib}}}\n" for lib in [*libs, model])
    script += f"""read_verilog {{{wrapper}}}
link_design {top}_chip
read_sdc {{{sdc}}}
""" + PORT_DUMP
    return script


def slack(text):
    return None if text in ("INF", "-INF", "") or abs(float(text)) > 1e20 else float(text)


def port_slacks(records):
    return {record[1]: (record[2], slack(record[3]), slack(record[4])) for record in records if record[0] == "port"}


def constant_ports(sdc):
    names = set()
    for line in Path(sdc).read_text().splitlines():
        found = re.match(r"set_case_analysis \S+ \[get_ports \{?([^\]}]*)\}?\]", line)
        if found:
            names.update(found.group(1).split())
    return names


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def crossing_entry(start, entries):
    instance = start.rsplit("/", 1)[0] if "/" in start else start
    base = re.sub(r"(\[\d+\])?\$.*$", "", instance)
    for entry in entries:
        if base in entry["from"]:
            return entry
    return None


def ns(value):
    return "--" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level: top cell, macro and prefix of the views")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--lef", type=Path, help="default: VIEWS/TOP.lef")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--pins", default="flow/pins.tcl")
    parser.add_argument("--config", help="default: signoff/TOP.toml")
    parser.add_argument("--table", type=Path, help="run record to write, e.g. runs/views_timing.rst")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--only", default="lef,gds,netlist,timing", help="comma-separated parts")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    views = args.views
    top = args.top
    lef = args.lef or views / f"{top}.lef"
    args.config = args.config or f"signoff/{top}.toml"
    parts = set(args.only.split(","))
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    notes = []
    libs = {"slow": args.slow_libs.split(), "fast": args.fast_libs.split()}

    needed = [lef]
    if "gds" in parts:
        needed.append(views / f"{top}.gds")
    if parts & {"netlist", "timing"}:
        needed += [views / f"{top}.v", views / f"{top}.spef"]
    if "timing" in parts:
        needed += [views / f"{top}_{corner}.lib" for corner in CORNERS]
        needed += [views / f"{top}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
        needed += [views / f"{top}_{mode}_{corner}.slacks" for mode in MODES for corner in CORNERS]
    missing = [str(path) for path in needed if not Path(path).is_file()]
    if missing:
        print("check_views: missing " + " ".join(missing))
        return 1

    expected = expected_pins(interface_ports(args.interface))
    layers = edge_layers(args.pins)
    die = die_area(args.def_path)

    records, problems, _ = run_session(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"],
                                       lef_session(args.tech_lef, lef, top), args.out, "lef")
    failures += problems
    directions = {}
    if any(record[0] == "macro" for record in records):
        directions = check_lef(records, die, expected, layers, failures, notes)
    else:
        failures.append("lef: the session read no macro back")

    sessions = {}
    if parts & {"netlist", "timing"}:
        sta = ["sta", "-no_init", "-no_splash", "-exit"]
        wrapper = args.out / f"{top}_chip.v"
        wrapper.write_text(model_wrapper(top, directions))
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for corner in CORNERS:
                for mode in MODES if "timing" in parts else ("func",):
                    script = flat_session(libs[corner], top, views / f"{top}.v", views / f"{top}.spef",
                                          views / f"{top}_{mode}_{corner}.sdc", mode == "func")
                    jobs[("flat", mode, corner)] = pool.submit(run_session, sta, script, args.out, f"flat_{mode}_{corner}")
                if "timing" in parts:
                    script = model_session(libs[corner], top, views / f"{top}_{corner}.lib", wrapper,
                                           views / f"{top}_func_{corner}.sdc")
                    jobs[("model", "func", corner)] = pool.submit(run_session, sta, script, args.out, f"model_{corner}")
            for key, job in jobs.items():
                records, problems, text = job.result()
                failures += problems
                sessions[key] = (records, text)

    if "netlist" in parts:
        records, text = sessions[("flat", "func", "slow")]
        netlist = {record[1]: record[2].upper() for record in records if record[0] == "port"}
        clocks = {name for name in directions if name.startswith("clk_")}
        for name in sorted(set(directions) - set(netlist)):
            failures.append(f"netlist: LEF port {name} missing")
        for name in sorted(set(netlist) - set(directions)):
            failures.append(f"netlist: port {name} is not in the LEF")
        for name in sorted(set(netlist) & set(directions)):
            if netlist[name] != directions[name]:
                failures.append(f"netlist: port {name} is {netlist[name]}, {directions[name]} in the LEF")
        notes.append(f"netlist: {len(netlist)} ports, {len(clocks)} of them clocks, against {len(directions)} LEF signal pins")
        found = re.search(r"Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text)
        if not found:
            failures.append("spef: no parasitic annotation report")
        else:
            pins = sorted({group_of(line.strip()) for line in found.group(2).splitlines()})
            notes.append(f"spef: {found.group(1)} drivers without parasitics" + (f", on {' '.join(pins)}" if pins else ""))
        strangers = sorted(set(re.findall(r"instance (\S+):\S+ not found", text)))
        if strangers:
            notes.append(f"spef: instances that the netlist lacks: {' '.join(strangers)}")

    if "gds" in parts:
        check_gds(views / f"{top}.gds", top, die, failures, notes)

    if "timing" in parts:
        timing(args, sessions, failures, notes)

    for line in notes:
        print(line)
    for line in failures:
        print("FAIL " + line)
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} problems)")
    return 1 if failures else 0


def timing(args, sessions, failures, notes):
    views = args.views
    entries = tomllib.loads(Path(args.config).read_text()).get("crossing", [])
    standalone_rows = []
    model_rows = []
    crossing_rows = []
    unconstrained = []
    bounded_ports = {name: entry for entry in entries if "func" in entry.get("modes", ["func"])
                     for name in entry["from"] if "." not in name}
    for mode in MODES:
        for corner in CORNERS:
            records, _ = sessions[("flat", mode, corner)]
            helper = next((record[1] for record in records if record[0] == "helper"), None)
            if helper != "00":
                failures.append(f"sdc {mode} {corner}: the sign-off helper is defined after reading the stand-alone SDC")
            flat = port_slacks(records)
            signed = {}
            for line in (views / f"{args.top}_{mode}_{corner}.slacks").read_text().splitlines():
                name, setup, hold = line.split("\t")
                signed[name] = (slack(setup), slack(hold))
            largest = 0.0
            for name, (setup, hold) in signed.items():
                if name not in flat:
                    failures.append(f"sdc {mode} {corner}: port {name} not timed")
                    continue
                for side, before, after in (("setup", setup, flat[name][1]), ("hold", hold, flat[name][2])):
                    if (before is None) != (after is None):
                        failures.append(f"sdc {mode} {corner}: {name} {side} {ns(before)} signed off, {ns(after)} stand-alone")
                    elif before is not None:
                        largest = max(largest, abs(after - before))
            if largest > SAME_SLACK_NS:
                failures.append(f"sdc {mode} {corner}: port slacks move by up to {largest:.4f} ns from the signed-off ones")
            standalone_rows.append((mode, corner, len(signed), f"{largest:.4f}"))

    for corner in CORNERS:
        flat = port_slacks(sessions[("flat", "func", corner)][0])
        model = port_slacks(sessions[("model", "func", corner)][0])
        constant = constant_ports(views / f"{args.top}_func_{corner}.sdc")
        groups = {}
        for name, (direction, setup, hold) in flat.items():
            if name in constant or name.startswith("clk_"):
                continue
            if name not in model:
                failures.append(f"model {corner}: port {name} missing")
                continue
            groups.setdefault(group_of(name), []).append(name)
            for side, index in (("setup", 1), ("hold", 2)):
                reference, modelled = flat[name][index], model[name][index]
                if reference is not None and modelled is None:
                    unconstrained.append((corner, name, side))
                elif name in bounded_ports:
                    continue
                elif reference is not None and modelled - reference > MODEL_OPTIMISM_NS:
                    failures.append(f"model {corner}: {name} {side} slack {modelled:.3f} against {reference:.3f} flat")
        for group, names in sorted(groups.items()):
            row = [corner, group + ("[*]" if len(names) > 1 or names[0] != group else "")]
            for index in (1, 2):
                reference = worst(flat[name][index] for name in names)
                modelled = worst(model[name][index] for name in names)
                row += [ns(reference), ns(modelled),
                        ns(modelled - reference) if reference is not None and modelled is not None else "--"]
            model_rows.append(row)

        for name, entry in sorted(bounded_ports.items()):
            if name in flat and name in model:
                crossing_rows.append((corner, name, entry["scheme"], "from the port", ns(flat[name][1]),
                                      f"{ns(model[name][1])}, from the clock pin"))
        found = {}
        for record in sessions[("flat", "func", corner)][0]:
            if record[0] != "crossing":
                continue
            launch, capture, start, end, value = record[1:6]
            entry = crossing_entry(start, entries)
            key = (" ".join(entry["from"]) if entry else "(no [[crossing]] entry)", entry["scheme"] if entry else "--",
                   f"{launch} to {capture}")
            count, least = found.get(key, (0, None))
            found[key] = (count + 1, slack(value) if least is None else min(least, slack(value)))
        for (names, scheme, direction), (count, least) in sorted(found.items()):
            crossing_rows.append((corner, names, scheme, f"{count}, {direction}", ns(least), "none"))
        if not found:
            failures.append(f"crossings {corner}: no bounded path found between the clocks")

    for corner, name, side in unconstrained:
        failures.append(f"model {corner}: {name} {side} timed flat but not in the model")
    notes.append("timing: stand-alone SDC against signed-off slacks, largest move "
                 + ", ".join(f"{mode} {corner} {value} ns" for mode, corner, _, value in standalone_rows))
    notes.append(f"timing: {len(model_rows)} port groups compared between model and flat layout")
    if args.table:
        write_table(args, standalone_rows, model_rows, crossing_rows, failures)


def write_table(args, standalone_rows, model_rows, crossing_rows, failures):
    views = args.views
    lines = [
        "Hand-off views read back",
        "========================",
        "",
        f"Generated by scripts/check_views.py (``make check-views``) from {views}; rerun it rather than edit this file.",
        "",
        "Stand-alone constraints",
        "-----------------------",
        "",
        "Each stand-alone SDC is read on the flat layout (final netlist and SPEF) in OpenSTA without the sign-off",
        "helper, and the worst setup and hold slack of every port is compared with the slack that the signed-off",
        f"SDC gave in the session that wrote it. The check allows {SAME_SLACK_NS} ns, for the rounding of the written delays.",
        "",
        *table(("mode", "corner", "ports", "largest move (ns)"), standalone_rows),
        "Timing models against the flat layout",
        "-------------------------------------",
        "",
        "Worst port slack in ns under the functional constraints of each corner, on the flat layout and on the",
        "timing model instantiated in an otherwise empty top. A positive difference means the model is optimistic,",
        f"and more than {MODEL_OPTIMISM_NS} ns of it fails the check, except at the reset pins (see the crossings below).",
        "Ports held by case analysis and the clocks are left out.",
        "",
        *table(("corner", "port", "setup flat", "setup model", "difference", "hold flat", "hold model", "difference"),
               model_rows),
        "Crossings left out of the models",
        "--------------------------------",
        "",
        f"The crossings of {args.config} are bounded by set_max_delay -ignore_clock_latency. Those between",
        "clk_cfg and clk_core lie inside the block and have no arc in a timing model. The reset pins' bound is",
        "written into the model as a check against the clock pin, which takes the clock insertion off the path,",
        "so the model reads it optimistic by about that insertion and the check leaves these two ports out of the",
        "comparison above. Every bound below stays the block's own, with the worst slack of the flat layout.",
        "",
        *table(("corner", "crossing", "scheme", "bounded paths", "worst slack flat", "in the model"), crossing_rows),
        "Not covered",
        "-----------",
        "",
        "The models are written from the functional constraints, so scan shift is compared only between the",
        f"stand-alone and the signed-off SDC. Every figure comes from the nominal extraction in {args.top}.spef, not from",
        "the sign-off command's own extraction at each corner.",
        "",
        "Outcome",
        "-------",
        "",
    ]
    if failures:
        lines += ["The check failed:", ""] + [f"* {line}" for line in failures] + [""]
    else:
        lines += ["Every view was read and every comparison above was within its limit.", ""]
    args.table.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
