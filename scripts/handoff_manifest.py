#!/usr/bin/env python3
"""List the hand-off set with each file's kind, corner or mode, checksum and generator."""
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

CORNER = r"(slow_1p08V_125C|typ_1p20V_25C|fast_1p32V_m40C)"
KINDS = [
    (r"ssbv\.gds", "layout, merged GDS", None, "flow/merge_gds.py"),
    (r"ssbv\.v", "routed netlist, fill removed", None, "flow/finish.tcl"),
    (r"ssbv\.def", "routed layout", None, "flow/finish.tcl"),
    (r"ssbv\.lef", "abstract LEF", None, "flow/views.tcl, scripts/handoff_lef.py"),
    (rf"ssbv_{CORNER}\.spef", "parasitics", 1, "flow/finish.tcl, scripts/handoff_spef.py"),
    (rf"ssbv_((?:func|shift)_{CORNER})\.lib", "timing view, Liberty", 1, "flow/views.tcl"),
    (rf"ssbv_((?:func|shift)_{CORNER})\.sdc", "constraints, resolved", 1, "scripts/handoff_sdc.tcl"),
    (r"ssbv_grade\.tcl", "grade set-up", None, "scripts/handoff_grade.py"),
]


def describe(name):
    for pattern, kind, group, generator in KINDS:
        match = re.fullmatch(pattern, name)
        if match:
            return kind, match.group(group) if group else "", generator
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("manifest", type=Path)
    parser.add_argument("expected", nargs="+", help="file names that the set must hold")
    args = parser.parse_args()

    present = {p.name for p in args.folder.iterdir() if p.is_file() and p != args.manifest}
    faults = [f"missing {name}" for name in sorted(set(args.expected) - present)]
    faults += [f"not expected {name}" for name in sorted(present - set(args.expected))]
    faults += [f"unknown kind of {name}" for name in sorted(present) if describe(name) is None]
    faults += [f"empty {name}" for name in sorted(present) if (args.folder / name).stat().st_size == 0]

    # The constraints and the grade script read nothing outside the set
    outside = re.compile(r"^\s*source\s|\$::env|(^|[\s{\"])/(opt|usr|work|var|home|tmp|root)/", re.M)
    for name in sorted(present):
        if name.endswith((".sdc", ".tcl")) and outside.search((args.folder / name).read_text()):
            faults.append(f"{name} reads a file or path outside the set")
    if faults:
        sys.exit("handoff_manifest: " + "; ".join(faults))

    rows = []
    for name in sorted(present):
        digest = hashlib.sha256()
        with (args.folder / name).open("rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        kind, scope, generator = describe(name)
        rows.append([name, kind, scope.replace("_", " ", 1) if scope.startswith(("func", "shift")) else scope,
                     digest.hexdigest(), generator])
    with args.manifest.open("w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["file", "kind", "corner_or_mode", "sha256", "generator"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {args.folder}")


if __name__ == "__main__":
    main()
