#!/usr/bin/env python3
"""Compare the port slack of the hand-off views with the block's own, and fail beyond a tolerance.

A view carries no clock reconvergence credit, so it is compared with the block
timed without that credit; the credit that a parent loses is printed beside it.
"""
import argparse
import csv
import sys
from pathlib import Path


def read(paths):
    rows = {}
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff_compare: no results in {path}")
        for fields in csv.reader(path.open(), delimiter="\t"):
            if len(fields) != 7:
                sys.exit(f"handoff_compare: unparsed line in {path}: {fields}")
            view, mode, corner, group, port, check, slack = fields
            rows[(view, mode, corner, group, port, check)] = slack
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("results", type=Path, nargs="+")
    args = parser.parse_args()

    rows = read(args.results)
    keys = sorted({key[1:] for key in rows})
    failures = 0
    worst = 0.0
    for mode, corner, group, port, check in keys:
        block, bare, views = (rows.get((view, mode, corner, group, port, check), "missing")
                              for view in ("block", "block_no_credit", "parent"))
        try:
            difference = float(views) - float(bare)
            credit = float(block) - float(bare)
        except ValueError:
            verdict, text = "FAIL", "no path"
        else:
            worst = max(worst, abs(difference))
            bad = abs(difference) > args.tolerance or float(block) < 0 or float(views) < 0
            verdict = "FAIL" if bad else "PASS"
            text = f"difference {difference:+.4f}, reconvergence credit {credit:.4f}"
        failures += verdict == "FAIL"
        print(f"{verdict} port {mode} {corner} {group} {port} {check}: block {block}, "
              f"without credit {bare}, views {views}, {text}")
    status = "FAIL" if failures else "PASS"
    print(f"check handoff ports: {status}, {len(keys)} paths, {failures} over {args.tolerance} ns apart or negative, "
          f"largest difference {worst:.4f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
