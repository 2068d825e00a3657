#!/usr/bin/env python3
# ============================================================================
# stage_gate.py  Fail a layout stage on slack, overflow or violations
# ============================================================================
"""Usage: stage_gate.py [--figures=NAME,...] LEVEL STAGE REPORT [PENDING]

Reads the summary line that the flow appends to each stage report and fails on
negative setup or hold slack at any loaded corner, global-route overflow, router
violations, an unreached clock slew limit or ports without a buffer, unless
signoff/pending lists the miss under the key flow/LEVEL/STAGE/FIGURE (setup,
hold, overflow, violations, clock_slew, port_buffers). A pending row whose miss has gone fails too, so the list stays
current. A report without its summary line fails. With --figures the gate
judges only the named figures, and each must stand in the summary line.
"""

import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def summary_line(path, stage):
    found = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(stage + ":"):
                found = line.strip()
    return found


def misses(summary):
    found = {}

    for corner, setup, hold in re.findall(
            r"(?:(\w+) )?setup WNS (-?[0-9.]+) ps, TNS -?[0-9.]+ ps, hold WNS (-?[0-9.]+) ps", summary):
        label = corner or "default"
        if float(setup) < 0:
            found.setdefault("setup", []).append(f"{label} {setup} ps")
        if float(hold) < 0:
            found.setdefault("hold", []).append(f"{label} {hold} ps")
    if "setup WNS" not in summary:
        raise ValueError("no slack figures")

    overflow = re.search(r"overflow (\d+)", summary)
    if overflow and int(overflow.group(1)) > 0:
        found["overflow"] = [overflow.group(1)]

    violations = re.search(r"violations (\d+)", summary)
    if violations and int(violations.group(1)) > 0:
        found["violations"] = [violations.group(1)]

    slew = re.search(r"clock slew ([0-9.]+) ps \((\d+) pins over", summary)
    if slew and int(slew.group(2)) > 0:
        found["clock_slew"] = [f"{slew.group(1)} ps, {slew.group(2)} pins over the limit"]

    ports = re.search(r"unbuffered ports (\d+)", summary)
    if ports and int(ports.group(1)) > 0:
        found["port_buffers"] = [f"{ports.group(1)} ports without a buffer"]

    return found


ALL_FIGURES = ("setup", "hold", "overflow", "violations", "clock_slew", "port_buffers")
SUMMARY_WORDS = {"setup": "setup WNS", "hold": "hold WNS", "overflow": "overflow ",
                 "violations": "violations ", "clock_slew": "clock slew ",
                 "port_buffers": "unbuffered ports "}


def main():
    arguments = sys.argv[1:]
    figures = ALL_FIGURES
    if arguments and arguments[0].startswith("--figures="):
        figures = tuple(arguments.pop(0).split("=", 1)[1].split(","))
        unknown = [figure for figure in figures if figure not in ALL_FIGURES]
        if unknown:
            print(f"stage_gate.py: unknown figures {unknown}")
            return 2
    if len(arguments) not in (3, 4):
        print(__doc__)
        return 2
    level, stage, report = arguments[0:3]
    pending = pending_keys(arguments[3] if len(arguments) == 4 else "signoff/pending")

    try:
        summary = summary_line(report, stage)
    except FileNotFoundError:
        print(f"FAIL  {level} {stage}: no report {report}")
        return 1
    if summary is None:
        print(f"FAIL  {level} {stage}: {report} has no summary line for {stage}")
        return 1
    try:
        found = misses(summary)
    except ValueError as error:
        print(f"FAIL  {level} {stage}: summary line unread ({error}): {summary}")
        return 1

    status = 0
    for figure in figures:
        key = f"flow/{level}/{stage}/{figure}"
        if figures != ALL_FIGURES and SUMMARY_WORDS[figure] not in summary:
            print(f"FAIL  {key}: no {figure} figure in the summary line of {report}")
            status = 1
            continue
        if figure in found:
            detail = "; ".join(found[figure])
            if key in pending:
                print(f"OPEN  {key}: {detail} (listed in signoff/pending)")
            else:
                print(f"FAIL  {key}: {detail}")
                status = 1
        elif key in pending:
            print(f"FAIL  {key}: listed in signoff/pending but met, remove the row")
            status = 1
        else:
            print(f"PASS  {key}")
    return status


if __name__ == "__main__":
    sys.exit(main())
