#!/usr/bin/env python3
"""Compare two releases' hand-off sets: the abstracts, and the port slack of
each port group as the parent sees it through the timing views."""
import argparse
import csv
import difflib
import sys
from collections import defaultdict
from pathlib import Path


def slacks(folder):
    rows = {}
    files = sorted(folder.glob("parent_*.tsv"))
    if not files:
        sys.exit(f"handoff_releases: no parent results in {folder}")
    for path in files:
        for fields in csv.reader(path.open(), delimiter="\t"):
            if len(fields) != 7:
                sys.exit(f"handoff_releases: unparsed line in {path}: {fields}")
            view, mode, corner, group, port, check, slack = fields
            rows[(mode, corner, group, port, check)] = float(slack)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, type=Path, required=True, help="abstracts of the old and new release")
    parser.add_argument("--checks", nargs=2, type=Path, required=True, help="hand-off check folders, old and new")
    args = parser.parse_args()

    old_lef, new_lef = (path.read_text().splitlines() for path in args.lef)
    changes = [line for line in difflib.unified_diff(old_lef, new_lef, lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    print(f"abstract: {len(changes)} changed lines between {args.lef[0]} and {args.lef[1]}")
    for line in changes[:20]:
        print(f"abstract: {line}")

    old, new = slacks(args.checks[0]), slacks(args.checks[1])
    if set(old) != set(new):
        sys.exit(f"handoff_releases: the releases time different paths ({len(set(old) ^ set(new))} differ)")
    groups = defaultdict(list)
    for key, value in old.items():
        mode, corner, group, port, check = key
        groups[(mode, corner, group, check)].append((new[key] - value, value, new[key], port))
    print("mode\tcorner\tgroup\tcheck\tworst_old\tworst_new\tlargest_change\tport")
    for (mode, corner, group, check), rows in sorted(groups.items()):
        worst_old = min(row[1] for row in rows)
        worst_new = min(row[2] for row in rows)
        change = max(rows, key=lambda row: abs(row[0]))
        print(f"{mode}\t{corner}\t{group}\t{check}\t{worst_old:.4f}\t{worst_new:.4f}\t{change[0]:+.4f}\t{change[3]}")


if __name__ == "__main__":
    main()
