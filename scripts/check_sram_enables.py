#!/usr/bin/env python3
"""Runs every bench of a sign-off configuration that holds the design's top, each of its runs, in the
simulator with the SRAM enable checker bound in (tests/checkers/cfr_sram_enable_check.sv), on the
configuration's RTL or on a netlist. A run passes when the bench passes and the checker's summary
line shows kernel and delay-line enable pins bound and none high at the first edge after a core
reset fell. Unit benches, whose sources instantiate no top, hold no SRAM and are listed as such."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from simulate import run_bench

SUMMARY = re.compile(r"^cfr_sram_enable_check: (\d+) kernel and (\d+) delay-line enable pins, core reset from the "
                     r"(sequencer|pin model), (\d+) core resets, (\d+) pin checks, (\d+) high$")
SHOWN = 6


def benches(config):
    """The main bench of the configuration's design file and its extra benches, as (top, files, runs)."""
    design = json.load(open(config["design"]))
    bench = design["bench"]
    for key in ("defines", "inc"):
        if bench.get(key):
            sys.exit(f"check_sram_enables: the bench's {key} are not passed on by this script")
    period = design["clocks"][0]["period_ns"]
    found = [(bench["top"], bench["files"], bench["plusargs"])]
    for extra in config.get("extra_bench", []):
        if extra.get("defines") or extra.get("inc"):
            sys.exit(f"check_sram_enables: the defines or includes of {extra['top']} are not passed on")
        found.append((extra["top"], extra["files"], extra.get("plusargs", [""])))
    return design, period, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration")
    parser.add_argument("--checker", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, help="a netlist in place of the configuration's RTL")
    parser.add_argument("--tree", default=".", type=Path,
                        help="a copy of the tree that holds the RTL and bench files of the configuration")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    config = tomllib.load(open(args.config, "rb"))
    design, period, found = benches(config)
    design_files = [str(args.netlist)] if args.netlist else [str(args.tree / name) for name in design["files"]]
    missing = [name for name in design_files + [str(args.checker)] if not Path(name).is_file()]
    if missing:
        sys.exit(f"check_sram_enables: missing {' '.join(missing)}")

    top_name = design["top"]
    holds_top = re.compile(rf"^\s*{top_name}\s+(#\s*\(|[A-Za-z_]\w*\s*\()", re.MULTILINE)
    failed = False
    runs = resets = checks = 0
    for top, files, plusargs in found:
        files = [str(args.tree / name) for name in files]
        missing = [name for name in files if not Path(name).is_file()]
        if missing:
            print(f"check_sram_enables: {top}: missing {' '.join(missing)}")
            failed = True
            continue
        if not any(holds_top.search(Path(name).read_text()) for name in files):
            print(f"{top}: holds no {top_name} and no SRAM, not run")
            continue
        for plusarg in plusargs:
            name = plusarg.replace("+", "").replace(" ", ",") or "default"
            log = args.out / f"{top}.{name}.log"
            sources = design_files + files + [str(args.checker)]
            bench_passed, lines = run_bench(args.simulator, sources, top, log,
                                            [f"-DCFR_TOP={top_name}", *plusarg.split(), f"+period_ns={period}"],
                                            last=None)
            summary = [SUMMARY.match(line) for line in lines]
            summary = [match for match in summary if match]
            errors = [line for line in lines if "cfr_sram_enable_check:" in line and not SUMMARY.match(line)]
            passes = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
            verdict = "pass"
            if len(summary) != 1:
                verdict = f"{len(summary)} summary lines of the checker, expected 1"
            else:
                kernel, delay, source, falls, pins, high = summary[0].groups()
                runs += 1
                resets += int(falls)
                checks += int(pins)
                if int(kernel) == 0 or int(delay) == 0:
                    verdict = "no kernel or no delay-line enable pin bound"
                elif int(high) or errors:
                    verdict = f"{high} enable pins high at the first edge after a core reset fell"
                elif not (bench_passed and passes):
                    verdict = "the bench failed"
                else:
                    verdict = (f"pass: {kernel} kernel and {delay} delay-line pins, {falls} core resets, "
                               f"{pins} pin checks, reset from the {source}")
            print(f"{top} {name}: {verdict}")
            for line in errors[:SHOWN]:
                print(f"  {line}")
            if len(errors) > SHOWN:
                print(f"  ... {len(errors) - SHOWN} more, see {log}")
            if not verdict.startswith("pass"):
                print(f"  see {log}")
                failed = True

    if runs == 0:
        print(f"check_sram_enables: no run of a bench that holds {top_name}")
        failed = True
    print("SRAM ENABLES FAIL" if failed else
          f"SRAM ENABLES PASS: {runs} runs, {resets} core resets, {checks} enable pins checked")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
