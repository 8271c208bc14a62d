#!/usr/bin/env python3
"""Holds the floorplan and placed DEFs and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

KERNEL = "RM_IHPSG13_1P_256x48_c2_bm_bist"
DELAY = "RM_IHPSG13_2P_256x32_c2_bm_bist"
UTILIZATION = (62.0, 64.0)
ASPECT = (1.8, 2.2)
MAX_DIE_MM2 = 7.0
CHANNEL = 40.0
HALO_X = 20.0
HALO_Y = 7.56
CAPTURE_BAND = 24.0
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = {"Metal2", "Metal3"}
SIDES = {
    "west": ["s_axis_*"],
    "east": ["m_axis_*"],
    "north": ["clk_*", "rst_*", "win_strobe", "cfg_*"],
    "south": ["test_mode", "scan_*"],
}
SETTINGS = {
    "MIN_ROUTING_LAYER": {"Metal1", "Metal2"},
    "MAX_ROUTING_LAYER": {"Metal5"},
    "CFR_START_UTILIZATION": {"63"},
    "CFR_ASPECT_RATIO": {"2"},
}


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        self.die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y = float(x) / self.dbu, float(y) / self.dbu
            self.rows.append((x, y, x + int(count) * float(step) / self.dbu, y + ROW_HEIGHT))
        self.components = []
        for entry in self.section(text, "COMPONENTS"):
            name, master = entry.split()[1:3]
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if found:
                self.components.append((name, master, float(found[1]) / self.dbu, float(found[2]) / self.dbu, found[3]))
            else:
                self.components.append((name, master, None, None, None))
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layers = set(re.findall(r"\+ LAYER (\S+)", entry))
            self.pins[name] = (place and (float(place[1]) / self.dbu, float(place[2]) / self.dbu), layers, "USE SIGNAL" in entry)
        self.soft = [[float(v) / self.dbu for v in box] for box in
                     re.findall(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
        self.nets = [re.findall(r"\( (\S+) (\S+) \)", entry) for entry in self.section(text, "NETS")]
        special = "\n".join(self.section(text, "SPECIALNETS"))
        routed = "\n".join(self.section(text, "NETS"))
        self.layers = set(re.findall(r"(?:ROUTED|NEW|LAYER) (\w+)", special + routed))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", routed))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in found[1].split(";") if entry.strip().startswith("-")] if found else []


def sizes(masters):
    """Width and height of each master, from the kit's LEF files."""
    found = {}
    folders = [Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef",
               Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"]
    for lef in [folder / "sg13g2_stdcell.lef" for folder in folders[:1]] + [folders[1] / f"{m}.lef" for m in (KERNEL, DELAY)]:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE (\S+) BY (\S+) ;", lef.read_text(), re.S | re.M):
            found[name] = (float(width), float(height))
    missing = sorted(set(masters) - found.keys())
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing)}")
    return found


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if found:
            values[found[1]] = found[2].strip()
    return values


def box(component, size):
    name, master, x, y, orient = component
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def matches(patterns, name):
    bare = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), bare) for pattern in patterns)


def check(floorplan, placed, config):
    misses = []
    size = sizes({c[1] for c in floorplan.components + placed.components})
    # rows beside a narrow pin gap are cut away, so the macros on the core edges bound the core too
    edges = placed.rows + [box(c, size) for c in placed.components if c[1] in (KERNEL, DELAY) and c[2] is not None]
    core = (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2

    # outline and start utilization
    die_width, die_height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    if die_width * die_height / 1e6 > MAX_DIE_MM2:
        misses.append(f"die {die_width * die_height / 1e6:.3f} mm2, over {MAX_DIE_MM2}")
    if not ASPECT[0] <= core_width / core_height <= ASPECT[1]:
        misses.append(f"core {core_width:.1f} x {core_height:.1f} um is not about 2:1 with the long side west-east")
    area = sum(size[c[1]][0] * size[c[1]][1] for c in floorplan.components)
    utilization = 100 * area / (core_width * core_height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        misses.append(f"start utilization {utilization:.1f}%, outside {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%")

    # macros: rows, orientation, halves and halos
    macros = [c for c in placed.components if c[1] in (KERNEL, DELAY) and c[2] is not None]
    if len(macros) != sum(c[1] in (KERNEL, DELAY) for c in floorplan.components) or not macros:
        misses.append("the placed layout lacks macros of the floorplan")
    for macro in macros:
        name, master = macro[0], macro[1]
        left, bottom, right, top = box(macro, size)
        stage = re.search(r"u_stage(\d+)\W", name)
        cpg = re.search(r"g_cpg\D*(\d+)", name)
        half = "west" if (left + right) / 2 < middle_x else "east"
        if not stage or {"1": "west", "2": "east"}.get(stage[1]) != half:
            misses.append(f"{name} lies in the {half} half")
        if master == KERNEL and cpg and int(cpg[1]) < 4:
            row = "south" if int(cpg[1]) < 2 else "north"
            if row == "south" and (abs(bottom - core[1]) > 1e-3 or macro[4] != "FS"):
                misses.append(f"{name} is not on the south core edge in MX ({macro[4]})")
            if row == "north" and (abs(top - core[3]) > 1e-3 or macro[4] != "N"):
                misses.append(f"{name} is not on the north core edge in R0 ({macro[4]})")
        if (master == DELAY or cpg and int(cpg[1]) >= 4) and abs((bottom + top) / 2 - middle_y) > ROW_HEIGHT:
            misses.append(f"{name} is off the horizontal centre line")
        if master == KERNEL and cpg and int(cpg[1]) >= 4:
            beside = [d for d in macros if d[1] == DELAY and re.search(rf"u_stage{stage[1] if stage else ''}\W", d[0])]
            if macro[4] != "W" or not any(abs(left - box(d, size)[2] - CHANNEL) < 1e-3 for d in beside):
                misses.append(f"{name} is not turned R90 one channel east of its stage's delay SRAM")
        halo = (left - HALO_X + 1e-3, bottom - HALO_Y + 1e-3, right + HALO_X - 1e-3, top + HALO_Y - 1e-3)
        if any(overlaps(row, halo) for row in placed.rows):
            misses.append(f"rows reach into the halo of {name}")
        for other in macros:
            if other is not macro and overlaps(box(other, size), (left - CHANNEL + 1e-3, bottom, right + CHANNEL - 1e-3, top)):
                misses.append(f"{name} and {other[0]} leave less than a {CHANNEL:g} um channel")
    unplaced = [c[0] for c in placed.components if c[2] is None]
    if unplaced:
        misses.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    cells = [c for c in placed.components if c[1] not in (KERNEL, DELAY) and c[2] is not None]
    for macro in macros:
        left, bottom, right, top = box(macro, size)
        halo = (left - HALO_X, bottom - HALO_Y, right + HALO_X, top + HALO_Y)
        inside = [c[0] for c in cells if overlaps(box(c, size), halo)]
        if inside:
            misses.append(f"{len(inside)} cells in the halo of {macro[0]}, such as {inside[0]}")

    # read data captured in the band beyond each macro's pin edge
    where = {c[0]: c for c in placed.components}
    captured = 0
    for pins in placed.nets:
        source = [(name, pin) for name, pin in pins if name in where and where[name][1] in (KERNEL, DELAY) and "DOUT" in pin]
        for name, pin in pins if source else ():
            flop = where.get(name)
            if flop and pin == "D" and re.match(r"sg13g2_s?dfrbp", flop[1]):
                macro = where[source[0][0]]
                left, bottom, right, top = box(macro, size)
                cell = box(flop, size)
                if macro[4] == "W":
                    # a turned SRAM faces east, beyond the side halo
                    gap = cell[0] - right
                    band = HALO_X + CAPTURE_BAND
                    outside = cell[1] < bottom - 1e-3 or cell[3] > top + 1e-3
                else:
                    gap = cell[1] - top if macro[4] == "FS" else bottom - cell[3]
                    band = CAPTURE_BAND
                    outside = cell[0] < left - 1e-3 or cell[2] > right + 1e-3
                captured += 1
                if not -1e-3 <= gap <= band or outside:
                    misses.append(f"{name} captures {source[0][0]}/{source[0][1]} away from its pin edge")

    # soft blockages over every channel between macros side by side
    for one in macros:
        for other in macros:
            a, b = box(one, size), box(other, size)
            if a[1] < b[3] and b[1] < a[3] and 0 < b[0] - a[2] <= CHANNEL + 1e-3:
                mouth = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                if not any(s[0] <= mouth[0] + 1e-3 and s[2] >= mouth[2] - 1e-3 and s[1] <= mouth[1] + 1e-3
                           and s[3] >= mouth[3] - 1e-3 for s in placed.soft):
                    misses.append(f"no soft blockage over the channel between {one[0]} and {other[0]}")

    # pin sides
    for name, (place, layers, signal) in placed.pins.items():
        if not signal:
            if "TopMetal2" in layers:
                misses.append(f"supply pin {name} on TopMetal2")
            continue
        side = next((side for side, patterns in SIDES.items() if matches(patterns, name)), None)
        if place is None or side is None:
            misses.append(f"port {name} is {'not placed' if place is None else 'on no planned side'}")
            continue
        x, y = place
        edge = {"west": abs(x - placed.die[0]), "east": abs(x - placed.die[2]),
                "south": abs(y - placed.die[1]), "north": abs(y - placed.die[3])}
        if min(edge, key=edge.get) != side:
            misses.append(f"port {name} is on the {min(edge, key=edge.get)} edge, not the {side}")
        elif side in ("west", "east") and abs(y - middle_y) > core_height / 6:
            misses.append(f"port {name} is not at mid-height")
        if not layers <= SIGNAL_LAYERS:
            misses.append(f"port {name} on {', '.join(sorted(layers - SIGNAL_LAYERS))}")

    # layers and settings
    if "TopMetal2" in placed.layers | floorplan.layers:
        misses.append("shapes on TopMetal2")
    above = placed.signal_layers - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    if above:
        misses.append(f"signal wires on {', '.join(sorted(above))}")
    for key, allowed in SETTINGS.items():
        if config.get(key) not in allowed:
            misses.append(f"flow setting {key} is {config.get(key)}, not {' or '.join(sorted(allowed))}")

    # scan flops
    plain = [c[0] for c in placed.components if re.fullmatch(r"sg13g2_dfrbpq?_\d", c[1])]
    if plain:
        misses.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    print(f"start utilization {utilization:.1f}%, core {core_width:.1f} x {core_height:.1f} um, "
          f"die {die_width * die_height / 1e6:.3f} mm2, {len(macros)} macros, {captured} capture flops, {len(placed.pins)} pins")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status 1 marks a miss, 2 an input that can't be read.")
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    args = parser.parse_args()
    try:
        misses = check(Layout(args.floorplan), Layout(args.placed), settings(args.config))
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print("FLOORPLAN FAIL" if misses else "FLOORPLAN PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
