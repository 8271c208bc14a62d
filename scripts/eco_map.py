"""Map of an engineering change order: the macros, the cells that the patch added and the cells
that it removed, drawn as SVG from the start and final DEFs."""

import argparse
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO = re.compile(r"^MACRO (\S+)")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--width", type=float, default=1200)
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
    text = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width:.0f}" height="{height:.0f}">\n'
            f'<!-- written by scripts/eco_map.py: {len(added)} cells added (red), {len(removed)} removed (blue), '
            f'SRAMs in grey -->\n' + "\n".join(shapes) + "\n</svg>\n")
    with open(args.svg, "w") as stream:
        stream.write(text)
    print(f"eco_map: {len(added)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
