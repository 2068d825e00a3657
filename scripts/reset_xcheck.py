# ============================================================================
# reset_xcheck.py  Source list and verdict of the reset simulation
# ============================================================================

import argparse
import glob
import os
import re
import sys

BENCH = ["sim/cells/ICGx1_ASAP7_75t_R.v", "sim/macros/*.v", "sim/reset/reset_xcheck_tb.sv"]


def write_sources(arguments):
    """Design files, each replaced where a copy is named, then models and bench."""
    replaced = dict(entry.split("=", 1) for entry in arguments.replace)
    files = []
    for pattern in arguments.rtl + BENCH:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"reset_xcheck: no source {pattern}")
        files.extend(matches)
    for original in replaced:
        if original not in files:
            sys.exit(f"reset_xcheck: {original} is not a source of the top")
    files = [replaced.get(name, name) for name in files]
    os.makedirs(os.path.dirname(arguments.sources), exist_ok=True)
    # The design files set no time unit, the bench's one
    with open(arguments.sources, "w") as handle:
        handle.write("\n".join(["--timescale 1ns/1ps"] + files) + "\n")
    print(f"reset_xcheck: {len(files)} sources in {arguments.sources}"
          + "".join(f", {original} replaced by {copy}" for original, copy in replaced.items()))


def judge(arguments):
    """A pass needs exit 0, the bench's pass line and no failure line."""
    text = open(arguments.log).read() if os.path.exists(arguments.log) else ""
    failed = re.findall(r"RESET_X FAIL.*", text)
    passed = re.search(r"RESET_X PASS.*", text)
    for line in failed[:10] + (["..."] if len(failed) > 11 else []) + failed[10:][-1:]:
        print(line)
    if arguments.status == 0 and passed and not failed:
        print(passed.group(0))
        return 0
    if not failed:
        print(f"RESET_X FAIL: the simulation ended with exit {arguments.status} and no pass line, see {arguments.log}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources")
    sources.add_argument("--sources", required=True)
    sources.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY")
    sources.add_argument("rtl", nargs="+")
    verdict = commands.add_parser("verdict")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "sources":
        write_sources(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
