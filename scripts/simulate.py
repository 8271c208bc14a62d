import os
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")


def kit_models():
    sram = KIT / "sg13g2_sram" / "verilog"
    cells = KIT / "sg13g2_stdcell" / "verilog"
    memories = [sram / f"{name}.v" for name in SRAMS]
    memories += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                 sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    libraries = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"]
    missing = [str(path) for path in memories + libraries if not path.is_file()]
    if missing:
        sys.exit(f"missing kit models: {' '.join(missing)}")
    options = ["-DFUNCTIONAL", *map(str, memories)]
    for path in libraries:
        options += ["-v", str(path)]
    return options


def run_bench(simulator, sources, top, log, options=(), last="BENCH PASS"):
    """Compiles and runs one bench on the kit's models. It passes when it exits 0 and prints the last line
    expected, or only when it exits 0 if last is None."""
    command = shlex.split(simulator) + kit_models() + list(map(str, sources)) + ["--top", top, *options]
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    lines = Path(log).read_text().splitlines()
    return result.returncode == 0 and (last is None or (bool(lines) and lines[-1] == last)), lines


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a bench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("sources", nargs="+")
    args, options = parser.parse_known_args()
    passed, lines = run_bench(args.simulator, args.sources, args.top, args.log, options)
    print("\n".join(lines[-3:]))
    print(f"{args.top}: {'BENCH PASS' if passed else 'BENCH FAIL'}, see {args.log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
