#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from simulate import run_bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a netlist bench in four states")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--bench-dir", default="tests/tb", type=Path, help="folder of the netlist benches, such as a patched copy's")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"check_reset: no netlist {args.netlist}")
        print("RESET FAIL")
        return 1

    log = args.out / "reset.log"
    passed, lines = run_bench(args.simulator, [args.netlist, args.bench_dir / "cfr_reset_tb.sv"], "cfr_reset_tb", log)
    for line in lines:
        if line.startswith("cfr_reset_tb:"):
            print(line)
    if not passed:
        print(f"check_reset: see {log}")
    print(f"RESET {'PASS' if passed else 'FAIL'} {args.netlist}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
