#!/usr/bin/env python3
"""Join the port window sessions of the top alone at SS and FF (scripts/port_window.tcl).

For each path from an input port it gives setup at SS, hold at FF and their sum
(the window that the top's own port delays leave), and asks whether taking hold
buffers off the path could give it the setup that flat timing needs, which counts
the port delays from a later mean clock arrival, while hold at FF keeps the margin.
A buffer taken off gains its SS delay in setup and costs its FF delay in hold.
It is a report, not a check: it exits 1 only when its inputs can't be read.
"""
import argparse
import sys


def read_window(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["port", "end", "setup_ps", "hold_ps"]:
            sys.exit(f"port_window: {path} has no window header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"port_window: unread line in {path}: {line.strip()}")
            port, end, setup, hold, buffers = fields
            delays = {}
            for item in buffers.split():
                name, late, early = item.split(":")
                delays[name] = (float(late), float(early))
            rows[(port, end)] = (float(setup), float(hold), delays)
    if not rows:
        sys.exit(f"port_window: no path in {path}")
    return rows


def mean_clock(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["mean", "clk"]:
                return float(fields[2])
    sys.exit(f"port_window: no mean clock arrival in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="window of the SS session")
    parser.add_argument("--ff", required=True, help="window of the FF session")
    parser.add_argument("--top-ss", required=True, help="figures of the top alone at SS (flat_timing)")
    parser.add_argument("--flat-ss", required=True, help="figures of the flat session at SS (flat_timing)")
    parser.add_argument("--margin", type=float, default=4.0, help="hold margin at FF, ps")
    args = parser.parse_args()

    ss = read_window(args.ss)
    ff = read_window(args.ff)
    offset = mean_clock(args.flat_ss) - mean_clock(args.top_ss)
    print(f"Flat reference later than the top's own at SS by {offset:.1f} ps; hold margin {args.margin:.1f} ps at FF")
    print(f"{'port':24s} {'end':44s} {'setup SS':>8s} {'hold FF':>8s} {'window':>7s} {'buffers':>7s}  best trade")

    short = reachable = 0
    for key in sorted(ss, key=lambda k: ss[k][0]):
        if key not in ff:
            sys.exit(f"port_window: {key[0]} to {key[1]} is missing from the FF session")
        setup, _, ss_buffers = ss[key]
        _, hold, ff_buffers = ff[key]
        # Setup gains a buffer's late delay at SS, hold loses its early delay at FF
        ss_delays = {name: late for name, (late, early) in ss_buffers.items()}
        ff_delays = {name: early for name, (late, early) in ff_buffers.items()}
        if setup >= offset:
            continue
        short += 1
        # Take buffers off, the best setup gain per hold cost first
        order = sorted(ss_delays, key=lambda name: -ss_delays[name] / max(ff_delays.get(name, 0.0), 0.1))
        best = (0, setup, hold)
        for count in range(1, len(order) + 1):
            taken = order[:count]
            new_setup = setup + sum(ss_delays[name] for name in taken)
            new_hold = hold - sum(ff_delays.get(name, 0.0) for name in taken)
            if new_hold < args.margin:
                break
            best = (count, new_setup, new_hold)
        count, new_setup, new_hold = best
        ok = new_setup >= offset
        reachable += ok
        trade = f"{count} off: setup {new_setup:+.1f}, hold {new_hold:+.1f}" + (" (meets flat)" if ok else " (short)")
        print(f"{key[0]:24s} {key[1]:44s} {setup:+8.1f} {hold:+8.1f} {setup + hold:7.1f} {len(ss_delays):7d}  {trade}")
    print(f"{short} paths short of the flat reference; {reachable} of them could meet it by taking hold buffers off "
          f"with hold at FF kept at {args.margin:.1f} ps or more")


if __name__ == "__main__":
    main()
