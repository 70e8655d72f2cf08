#!/usr/bin/env python3
"""Tabulates out-of-context runs of the compression engine and fails unless enough of them reach the target."""

import argparse
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
USE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):\s+(\d+)/\s*(\d+)", re.MULTILINE)


def summarize(run):
    text = (run / "pnr.log").read_text()
    if "Routing complete" not in text:
        sys.exit(f"ooc_summary: {run}/pnr.log has no finished routing")
    clocks = CLOCK.findall(text)
    if not clocks:
        sys.exit(f"ooc_summary: {run}/pnr.log has no clock frequency line")
    used = {name: int(count) for name, count, _ in USE.findall(text)}
    return float(clocks[-1][1]), used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--need", type=int, default=1, help="runs that must reach the target")
    parser.add_argument("runs", nargs="+", type=Path)
    args = parser.parse_args()

    best = 0.0
    passed = 0
    print(f"{'run':12} {'MHz':>8} {'COMB':>7} {'FF':>7} {'EBR':>4}")
    for run in args.runs:
        mhz, used = summarize(run)
        best = max(best, mhz)
        passed += mhz >= args.target
        print(f"{run.name:12} {mhz:8.1f} {used.get('TRELLIS_COMB', 0):7} {used.get('TRELLIS_FF', 0):7}"
              f" {used.get('DP16KD', 0):4}")
    if passed < args.need:
        sys.exit(f"ooc_summary: {passed} of {len(args.runs)} runs reach {args.target:.0f} MHz,"
                 f" {args.need} needed (best {best:.1f} MHz)")
    print(f"best {best:.1f} MHz, {passed} of {len(args.runs)} runs reach {args.target:.0f} MHz")


if __name__ == "__main__":
    main()
