"""Compares a rebuilt release layout with the figures of its release record."""

import argparse
import re
import sys
from pathlib import Path

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
SITE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")
WIRE = re.compile(r"^Total wire length = (\d+) um\.")
SLACK = re.compile(r"^(setup|hold) wns (-?[\d.]+) ns")


def read_def(path, site_height):
    """Die area and the area that the rows span, in um2."""
    units = die = None
    rows = []
    with open(path) as stream:
        for line in stream:
            if match := UNITS.match(line):
                units = int(match.group(1))
            elif match := DIEAREA.match(line):
                die = tuple(map(int, match.groups()))
            elif match := ROW.match(line):
                x, y, count, _, step, _ = map(int, match.groups())
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or not rows:
        sys.exit(f"check_release_layout: {path} lacks UNITS, DIEAREA or ROW lines")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    left = min(r[0] for r in rows)
    right = max(r[2] for r in rows)
    bottom = min(r[1] for r in rows)
    top = max(r[1] for r in rows) + site_height * units
    return die_area, (right - left) * (top - bottom) / units ** 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--timing", required=True, help="timing report of the routed stage")
    parser.add_argument("--route-log", required=True, help="log of the detailed route")
    parser.add_argument("--row-height", type=float, default=3.78)
    args = parser.parse_args()

    expected = {}
    for line in Path(args.figures).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"check_release_layout: unparsed line in {args.figures}: {line}")
        expected[fields[0]] = (float(fields[1]), float(fields[2]))

    found = {}
    found["die_area_um2"], found["core_area_um2"] = read_def(args.def_file, args.row_height)
    for line in Path(args.route_log).read_text().splitlines():
        if match := WIRE.match(line):
            found["wire_length_um"] = float(match.group(1))
    for line in Path(args.timing).read_text().splitlines():
        if match := SLACK.match(line):
            found[f"flow_{match.group(1)}_ns"] = float(match.group(2))

    failed = 0
    for name, (value, tolerance) in expected.items():
        if name not in found:
            print(f"check_release_layout: {name} not found in the layout's reports")
            failed += 1
            continue
        limit = tolerance * abs(value) if name.endswith("um2") or name.endswith("um") else tolerance
        state = "ok" if abs(found[name] - value) <= limit else "DIFFERS"
        if state != "ok":
            failed += 1
        print(f"  {name:16s} record {value:<12g} rebuilt {found[name]:<12g} {state}")
    if set(found) - set(expected):
        print(f"check_release_layout: figures without a record value: {', '.join(sorted(set(found) - set(expected)))}")
    print(f"RELEASE LAYOUT {'FAIL' if failed else 'PASS'} {args.def_file}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
