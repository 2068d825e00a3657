#!/usr/bin/env python3
# ============================================================================
# ir_spread.py  Top's static drop with partitions fed over their pins
# ============================================================================
"""Usage: ir_spread.py --db DB --instances TSV --part-report JSON --sources TOML
                    --limits TOML --part-limits TOML --out DIR --tool CMD
                    [--pending FILE] [--scale X]

The sign-off drop analysis loads a hardened partition at one point at its centre,
so its whole current enters the top's grid through the few vias there. This check
solves the top's grid with every partition's current spread over the vias of its
supply pins instead, at the powers of the top's sign-off run, and holds each net
to two bars: the top's own drop to the top's limit, and the top's drop plus the
partition's own drop (from the partition's sign-off report) to the whole budget.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

NETS = (("VDD", "POWER"), ("VSS", "GROUND"))

# Typical corner's supply, at which the power is taken
SUPPLY = 0.7


def pending_keys(path):
    keys = set()
    if path and os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def verdict(key, ok, text, pending):
    if not ok and key in pending:
        print(f"OPEN  {key}  {text} (listed in signoff/pending)")
        return True
    if ok and key in pending:
        print(f"FAIL  {key}  {text}, listed in signoff/pending but met, remove the row")
        return False
    print(f"{'PASS' if ok else 'FAIL'}  {key}  {text}")
    return ok


def drop_limit(path):
    limit = tomllib.load(open(path, "rb")).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        print(f"FAIL  ir_spread/limit  no ir_drop_pct in {path}")
    return limit


def bar(value, limit):
    return f"{value:.3f}% (at most {limit:.1f}%, {'met' if value <= limit else 'missed'})"


def main():
    parser = argparse.ArgumentParser()
    for name in ("db", "instances", "part-report", "sources", "limits", "part-limits", "out", "tool"):
        parser.add_argument("--" + name, required=True)
    parser.add_argument("--pending", default="")
    parser.add_argument("--scale", type=float, default=1.0,
                        help="multiplies every power (for the planted cases)")
    args = parser.parse_args()
    pending = pending_keys(args.pending)

    inputs = (args.db, args.instances, args.part_report, args.sources, args.limits, args.part_limits)
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL  ir_spread/files  missing {', '.join(missing)}")
        return 1

    # Bars
    # The levels' drops add along the path from a bump to a partition's cell, so the
    # whole budget is the sum of the two levels' limits.
    top_limit = drop_limit(args.limits)
    part_limit = drop_limit(args.part_limits)
    if top_limit is None or part_limit is None:
        return 1
    budget = top_limit + part_limit

    # Partition's power and own drop
    part = json.load(open(args.part_report)).get("figures", {})
    part_mw = part.get("power_mw")
    part_drop = part.get("ir_drop_pct")
    if part_mw is None or part_drop is None:
        print(f"FAIL  ir_spread/partition  no power_mw or ir_drop_pct in {args.part_report}")
        return 1

    # Instance powers in watts, the partitions and SRAMs by cell name
    os.makedirs(args.out, exist_ok=True)
    powers = {}
    cells = {}
    with open(args.instances) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            print(f"FAIL  ir_spread/instances  unexpected header in {args.instances}: {header}")
            return 1
        column = header.index("total_w")
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"FAIL  ir_spread/instances  line {number} of {args.instances} is not read: {line.strip()}")
                return 1
            name, cell = fields[0], fields[1]
            powers[name] = float(fields[column])
            cells[name] = cell
    parts = [name for name, cell in cells.items() if cell == "cbr_part"]
    if not parts:
        print(f"FAIL  ir_spread/instances  no cbr_part instance in {args.instances}")
        return 1
    for name in parts:
        powers[name] = part_mw / 1000.0
    macro_mw = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    for name, cell in cells.items():
        if cell in macro_mw:
            powers[name] += macro_mw[cell] / 1000.0
    total = sum(powers.values()) * args.scale
    with open(os.path.join(args.out, "powers.txt"), "w") as out:
        for name, watts in powers.items():
            if watts > 0:
                out.write(f"{name}\t{watts * args.scale:.6e}\n")

    # Feed points, one line each: x, y, size in um and volts
    sources = tomllib.load(open(args.sources, "rb")).get("power", {}).get("sources", {})
    for net, kind in NETS:
        points = sources.get(net)
        if not points:
            print(f"FAIL  ir_spread/{net}  no feed points for {net} in {args.sources}")
            return 1
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as out:
            for layer, x, y in points:
                out.write(f"{x}, {y}, 1, {SUPPLY if kind == 'POWER' else 0.0}\n")

    # Solver runs and verdicts
    ok = True
    print(f"NOTE  ir_spread  total power {total * 1000:.1f} mW, {len(parts)} partitions at "
          f"{part_mw * args.scale:.1f} mW each, partition's own drop {part_drop:.3f}%, "
          f"top's limit {top_limit:.1f}%, whole budget {budget:.1f}%")
    for net, kind in NETS:
        log = os.path.join(args.out, f"{net}.log")
        env = dict(os.environ, IR_DB=args.db, IR_NET=net, IR_SUPPLY=str(SUPPLY),
                   IR_POWERS=os.path.join(args.out, "powers.txt"),
                   IR_VSRC=os.path.join(args.out, f"{net}.vsrc"),
                   IR_VOLTAGES=os.path.join(args.out, f"{net}.voltage.csv"))
        command = args.tool.split() + ["-log", log, "scripts/ir_spread.tcl"]
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        text = open(log).read() if os.path.exists(log) else ""
        found = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
        done = "IR_SPREAD FINISHED" in text
        if result.returncode != 0 or not found or not done:
            print(f"FAIL  ir_spread/{net}  the solver gave no drop (exit {result.returncode}, see {log})")
            ok = False
            continue
        drop_mv = float(found.group(1)) * 1000
        top_pct = 100.0 * drop_mv / (SUPPLY * 1000)
        sum_pct = top_pct + part_drop
        place = re.search(r"IR_SPREAD WORST (\S+) ([0-9.]+) ([0-9.]+)", text)
        where = f" at {place.group(1)} ({place.group(2)}, {place.group(3)})" if place else ""
        ok &= verdict(f"ir_spread/{net}", top_pct <= top_limit and sum_pct <= budget,
                      f"top {bar(top_pct, top_limit)}, both levels {bar(sum_pct, budget)}: "
                      f"top {drop_mv:.1f} mV{where}, partition's own {part_drop:.3f}%", pending)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
