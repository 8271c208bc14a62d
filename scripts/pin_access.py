#!/usr/bin/env python3
"""Share of each routing layer that pin-access wires take, per global-routing cell, in a routed DEF."""

import argparse
import collections
import re

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=7.2, help="global-routing cell in um")
    parser.add_argument("--short", type=float, default=3.78, help="longest pin-access wire in um (one row)")
    args = parser.parse_args()

    usage = collections.defaultdict(float)
    in_nets = False
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+) ((?:\( [^)]* \) ?)+)", line):
                layer = match.group(1)
                start = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2)):
                    if start is None:
                        start = (int(x), int(y))
                        continue
                    end = (start[0] if x == "*" else int(x), start[1] if y == "*" else int(y))
                    length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / 1000
                    if length < args.short:
                        cell = (int(start[0] / 1000 // args.gcell), int(start[1] / 1000 // args.gcell))
                        usage[layer, cell] += length
                    start = end
    if not in_nets:
        raise SystemExit(f"pin_access: no NETS section in {args.def_file}")

    print("layer   cells   p50   p90   p99   max")
    for layer, pitch in PITCH.items():
        capacity = args.gcell / pitch * args.gcell
        shares = sorted(value / capacity for (name, _), value in usage.items() if name == layer)
        if not shares:
            raise SystemExit(f"pin_access: no short wires on {layer}")
        count = len(shares)
        print(f"{layer}  {count:6d}  {shares[count // 2]:.2f}  {shares[int(count * .9)]:.2f}  "
              f"{shares[int(count * .99)]:.2f}  {shares[-1]:.2f}")


if __name__ == "__main__":
    main()
