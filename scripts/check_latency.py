#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

from simulate import run_bench

COUNTS = (2, 3, 4, 5)
CONFIGURATIONS = ("bypass", "both_stages", "stage_two_disabled")
LINE = re.compile(r"^latency cpgs (\d+) (\S+) (-?\d+) cycles, peak (\S+) to (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tree", default=".", type=Path, help="tree that holds rtl/ and tests/, such as a patched copy")
    args = parser.parse_args()

    rtl = json.load(open("design.json"))["files"]
    sources = [str(args.tree / name) for name in rtl + ["tests/tb/cfr_tb_host.sv", "tests/tb/cfr_latency_tb.sv"]]

    failed = False
    latencies = set()
    for count in COUNTS:
        log = args.out / f"cpgs{count}.log"
        passed, lines = run_bench(args.simulator, sources, "cfr_latency_tb", log,
                                  ["-G", f"CPGS_PER_STAGE={count}"])
        seen = []
        for line in lines:
            match = LINE.match(line)
            if match:
                print(line)
                latencies.add(int(match[3]))
                seen.append(match[2])
        if not passed:
            print(f"check_latency: the bench failed at {count} CPGs, see {log}")
            failed = True
        if sorted(seen) != sorted(CONFIGURATIONS):
            print(f"check_latency: {log} gives configurations {seen}, expected {list(CONFIGURATIONS)}")
            failed = True

    if len(latencies) != 1:
        print(f"check_latency: latencies differ: {sorted(latencies)}")
        failed = True

    print("LATENCY FAIL" if failed else f"LATENCY PASS {latencies.pop()} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
