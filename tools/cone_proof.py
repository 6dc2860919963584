#!/usr/bin/env python3
# Equivalence of two combinational cone files, output by output
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

CHECKER = os.environ.get("EQUIV", "eqcheck")


def fail(message):
    print(f"cone proof: FAIL: {message}", file=sys.stderr)
    sys.exit(2)


def read_cones(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(\n", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.index("\n);\n", start.end())
    ports = text[start.end():end].split(",\n")
    outputs = []
    for port in ports:
        match = re.fullmatch(r"\s*output\s+\\(\S+)\s*", port)
        if match:
            outputs.append(match.group(1))
        elif not re.fullmatch(r"\s*input\s+\\\S+\s*", port):
            fail(f"unexpected port line in {path}: {port.strip()}")
    return text[:start.end()], ports, text[end:], outputs


# Copy of a cone file with only the named outputs left
def write_subset(cones, keep, path):
    head, ports, body, outputs = cones
    dropped = set(outputs) - keep
    kept_ports = []
    for port in ports:
        match = re.fullmatch(r"\s*output\s+\\(\S+)\s*", port)
        if not (match and match.group(1) in dropped):
            kept_ports.append(port)
    lines = []
    removed = 0
    for line in body.splitlines(keepends=True):
        match = re.match(r"\s*assign\s+\\(\S+)\s+=", line)
        if match and match.group(1) in dropped:
            removed += 1
            continue
        lines.append(line)
    if removed != len(dropped):
        fail(f"{path}: {removed} assignments removed for {len(dropped)} outputs")
    with open(path, "w") as out:
        out.write(head + ",\n".join(kept_ports) + "".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--golden-top", required=True)
    parser.add_argument("--candidate-top", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="seconds for one run of the checker")
    args = parser.parse_args()

    if shutil.which(CHECKER) is None:
        fail(f"{CHECKER} not found")
    for library in args.liberty:
        if not os.path.isfile(library):
            fail(f"missing library {library}")
    golden = read_cones(args.golden, args.golden_top)
    candidate = read_cones(args.candidate, args.candidate_top)
    if set(golden[3]) != set(candidate[3]):
        fail("the two cone files have other outputs")
    ends = golden[3]
    if len(set(ends)) != len(ends):
        fail(f"{args.golden} has an output twice")

    # Work folder
    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the resolved work folder with its inputs in in/.
    os.makedirs(args.work, exist_ok=True)
    work = os.path.join(os.path.realpath(args.work), "cone_proof")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in args.liberty)

    # Runs until the checker passes on what is left
    # Only exit 0 proves anything. The outputs that a run names as different
    # are taken out for the next run, and a run without an answer leaves all
    # of its outputs unproven.
    left = set(ends)
    verdicts = {}
    runs = 0
    start = time.monotonic()
    while left:
        runs += 1
        write_subset(golden, left, os.path.join(work, "in", "golden.v"))
        write_subset(candidate, left, os.path.join(work, "in", "candidate.v"))
        with open(os.path.join(work, f"job_{runs}.yaml"), "w") as job:
            job.write(f"input_paths: ['in/golden.v', 'in/candidate.v']\n"
                      f"verilog_design1_top: '{args.golden_top}'\n"
                      f"verilog_design2_top: '{args.candidate_top}'\n"
                      f"liberty_files: [{libraries}]\n"
                      f"threads: {args.threads}\n"
                      f"budget_wall_s: {args.budget}\n"
                      f"max_reported_differences: {len(left)}\n"
                      f"report_json: report_{runs}.json\n"
                      f"log_file: eqcheck_{runs}.log\n")
        report_path = os.path.join(work, f"report_{runs}.json")
        run_start = time.monotonic()
        with open(os.path.join(work, f"run_{runs}.log"), "w") as log:
            try:
                status = subprocess.run([CHECKER, "--config", f"job_{runs}.yaml"], cwd=work, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.budget + 600).returncode
            except subprocess.TimeoutExpired:
                fail(f"run {runs} timed out, see {work}/run_{runs}.log")
        seconds = time.monotonic() - run_start
        if status not in (0, 1, 2):
            tail = open(os.path.join(work, f"run_{runs}.log")).read().splitlines()[-5:]
            fail(f"{CHECKER} exit {status} in run {runs}: " + " / ".join(tail))
        try:
            report = json.load(open(report_path))
        except (OSError, ValueError) as error:
            fail(f"run {runs} exit {status} left no report: {error}")
        if report.get("exit_code") != status:
            fail(f"run {runs}: exit {status}, report says {report.get('exit_code')}")
        for design in report["designs"]:
            points = design["compare_points"]
            if points["common"] != len(left) or points["one_sided"] or any(points["skipped"].values()):
                fail(f"run {runs}: {len(left)} outputs, {design['role']} compares {points['common']}, "
                     f"{points['one_sided']} one-sided, skipped {points['skipped']}")
        if report["counted"]["outputs_compared"] != len(left):
            fail(f"run {runs}: {len(left)} outputs, {report['counted']['outputs_compared']} compared")

        differ = {d["golden"] for d in report["comparison"]["differences"]}
        if differ - left:
            fail(f"run {runs} names outputs that it was not given: {sorted(differ - left)[:3]}")
        print(f"cone proof: run {runs}, {len(left)} outputs, exit {status}, {len(differ)} differ, {seconds:.1f} s")
        if status == 0:
            if report["verdict"] != "EQUIVALENT" or differ:
                fail(f"run {runs} exit 0 with verdict {report['verdict']}")
            for end in left:
                verdicts[end] = "equal"
            left = set()
        elif status == 1:
            if not differ:
                fail(f"run {runs} found a difference and named none")
            for end in differ:
                verdicts[end] = "differs"
            left -= differ
        else:
            for end in differ:
                verdicts[end] = "differs"
            for end in left - differ:
                verdicts[end] = "undecided"
            left = set()

    for end in ends:
        if verdicts[end] != "equal":
            print(f"unproven {end} {verdicts[end]}")
    counts = {v: sum(1 for x in verdicts.values() if x == v) for v in ("equal", "differs", "undecided")}
    print(f"cone proof: {len(ends)} outputs, {counts['equal']} proved equal, {counts['differs']} differ, "
          f"{counts['undecided']} undecided, {runs} runs, {time.monotonic() - start:.1f} s")
    sys.exit(0 if counts["equal"] == len(ends) else 1)


if __name__ == "__main__":
    # A report that lacks a field stops the proof rather than pass for a result
    try:
        main()
    except (KeyError, TypeError, AttributeError) as error:
        fail(f"unexpected report from {CHECKER}: {error!r}")
