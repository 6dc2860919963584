#!/usr/bin/env python3
"""Write the long-life grade of the block as one Tcl script for the parent design."""
import argparse
import re
import sys
from pathlib import Path

CURRENT_LIMITS = r"""
# DC current density limits from the kit's technology LEF, at the grade's share
# of each layer's DCCURRENTDENSITY AVERAGE, which we take as the 125 C value.
# Returns {layer type lef_limit limit unit} for each layer, in mA/um or mA/cut.
proc ssbv_grade_current_limits {tech_lef} {
    if {![file exists $tech_lef]} {
        error "ssbv_grade: no technology LEF $tech_lef"
    }
    set limits {}
    set layer ""
    set type ""
    set input [open $tech_lef]
    while {[gets $input line] >= 0} {
        regsub {#.*} $line {} line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line - value]} {
            set type $value
        } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line - value]} {
            set unit [expr {$type eq "CUT" ? "mA/cut" : "mA/um"}]
            lappend limits [list $layer [string tolower $type] $value [format %%g [expr {%(share)s * $value}]] $unit]
        }
    }
    close $input
    if {![llength $limits]} {
        error "ssbv_grade: no DCCURRENTDENSITY in $tech_lef"
    }
    return $limits
}
"""


def commands(text):
    """Tcl commands of a file without comments, with continued lines joined."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=Path, required=True, help="timing part of the grade")
    parser.add_argument("--layout", type=Path, required=True, help="layout part of the grade")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    for path in (args.sdc, args.layout):
        if not path.is_file():
            sys.exit(f"handoff_grade: no {path}")

    timing = commands(args.sdc.read_text())
    wanted = {
        "late cell derate": r"^set_timing_derate -late -cell_delay [0-9.]+$",
        "late net derate": r"^set_timing_derate -late -net_delay [0-9.]+$",
        "early cell derate": r"^set_timing_derate -early -cell_delay [0-9.]+$",
        "early net derate": r"^set_timing_derate -early -net_delay [0-9.]+$",
        "data slew limit": r"^set_max_transition [0-9.]+ \[current_design\]$",
        "clock slew limit": r"^set_max_transition -clock_path [0-9.]+ \[all_clocks\]$",
        "fanout limit": r"^set_max_fanout [0-9]+ \[current_design\]$",
    }
    missing = [name for name, pattern in wanted.items() if not any(re.match(pattern, c) for c in timing)]
    unknown = [c for c in timing if not any(re.match(p, c) for p in wanted.values())]
    if missing or unknown:
        sys.exit(f"handoff_grade: {args.sdc} lacks {missing or 'nothing'}; not understood: {unknown or 'nothing'}")

    layout = commands(args.layout.read_text())
    rule = [c for c in layout if c.startswith("create_ndr -name clock_trunk ")]
    share = [re.match(r"^set derating ([0-9.]+)$", c) for c in layout]
    share = [m.group(1) for m in share if m]
    if len(rule) != 1 or len(share) != 1:
        sys.exit(f"handoff_grade: {args.layout} needs one clock_trunk rule and one derating share "
                 f"({len(rule)} rules, {len(share)} shares)")

    late = next(c.split()[-1] for c in timing if c.startswith("set_timing_derate -late -cell_delay"))
    lines = [
        "# ssbv long-life grade: derates, slew and fanout limits, clock trunk rule and current density",
        f"# Written by scripts/handoff_grade.py from {args.sdc.as_posix()} and {args.layout.as_posix()}.",
        "",
        f"# Derates (late {late}) and limits, in the timer once the clocks are defined",
        "proc ssbv_grade_timing {} {",
    ]
    lines += [f"    {c}" for c in timing]
    lines += [
        "}",
        "",
        "# Clock trunk rule, on a loaded layout",
        "proc ssbv_grade_trunk_rule {} {",
        "    set block [ord::get_db_block]",
        "    if {[$block findNonDefaultRule clock_trunk] eq \"NULL\"} {",
        f"        {rule[0]}",
        "    }",
        "}",
    ]
    args.output.write_text("\n".join(lines) + "\n" + CURRENT_LIMITS % {"share": share[0]})
    print(f"grade: late derate {late}, current share {share[0]}, {len(timing)} timing commands")


if __name__ == "__main__":
    main()
