"""Layers that an engineering change order touched: the routed wiring of two DEFs, net by net
and layer by layer, the supply nets' wiring, and the cells."""

import argparse
import re
import sys
from collections import defaultdict

NET = re.compile(r"^\s*- (\S+)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?\s*$")


def read(path):
    """Wiring shapes of every net by layer, the supply nets' text, and the components."""
    nets, special, cells = {}, [], {}
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                if match := NET.match(line):
                    cells[match.group(1)] = line.split("+", 1)[-1].strip() if "+" in line else line.strip()
            elif section == "special":
                special.append(line)
            elif section == "nets":
                if match := NET.match(line):
                    name = match.group(1)
                    nets[name] = defaultdict(set)
                    continue
                if name is None:
                    sys.exit(f"def_changes: unparsed line in {path}: {line}")
                if match := LAYER.search(line):
                    nets[name][match.group(1)].add(match.group(2))
    return nets, special, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    args = parser.parse_args()

    start_nets, start_special, start_cells = read(args.start)
    final_nets, final_special, final_cells = read(args.final)

    fill = lambda name: name.startswith("FILLER")
    kept = [n for n in start_cells if not fill(n)]
    removed = [n for n in kept if n not in final_cells]
    added = [n for n in final_cells if n not in start_cells and not fill(n)]
    moved = [n for n in kept if n in final_cells and final_cells[n] != start_cells[n]]
    fill_start = sum(map(fill, start_cells))
    fill_final = sum(map(fill, final_cells))

    changed = defaultdict(int)
    nets_changed = set()
    for name in set(start_nets) | set(final_nets):
        before = start_nets.get(name, {})
        after = final_nets.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                changed[layer] += 1
                nets_changed.add(name)

    print(f"cells added {len(added)}, removed {len(removed)}, moved or changed {len(moved)}")
    print(f"filler cells {fill_start} before, {fill_final} after")
    print(f"supply nets' wiring {'unchanged' if start_special == final_special else 'CHANGED'}")
    print(f"nets whose routed wiring changed {len(nets_changed)} "
          f"(of {len(start_nets)} before, {len(final_nets)} after)")
    for layer in sorted(changed):
        print(f"  {layer:8s} {changed[layer]} nets")


if __name__ == "__main__":
    main()
