"""Writes the except list of the sign-off's [frozen] section from the change list of an ECO."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# except list: written by scripts/frozen_except.py from the change list of make eco"
END = "# end of the except list"


def quoted(names, per_line=4):
    lines = []
    for start in range(0, len(names), per_line):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[start:start + per_line]) + ",")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="change list that the ECO stage writes")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    args = parser.parse_args()

    removed, sinks, clock_buffers = [], [], []
    for line in Path(args.changes).read_text().splitlines():
        fields = line.split("\t")
        name = fields[1].replace("\\", "") if len(fields) > 1 else ""
        if fields[0] == "removed":
            removed.append(name)
        elif fields[0] == "scan":
            sinks.append(name)
        elif fields[0] == "clock buffer":
            clock_buffers.append(name)
        elif fields[0] not in ("reset buffer", "scan_enable buffer", "fanout buffer"):
            sys.exit(f"frozen_except: unparsed line in {args.changes}: {line}")
    if not removed or not sinks or not clock_buffers:
        sys.exit(f"frozen_except: {args.changes} lists no removed cells, new flops or clock buffers")

    block = [BEGIN, "except = ["]
    block.append("  # released cells that drive nothing once the patch is in")
    block += quoted(sorted(removed))
    block.append("  # the new flops, which join the clock tree as sinks")
    block += quoted(sorted(sinks), 2)
    block.append("  # the clock buffers that the new flops hang on, each a copy of a released leaf buffer")
    block += quoted(sorted(clock_buffers))
    block += ["]", END]

    text = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen_except: {args.config} has no except list between the markers")
    Path(args.config).write_text(pattern.sub(lambda _: "\n".join(block), text))
    print(f"frozen_except: {len(removed)} removed cells, {len(sinks)} new flops, {len(clock_buffers)} clock buffers")


if __name__ == "__main__":
    main()
