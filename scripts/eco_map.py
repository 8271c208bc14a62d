"""Map of an engineering change order: the macros, the cells that the patch added and the cells
that it removed, drawn as SVG from the start and final DEFs. A metal-only change marks the spare
cells that it used and draws the wires of the nets that it routed again."""

import argparse
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO = re.compile(r"^MACRO (\S+)")
NET = re.compile(r"^\s*- (\S+) ")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) [^)]*\) \( (-?\d+|\*) (-?\d+|\*) [^)]*\)")
SPARE = re.compile(r"^spare_\d+_\d+_\d+$")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")


def read_sizes(paths):
    sizes, cell = {}, None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                if match := MACRO.match(line):
                    cell = match.group(1)
                elif cell and (match := SIZE.match(line)):
                    sizes[cell] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = die = None
    cells = {}
    with open(path) as stream:
        for line in stream:
            if match := UNITS.match(line):
                units = int(match.group(1))
            elif match := DIEAREA.match(line):
                die = tuple(map(int, match.groups()))
            elif match := COMPONENT.match(line):
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or not cells:
        sys.exit(f"eco_map: {path} lacks UNITS, DIEAREA or placed components")
    return units, die, cells


def read_wires(path, names):
    """Straight segments of the named nets' routing, in database units."""
    wires = {name: [] for name in names}
    net = None
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            if match := NET.match(line):
                net = match.group(1) if match.group(1) in wires else None
            if net is None:
                continue
            for layer, x0, y0, x1, y1 in SEGMENT.findall(line):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                wires[net].append((layer, int(x0), int(y0), int(x1), int(y1)))
    missing = [name for name, segments in wires.items() if not segments]
    if missing:
        sys.exit(f"eco_map: no routing found for {', '.join(missing)} in {path}")
    return wires


def first_column(path):
    """Names in the first column of a table with a header line."""
    with open(path) as stream:
        return [line.split("\t")[0] for line in stream.read().splitlines()[1:] if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--width", type=float, default=1200)
    parser.add_argument("--spares", help="table whose first column names the spare cells used")
    parser.add_argument("--nets", help="table whose first column names the nets routed again")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, start = read_def(args.start)
    _, _, final = read_def(args.final)
    scale = args.width / ((die[2] - die[0]) / units)
    height = (die[3] - die[1]) / units * scale

    def box(master, x, y, orient, colour, minimum=0.0):
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        left = (x - die[0]) / units * scale
        top = height - ((y - die[1]) / units + h) * scale
        w, h = max(w * scale, minimum), max(h * scale, minimum)
        return f'<rect x="{left:.1f}" y="{top:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{colour}"/>'

    filler = lambda name: name.startswith("FILLER")
    shapes = [f'<rect width="{args.width:.0f}" height="{height:.0f}" fill="#202020"/>']
    for name, (master, x, y, orient) in final.items():
        if master.startswith("RM_IHPSG13"):
            shapes.append(box(master, x, y, orient, "#707070"))
    removed = [(n, c) for n, c in start.items() if n not in final and not filler(n)]
    added = [(n, c) for n, c in final.items() if n not in start and not filler(n)]
    for _, cell in removed:
        shapes.append(box(*cell, "#40a0ff", 3.0))
    for _, cell in added:
        shapes.append(box(*cell, "#ff4040", 3.0))
    notes = ""
    if args.spares and args.nets:
        used = {name for name in first_column(args.spares) if SPARE.match(name)}
        for name, cell in final.items():
            if SPARE.match(name) and name not in used:
                shapes.append(box(*cell, "#608060", 2.0))
        colours = {"Metal1": "#c0c0c0", "Metal2": "#40a0ff", "Metal3": "#40d040", "Metal4": "#ffb000",
                   "Metal5": "#ff60ff"}
        wires = read_wires(args.final, first_column(args.nets))
        for segments in wires.values():
            for layer, x0, y0, x1, y1 in segments:
                points = [((x - die[0]) / units * scale, height - (y - die[1]) / units * scale)
                          for x, y in ((x0, y0), (x1, y1))]
                shapes.append(f'<line x1="{points[0][0]:.1f}" y1="{points[0][1]:.1f}" x2="{points[1][0]:.1f}" '
                              f'y2="{points[1][1]:.1f}" stroke="{colours.get(layer, "#ffffff")}" stroke-width="1.5"/>')
        for name in sorted(used):
            if name not in final:
                sys.exit(f"eco_map: spare cell {name} is not in {args.final}")
            shapes.append(box(*final[name], "#ff4040", 4.0))
        notes = (f", {len(used)} spare cells used (red), the other spares (green), {len(wires)} nets routed "
                 f"again (Metal2 blue, Metal3 green, Metal4 orange, Metal5 magenta)")
    text = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width:.0f}" height="{height:.0f}">\n'
            f'<!-- written by scripts/eco_map.py: {len(added)} cells added (red), {len(removed)} removed (blue), '
            f'SRAMs in grey{notes} -->\n' + "\n".join(shapes) + "\n</svg>\n")
    with open(args.svg, "w") as stream:
        stream.write(text)
    print(f"eco_map: {len(added)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
