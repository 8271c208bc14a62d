#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
FIELD = re.compile(r"^\s*(DIRECTION|USE)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def read_pins(path):
    """Macro name, size and each pin's direction, use and port shapes, from a macro abstract."""
    macro = size = None
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        if match := MACRO.match(line):
            if macro is not None:
                sys.exit(f"compare_lef_pins: {path} holds more than one macro")
            macro = match[1]
        elif match := SIZE.match(line):
            size = (match[1], match[2])
        elif match := PIN.match(line):
            pin = match[1]
            pins[pin] = {"fields": {}, "shapes": set()}
        elif pin is not None and line.strip() == f"END {pin}":
            pin = None
        elif pin is not None and (match := FIELD.match(line)):
            pins[pin]["fields"][match[1]] = match[2]
        elif pin is not None and (match := LAYER.match(line)):
            layer = match[1]
        elif pin is not None and (match := RECT.match(line)):
            pins[pin]["shapes"].add((layer, *(f"{float(value):.3f}" for value in match.groups())))
    if macro is None or size is None or not pins:
        sys.exit(f"compare_lef_pins: {path} has no macro, size or pin")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path, help="abstract of the released macro")
    parser.add_argument("--revision", required=True, type=Path, help="abstract of the new implementation")
    args = parser.parse_args()

    reference = read_pins(args.reference)
    revision = read_pins(args.revision)
    faults = []
    if reference[0] != revision[0]:
        faults.append(f"macro {revision[0]}, released {reference[0]}")
    if reference[1] != revision[1]:
        faults.append(f"size {' x '.join(revision[1])}, released {' x '.join(reference[1])}")
    for name in sorted(set(reference[2]) | set(revision[2])):
        old, new = reference[2].get(name), revision[2].get(name)
        if old is None or new is None:
            faults.append(f"pin {name} only in the {'revision' if old is None else 'released abstract'}")
        elif old["fields"] != new["fields"]:
            faults.append(f"pin {name}: {new['fields']}, released {old['fields']}")
        elif old["shapes"] != new["shapes"]:
            faults.append(f"pin {name}: shapes {sorted(new['shapes'])}, released {sorted(old['shapes'])}")
    for fault in faults:
        print(f"compare_lef_pins: {fault}")
    shapes = sum(len(pin["shapes"]) for pin in revision[2].values())
    print(f"LEF PINS {'FAIL' if faults else 'PASS'}: {len(revision[2])} pins, {shapes} shapes, "
          f"macro {revision[0]} {' x '.join(revision[1])} um")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
