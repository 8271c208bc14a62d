#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
EPSILON = 1e-3
REPORT_LIMIT = 10


class Boxes:
    """Boxes in microns, binned so that a point finds the boxes around it quickly."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[i, j].append((box, item))

    def at(self, x, y):
        return [(box, item) for box, item in self.bins[int(x // BIN), int(y // BIN)]
                if box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON]


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_lef(path):
    """Layers in stack order with type, DC limit and default width, and the fixed vias by name."""
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", body)[1]
        limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers[name] = (kind, limit and float(limit[1]), width and float(width[1]))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1\b", text, re.M | re.S | re.I):
        rectangles = defaultdict(list)
        for layer, rectangle in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for numbers in re.findall(r"RECT\s+([^;]*);", rectangle):
                rectangles[layer].append(tuple(map(float, numbers.split())))
        vias[name] = rectangles
    return layers, vias


def via_from_rule(entry, dbu):
    """Bottom, cut and top rectangles of a via that the DEF generates from a rule."""
    numbers = lambda key, count: [float(v) / dbu for v in re.search(rf"\+ {key}((?:\s+-?\d+){{{count}}})", entry)[1].split()]
    width, height = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = (int(v) for v in re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", entry).groups())
    origin = numbers("ORIGIN", 2) if "+ ORIGIN" in entry else (0.0, 0.0)
    half_x = (columns * width + (columns - 1) * space_x) / 2
    half_y = (rows * height + (rows - 1) * space_y) / 2
    cut = (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)
    bottom, cut_layer, top = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry).groups()
    return {bottom: [(cut[0] - bottom_x, cut[1] - bottom_y, cut[2] + bottom_x, cut[3] + bottom_y)],
            cut_layer: [cut] * (rows * columns),
            top: [(cut[0] - top_x, cut[1] - top_y, cut[2] + top_x, cut[3] + top_y)]}


def section(text, name):
    body = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return [entry for entry in body[1].split(";") if entry.strip().startswith("-")] if body else []


class Grid:
    """The supply wires and vias of a DEF, by net and layer."""

    def __init__(self, path, layers, lef_vias):
        text = Path(path).read_text()
        dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        vias = dict(lef_vias)
        for entry in section(text, "VIAS"):
            name = entry.split()[1]
            if "+ VIARULE" in entry:
                vias[name] = via_from_rule(entry, dbu)
            else:
                shapes = defaultdict(list)
                for layer, *numbers in re.findall(r"\+ RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                    shapes[layer].append(tuple(float(v) / dbu for v in numbers))
                vias[name] = shapes

        self.wires = defaultdict(Boxes)
        self.cuts = defaultdict(Boxes)
        for entry in section(text, "SPECIALNETS"):
            net = entry.split()[1]
            for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                words = part.split()
                layer, width = words[0], float(words[1]) / dbu
                last = None
                for token in re.findall(r"\([^)]*\)|\S+", " ".join(words[2:])):
                    if token.startswith("("):
                        x, y = token[1:-1].split()[:2]
                        point = (last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu)
                        if last and width > 0:
                            self.add_path(net, layer, width, last, point)
                        last = point
                    elif token in vias and last:
                        self.place_via(net, vias[token], last, layers)

    def add_path(self, net, layer, width, start, end):
        half = width / 2
        if start[1] == end[1]:
            box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        else:
            box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        self.wires[net, layer].add(box, width)

    def place_via(self, net, via, point, layers):
        moved = {layer: [(b[0] + point[0], b[1] + point[1], b[2] + point[0], b[3] + point[1]) for b in boxes]
                 for layer, boxes in via.items()}
        cut = [layer for layer in moved if layers.get(layer, ("",))[0] == "CUT"]
        metals = [layer for layer in moved if layers.get(layer, ("",))[0] == "ROUTING"]
        for layer in metals:
            box = bounds(moved[layer])
            self.wires[net, layer].add(box, min(box[2] - box[0], box[3] - box[1]))
        if len(cut) == 1:
            footprint = bounds(moved[cut[0]])
            self.cuts[net, cut[0]].add(footprint, (footprint, len(moved[cut[0]])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="output folder of a sign-off run with ir/ and layout/final.def")
    parser.add_argument("--lef", required=True, type=Path, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    failures = []
    layers, lef_vias = read_lef(args.lef)
    stack = [name for name, (kind, *_) in layers.items() if kind in ("ROUTING", "CUT")]
    files = {net: args.run / "ir" / f"{net}.current.csv" for net in args.nets}
    definition = args.run / "layout" / "final.def"
    missing = [str(path) for path in [*files.values(), definition] if not path.is_file()]
    if missing:
        print(f"check_grid_current: missing {', '.join(missing)}")
        print("GRID CURRENT FAIL")
        return 1
    grid = Grid(definition, layers, lef_vias)

    for net, path in files.items():
        with open(path) as stream:
            rows = list(csv.reader(stream))
        if not rows or [column.strip() for column in rows[0]] != COLUMNS:
            failures.append(f"{path}: the columns are not {', '.join(COLUMNS)}")
            continue

        # a via array that the solver splits over several nodes shares its cuts evenly among them
        nodes = defaultdict(int)
        judged = []
        for number, row in enumerate(rows[1:], 2):
            try:
                lower, upper = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except (ValueError, IndexError):
                failures.append(f"{path}:{number}: cannot read {','.join(row)}")
                continue
            if lower not in stack or upper not in stack:
                failures.append(f"{path}:{number}: layer {lower if lower not in stack else upper} is not in {args.lef.name}")
                continue
            if lower == upper:
                judged.append((lower, (x0, y0), (x1, y1), abs(current) * 1e3, None))
                continue
            below, above = sorted((stack.index(lower), stack.index(upper)))
            cut = stack[below + 1]
            if above != below + 2 or layers[cut][0] != "CUT":
                failures.append(f"{path}:{number}: {lower} and {upper} are not joined by one cut layer")
                continue
            found = grid.cuts[net, cut].at(x0, y0) or grid.cuts[net, cut].at(x1, y1)
            via = found[0][1] if found else None
            if via:
                nodes[net, cut, via[0]] += 1
            judged.append((cut, (x0, y0), None, abs(current) * 1e3, via))

        unlimited = sorted({entry[0] for entry in judged if layers[entry[0]][1] is None}, key=stack.index)
        for layer in unlimited:
            failures.append(f"{net}: {layer} has no DCCURRENTDENSITY in {args.lef.name}")

        # routing limits are in mA per um of width and cut limits in mA per cut, as the kits give them
        worst = {}
        assumed = defaultdict(int)
        over = []
        for layer, start, end, milliamps, via in judged:
            if layer in unlimited:
                continue
            kind, density, default_width = layers[layer]
            if end is None:
                cuts = via[1] / nodes[net, layer, via[0]] if via else 1
                guessed = via is None
                limit = density * cuts
            else:
                horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
                widths = []
                for box, _ in grid.wires[net, layer].at(*start):
                    if box[0] - EPSILON <= end[0] <= box[2] + EPSILON and box[1] - EPSILON <= end[1] <= box[3] + EPSILON:
                        widths.append(box[3] - box[1] if horizontal else box[2] - box[0])
                # cell pins and macro pins are not in the DEF, so they are taken at the layer's minimum width
                guessed = not widths
                limit = density * max(widths or [default_width])
            assumed[layer] += guessed
            ratio = milliamps / limit
            if ratio > worst.get(layer, (0,))[0]:
                worst[layer] = (ratio, milliamps, limit, start)
            if ratio > 1:
                over.append((ratio, layer, milliamps, limit, start, guessed))

        for layer in sorted(worst, key=stack.index):
            ratio, milliamps, limit, (x, y) = worst[layer]
            note = f", {assumed[layer]} at the minimum width or one cut" if assumed[layer] else ""
            print(f"{net:4s} {layer:10s} worst {milliamps:.4f} mA of {limit:.4f} mA ({100 * ratio:.0f}%) at ({x:.2f}, {y:.2f}){note}")
        for ratio, layer, milliamps, limit, (x, y), guessed in sorted(over, reverse=True)[:REPORT_LIMIT]:
            basis = " at the minimum width or one cut" if guessed else ""
            failures.append(f"{net}: {layer} carries {milliamps:.4f} mA at ({x:.2f}, {y:.2f}), over its {limit:.4f} mA{basis}")
        if len(over) > REPORT_LIMIT:
            failures.append(f"{net}: {len(over) - REPORT_LIMIT} more over their limits")

    for failure in failures:
        print(f"check_grid_current: {failure}")
    print("GRID CURRENT FAIL" if failures else "GRID CURRENT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
