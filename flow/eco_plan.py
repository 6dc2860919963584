#!/usr/bin/env python3
"""Functional ECO plan: the patched synthesis against the released one.

Each register of the patched netlist is compared with its namesake in the
released netlist by a structural signature of its fan-in cone, cut at
registers, ports, macros and clock gates. The cones of changed and new
registers are copied into the released layout, reusing every released net
whose signature matches. The result is a Tcl file of lists that the ECO stage
applies to the released database.
"""

import argparse
import hashlib
import os
import random
import subprocess
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = plain(name)
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for match in STATEMENT.finditer(body):
            master, name = match.group(1), plain(match.group(2))
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            end = body.index(";", match.end())
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body[match.end():end]):
                if value.startswith("{"):
                    bits = [plain(v) for v in re.split(r",", value[1:-1])]
                    for index, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net
                elif value:
                    connections[pin] = plain(value)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.values = {}
        self.and_children = {}
        self.xor_children = {}

    def kind(self, name):
        master = self.cells[name][0]
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        if master.startswith("RM_"):
            return "macro"
        if master in TIE:
            return "tie"
        if master.startswith("sg13g2_dllrq"):
            return "latch"
        return "logic"

    # Signature of a net: its function in terms of the cut points, as a
    # polarity and the hash of an AND, XOR or MUX node over signatures. Buffers
    # are transparent and inverters flip the polarity, so buffer trees, inverter
    # pairs and the choice between NAND and AND cells do not count.
    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                self.memo[top] = ("+", "const") if top[-1] == "1" else ("-", "const")
                stack.pop()
                continue
            if top not in self.driver:
                self.memo[top] = ("+", ("port:" if self.ports.get(top) == "input" else "open:") + top)
                stack.pop()
                continue
            cell, pin = self.driver[top]
            kind = self.kind(cell)
            master, pins = self.cells[cell]
            if kind == "tie":
                self.memo[top] = ("+" if TIE[master] == "1" else "-", "const")
                stack.pop()
                continue
            if kind != "logic":
                self.memo[top] = ("+", f"{kind}:{cell}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS and p not in ("VDD", "VSS")}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[top] = self.combine(master, {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    @staticmethod
    def invert(sig):
        return ("-" if sig[0] == "+" else "+", sig[1])

    def node(self, op, children):
        if op == "and":
            flat = []
            for child in children:
                if child[0] == "+" and child[1] in self.and_children:
                    flat.extend(self.and_children[child[1]])
                else:
                    flat.append(child)
            flat = sorted(set(flat))
            if len(flat) == 1:
                return flat[0]
            key = hashlib.sha1(("and" + repr(flat)).encode()).hexdigest()
            self.and_children[key] = flat
            return ("+", key)
        if op == "xor":
            polarity = "+"
            flat = []
            for child in children:
                if child[0] == "-":
                    polarity = "-" if polarity == "+" else "+"
                if child[1] in self.xor_children:
                    flat.extend(self.xor_children[child[1]])
                else:
                    flat.append(child[1])
            flat = sorted(flat)
            key = hashlib.sha1(("xor" + repr(flat)).encode()).hexdigest()
            self.xor_children[key] = flat
            return (polarity, key)
        select, low, high = children
        if select[0] == "-":
            select, low, high = self.invert(select), high, low
        return ("+", hashlib.sha1(("mux" + repr((select, low, high))).encode()).hexdigest())

    def combine(self, master, pin):
        kind = re.sub(r"^sg13g2_|_\d+$", "", master)
        inv = self.invert
        if kind in ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"):
            return pin["A"]
        if kind == "inv":
            return inv(pin["A"])
        if kind in ("and2", "and3", "and4", "nand2", "nand3", "nand4"):
            result = self.node("and", [v for p, v in sorted(pin.items())])
            return inv(result) if kind.startswith("n") else result
        if kind in ("or2", "or3", "or4", "nor2", "nor3", "nor4"):
            result = inv(self.node("and", [inv(v) for p, v in sorted(pin.items())]))
            return inv(result) if kind.startswith("n") else result
        if kind in ("nand2b", "nand3b"):
            values = [inv(v) if p == "A_N" else v for p, v in pin.items()]
            return inv(self.node("and", values))
        if kind in ("nor2b", "nor3b"):
            values = [inv(v) if p.endswith("_N") else v for p, v in pin.items()]
            return self.node("and", [inv(v) for v in values])
        if kind in ("xor2", "xnor2", "xor3", "xnor3"):
            result = self.node("xor", list(pin.values()))
            return inv(result) if kind.startswith("xn") else result
        if kind in ("a21o", "a21oi", "a22oi", "a22o", "a221oi", "a221o", "a211oi", "a211o"):
            terms = defaultdict(list)
            for p, v in pin.items():
                terms[p[0]].append(v)
            products = [self.node("and", values) for _, values in sorted(terms.items())]
            result = inv(self.node("and", [inv(v) for v in products]))
            return inv(result) if kind.endswith("i") else result
        if kind in ("o21ai", "o21a", "o22ai", "o22a", "o211ai", "o211a", "o221ai", "o221a"):
            terms = defaultdict(list)
            for p, v in pin.items():
                terms[p[0]].append(v)
            sums = [inv(self.node("and", [inv(x) for x in values])) for _, values in sorted(terms.items())]
            result = self.node("and", sums)
            return inv(result) if kind.endswith("i") else result
        if kind in ("mux2", "mux2i"):
            result = self.node("mux", [pin["S"], pin["A0"], pin["A1"]])
            return inv(result) if kind.endswith("i") else result
        raise SystemExit(f"no function for {master}")

    # Random simulation: every net's value over many patterns, as one integer,
    # with the cut points drawn from a shared table by their names
    def simulate(self, net, draw):
        stack = [net]
        values = self.values
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                values[top] = MASK if top[-1] == "1" else 0
                stack.pop()
                continue
            if top not in self.driver or self.kind(self.driver[top][0]) not in ("logic", "tie"):
                values[top] = draw(self.cut_name(top))
                stack.pop()
                continue
            cell, pin = self.driver[top]
            master, pins = self.cells[cell]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS and p not in ("VDD", "VSS")}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = evaluate(master, {p: values[n] for p, n in inputs.items()})
            stack.pop()
        return values[net]

    # The cells of the cones behind some nets, down to the cut points
    def cone(self, nets):
        cells = set()
        cuts = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            if net not in self.driver:
                cuts.add(net)
                continue
            cell, pin = self.driver[net]
            if self.kind(cell) not in ("logic", "tie"):
                cuts.add(net)
                continue
            cells.add(cell)
            for p, n in self.cells[cell][1].items():
                if p not in OUTPUT_PINS and p not in ("VDD", "VSS"):
                    pending.append(n)
        return cells, cuts

    def cut_name(self, net):
        if net in self.driver:
            cell, pin = self.driver[net]
            return f"{cell}/{pin}"
        return net

    # The net behind a register's pin; GATE is the enable of its clock gate
    def end_net(self, flop, pin):
        pins = self.cells[flop][1]
        if pin != "GATE":
            return pins[pin]
        kind, source = self.clock_root(pins["CLK"])
        return self.cells[source][1]["GATE"] if kind == "gate" else None

    def clock_root(self, net):
        for _ in range(64):
            if net in self.ports:
                return ("port", net)
            if net not in self.driver:
                return ("open", net)
            cell, pin = self.driver[net]
            if self.kind(cell) == "gate":
                return ("gate", cell)
            net = self.cells[cell][1].get("A")
            if net is None:
                return ("open", cell)
        return ("open", net)


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def evaluate(master, pin):
    kind = re.sub(r"^sg13g2_|_\d+$", "", master)
    if kind in ("tiehi",):
        return MASK
    if kind in ("tielo",):
        return 0
    if kind in ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"):
        return pin["A"]
    if kind == "inv":
        return MASK ^ pin["A"]
    value = None
    if kind.rstrip("234b") in ("and", "nand"):
        value = MASK
        for p, v in pin.items():
            value &= (MASK ^ v) if p.endswith("_N") else v
    elif kind.rstrip("234b") in ("or", "nor"):
        value = 0
        for p, v in pin.items():
            value |= (MASK ^ v) if p.endswith("_N") else v
    elif kind.rstrip("23") in ("xor", "xnor"):
        value = 0
        for v in pin.values():
            value ^= v
    elif kind.startswith("a") and kind[1].isdigit():
        terms = defaultdict(lambda: MASK)
        for p, v in pin.items():
            terms[p[0]] &= v
        value = 0
        for v in terms.values():
            value |= v
    elif kind.startswith("o") and kind[1].isdigit():
        terms = defaultdict(int)
        for p, v in pin.items():
            terms[p[0]] |= v
        value = MASK
        for v in terms.values():
            value &= v
    elif kind.startswith("mux2"):
        value = (pin["S"] & pin["A1"]) | ((MASK ^ pin["S"]) & pin["A0"])
    else:
        raise SystemExit(f"no function for {master}")
    inverted = kind.startswith(("nand", "nor", "xnor")) or (kind[0] in "ao" and kind[1].isdigit() and kind.endswith("i")) or kind == "mux2i"
    return MASK ^ value if inverted else value


def ident(name):
    return "\\" + name.replace(" ", "_") + " "


def write_cones(path, module, netlist, cells, cuts, inputs, ends):
    with open(path, "w") as out:
        out.write(f"module {module} (\n")
        out.write(",\n".join([f"  input {ident('cut:' + c)}" for c in inputs] +
                             [f"  output {ident('end:' + e)}" for e, _ in ends]))
        out.write("\n);\n")

        def wire(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net in cuts:
                return ident("cut:" + netlist.cut_name(net))
            return ident(module + ":" + net)

        nets = set()
        for cell in cells:
            for p, n in netlist.cells[cell][1].items():
                if n not in cuts and n not in ("1'b0", "1'b1"):
                    nets.add(n)
        for net in sorted(nets):
            out.write(f"  wire {wire(net)};\n")
        for cell in sorted(cells):
            master, pins = netlist.cells[cell]
            connections = ", ".join(f".{p}({wire(n)})" for p, n in sorted(pins.items()) if p not in ("VDD", "VSS"))
            out.write(f"  {master} {ident(module + ':' + cell)} ({connections});\n")
        for end, net in ends:
            out.write(f"  assign {ident('end:' + end)} = {wire(net)};\n")
        out.write("endmodule\n")


# Proof command, from tools/ unless CONE_PROOF names another
CONE_PROOF = os.environ.get("CONE_PROOF") or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "tools", "cone_proof.py")


def prove(work, liberty):
    command = [CONE_PROOF, "--golden", f"{work}/released.v", "--candidate", f"{work}/patched.v",
               "--golden-top", "released", "--candidate-top", "patched", "--liberty", liberty,
               "--work", work]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise SystemExit("the cone proof timed out after 3600 s")
    except OSError as error:
        raise SystemExit(f"the cone proof did not run: {error}")
    print(result.stdout, end="")
    if result.returncode not in (0, 1):
        raise SystemExit(f"the cone proof did not run: {result.stderr[-2000:]}")

    # Only outputs proved equal count; those that differ or went undecided stay unproven
    unproven = set()
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"unproven end:(\S+) (differs|undecided)", line)
        if match:
            unproven.add(match.group(1))
    summary = re.search(r"^cone proof: (\d+) outputs, (\d+) proved equal, (\d+) differ, (\d+) undecided",
                        result.stdout, re.M)
    if summary is None:
        raise SystemExit("the cone proof printed no status")
    if int(summary.group(3)) + int(summary.group(4)) != len(unproven):
        raise SystemExit("the cone proof listed other outputs than it counted")
    return unproven


def base(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def tcl(value):
    return "{" + value + "}"


def check(patched_file, layout_file):
    """Every register of the patched synthesis against its namesake in a
    layout's netlist, by random simulation of its data, reset and enable."""
    patched = Netlist(patched_file)
    layout = Netlist(layout_file)
    random.seed(2)
    table = {}

    def draw(name):
        if name not in table:
            table[name] = random.getrandbits(PATTERNS)
        return table[name]

    flops = sorted(c for c in patched.cells if patched.kind(c) == "flop")
    differ = []
    for flop in flops:
        if flop not in layout.cells or layout.kind(flop) != "flop":
            differ.append(f"{flop} missing")
            continue
        for pin in ("D", "RESET_B", "GATE"):
            old = patched.end_net(flop, pin)
            new = layout.end_net(flop, pin)
            if (old is None) != (new is None):
                differ.append(f"{flop} {pin} gated in one netlist only")
            elif old is not None and patched.simulate(old, draw) != layout.simulate(new, draw):
                differ.append(f"{flop} {pin}")
    for line in differ[:20]:
        print(f"differs: {line}")
    verdict = "FAIL" if differ else "PASS"
    print(f"{verdict} eco-simulation: {len(flops)} registers of {patched_file} against {layout_file} "
          f"in {PATTERNS} random patterns, {len(differ)} differ")
    return 1 if differ else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--check":
        sys.setrecursionlimit(10000)
        sys.exit(check(sys.argv[2], sys.argv[3]))
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released final layout")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the cone proof")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--proof-cells", type=int, default=150, help="largest cone that is proved")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    released = Netlist(args.released)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # Registers and their comparison
    flops_released = {c for c in released.cells if released.kind(c) == "flop"}
    flops_patched = {c for c in patched.cells if patched.kind(c) == "flop"}
    removed = sorted(flops_released - flops_patched)
    added = sorted(flops_patched - flops_released)
    candidates = []
    for flop in sorted(flops_released & flops_patched):
        old = released.cells[flop][1]
        new = patched.cells[flop][1]
        for pin in ("D", "RESET_B", "GATE"):
            if released.end_net(flop, pin) is None and patched.end_net(flop, pin) is None:
                continue
            if released.end_net(flop, pin) is None or patched.end_net(flop, pin) is None:
                say(f"FAIL clocking of {flop} changed")
                continue
            if released.signature(released.end_net(flop, pin)) != patched.signature(patched.end_net(flop, pin)):
                candidates.append((flop, pin))
        if released.clock_root(old["CLK"])[0] != patched.clock_root(new["CLK"])[0]:
            say(f"FAIL clocking of {flop} changed")

    # Cones whose structure differs are simulated on random patterns, and
    # those that agree there are proved equal where the cone is small enough
    random.seed(1)
    table = {}

    def draw(name):
        if name not in table:
            table[name] = random.getrandbits(PATTERNS)
        return table[name]

    differ = []
    agree = []
    for flop, pin in candidates:
        if released.simulate(released.end_net(flop, pin), draw) != patched.simulate(patched.end_net(flop, pin), draw):
            differ.append((flop, pin))
        else:
            agree.append((flop, pin))
    say(f"simulation: {len(differ)} of {len(candidates)} differ")
    small = []
    large = []
    for flop, pin in agree:
        size = max(len(netlist.cone([netlist.end_net(flop, pin)])[0]) for netlist in (released, patched))
        (small if size <= args.proof_cells else large).append((flop, pin))
    cones = {}
    for netlist, name in ((released, "released"), (patched, "patched")):
        cones[name] = netlist.cone([netlist.end_net(flop, pin) for flop, pin in small])
    inputs = sorted({released.cut_name(n) for n in cones["released"][1]} |
                    {patched.cut_name(n) for n in cones["patched"][1]})
    for netlist, name in ((released, "released"), (patched, "patched")):
        cells, cuts = cones[name]
        write_cones(f"{args.work}/{name}.v", name, netlist, cells, cuts, inputs,
                    [(f"{flop}/{pin}", netlist.end_net(flop, pin)) for flop, pin in small])
    unproven = prove(args.work, args.liberty) if small else set()
    changed = differ + [(flop, pin) for flop, pin in small if f"{flop}/{pin}" in unproven]
    say(f"registers with other cone structure {len(candidates)}: {len(differ)} differ in simulation, "
        f"{len(small) - len(changed) + len(differ)} proved equal, {len(large)} equal in {PATTERNS} random patterns "
        f"with cones over {args.proof_cells} cells")
    for flop, pin in large:
        report.write(f"simulated {flop} {pin}\n")
    missing = [f for f in flops_released & flops_patched if f not in layout.cells]
    say(f"registers: released {len(flops_released)}, patched {len(flops_patched)}, "
        f"added {len(added)}, removed {len(removed)}, changed {len(changed)}")
    for flop, pin in changed:
        say(f"changed {flop} {pin}")
    for flop in added:
        say(f"added {flop}")
    for flop in removed:
        say(f"FAIL register removed {flop}")
    for flop in missing:
        say(f"FAIL register not in the layout {flop}")

    # Other end points: outputs, macro inputs and clock-gate enables
    for port, direction in patched.ports.items():
        if direction == "output" and patched.signature(port) != released.signature(port):
            say(f"FAIL output {port} changed; the plan handles registers only")
    for cell, (master, pins) in patched.cells.items():
        if patched.kind(cell) == "macro":
            for pin, net in pins.items():
                if "DOUT" not in pin and patched.signature(net) != released.signature(released.cells[cell][1][pin]):
                    say(f"FAIL macro input {cell}/{pin} changed")

    # Nets of the released layout by the signature of their own cones there.
    # Timing repair rebuilt some of the released synthesis's logic under the
    # same names, so a net is reused only where the layout computes it.
    reusable = {}
    for net, (cell, pin) in layout.driver.items():
        if layout.kind(cell) in ("logic", "flop", "macro"):
            reusable.setdefault(layout.signature(net), net)
    for port, direction in layout.ports.items():
        if direction == "input":
            reusable.setdefault(layout.signature(port), port)

    # Boundary of a cone in the layout
    def layout_net(net):
        if net in ("1'b0", "1'b1"):
            return None
        if net in patched.ports:
            return net
        cell, pin = patched.driver[net]
        kind = patched.kind(cell)
        if kind in ("flop", "macro") and cell in layout.cells:
            return layout.cells[cell][1][pin]
        return None

    # Copy the cones of the changed and added registers
    cells = {}
    nets = {}
    ties = []
    counter = [0]

    def new_net(net):
        if net in nets:
            return nets[net]
        counter[0] += 1
        nets[net] = f"{args.prefix}_net_{counter[0]}"
        return nets[net]

    def tie(value):
        counter[0] += 1
        net = f"{args.prefix}_net_{counter[0]}"
        name = f"{args.prefix}_tie_{len(ties)}"
        ties.append(name)
        cells[name] = (name, "sg13g2_tiehi" if value == "1" else "sg13g2_tielo",
                       [("L_HI" if value == "1" else "L_LO", net)])
        return net

    def map_net(net, load):
        if net in ("1'b0", "1'b1"):
            return tie(net[-1])
        boundary = layout_net(net)
        if boundary is not None:
            return boundary
        if net not in patched.driver:
            raise SystemExit(f"undriven net {net}")
        cell, pin = patched.driver[net]
        kind = patched.kind(cell)
        if kind == "tie":
            return tie(TIE[patched.cells[cell][0]])
        if kind == "flop":
            return new_net(net)
        signature = patched.signature(net)
        if signature in reusable:
            return reusable[signature]
        if kind != "logic":
            raise SystemExit(f"cone reaches {kind} {cell}")
        if cell not in cells:
            name = f"{args.prefix}_cell_{len(cells)}"
            cells[cell] = None
            master, pins = patched.cells[cell]
            mapped = []
            for p, n in sorted(pins.items()):
                if p in OUTPUT_PINS:
                    mapped.append((p, new_net(n)))
                else:
                    mapped.append((p, map_net(n, (name, p))))
            cells[cell] = (name, master, mapped)
        return new_net(net)

    rewire = []
    for flop, pin in changed:
        if pin == "GATE":
            say(f"FAIL clock-gate enable of {flop} changed; the plan rewires data and reset pins only")
            continue
        net = patched.cells[flop][1][pin]
        rewire.append((flop, pin, map_net(net, (flop, pin))))

    registers = []
    gates = {}
    shared = {}
    gate_sig = {}
    for cell in released.cells:
        if released.kind(cell) == "gate":
            gate_sig.setdefault((released.signature(released.cells[cell][1]["GATE"]),
                                 released.clock_root(released.cells[cell][1]["CLK"])), []).append(cell)
    sinks = defaultdict(list)
    for flop in flops_released:
        root = released.clock_root(released.cells[flop][1]["CLK"])
        sinks[root].append(flop)
    for flop in added:
        master, pins = patched.cells[flop]
        data = map_net(pins["D"], (flop, "D"))
        reset = map_net(pins["RESET_B"], (flop, "RESET_B"))
        kind, source = patched.clock_root(pins["CLK"])
        domain = patched.clock_root(patched.cells[source][1]["CLK"])[1] if kind == "gate" else source
        unit = flop.split(".")[0]
        if kind == "port":
            reference = ("ungated", [source])
        else:
            gate = patched.cells[source][1]
            key = (patched.signature(gate["GATE"]), patched.clock_root(gate["CLK"]))
            if key in gate_sig:
                # A new gate with the released gate's enable, for every eight
                # registers, so that the released gate's leaves keep their load
                released_gate = sorted(gate_sig[key])[0]
                group = shared.setdefault(key, [])
                if not group or group[-1][1] == 8:
                    name = f"{args.prefix}_clockgate_{len(gates)}"
                    gates[(key, len(group))] = (name, layout.cells[released_gate][0],
                                                layout.cells[released_gate][1]["GATE"],
                                                layout.cells[released_gate][1]["SCE"], [domain])
                    group.append([name, 0])
                group[-1][1] += 1
                reference = ("gate", [group[-1][0]])
            else:
                if source not in gates:
                    gates[source] = (f"{args.prefix}_clockgate_{len(gates)}", patched.cells[source][0],
                                     map_net(gate["GATE"], (source, "GATE")),
                                     map_net(gate["SCE"], (source, "SCE")), [domain])
                reference = ("gate", [gates[source][0]])
        scan = master.replace("sg13g2_dfrbpq", "sg13g2_sdfrbpq")
        registers.append((flop, scan, new_net(pins["Q"]) if pins["Q"] not in patched.ports else pins["Q"],
                          data, reset, domain, reference))

    say(f"cone cells {len(cells)}, new clock gates {len(gates)}, ties {len(ties)}, rewired pins {len(rewire)}")

    # Bounds for the ECO's own goals: the cells that the layout can gain, the
    # released cells of the replaced cones, and the nets that the change touches
    old_cells, old_cuts = layout.cone([layout.cells[flop][1][pin] for flop, pin in changed if pin != "GATE"])
    planned = len(cells) + len(registers) + len(gates)
    touched = len(set(nets.values())) + len(old_cells) + 3 * len(registers)
    say(f"bounds: planned cells {planned}, released cone cells {len(old_cells)}, touched nets {touched}")
    for (flop, scan, q, data, reset, domain, reference) in registers:
        say(f"register {flop} {scan} {domain} {reference[0]} {reference[1][0]} ({len(reference[1])} choices)")
    for source, gate in gates.items():
        say(f"clock gate {gate[0]} for {source} on the tree of {gate[4][0]} ({len(gate[4])} choices)")

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco_plan.py from {args.released}, {args.patched} and {args.layout}\n")
        out.write("set eco_cells {\n")
        for name, master, mapped in cells.values():
            out.write("  " + " ".join([tcl(name), master, "{" + " ".join(f"{p} {tcl(n or '')}" for p, n in mapped) + "}"]) + "\n")
        out.write("}\nset eco_rewire {\n")
        for flop, pin, net in rewire:
            out.write(f"  {tcl(flop)} {pin} {tcl(net or '')}\n")
        out.write("}\nset eco_gates {\n")
        for name, master, enable, test, leaf in gates.values():
            out.write(f"  {tcl(name)} {master} {tcl(enable or '')} {tcl(test or '')} {{{' '.join(tcl(x) for x in leaf)}}}\n")
        out.write("}\n")
        for clock in sorted({source for kind, source in sinks if kind == "port"}):
            ungated = sorted(f for f in sinks[("port", clock)] if f in layout.cells)
            out.write(f"set eco_leaves({clock}) {{" + " ".join(tcl(f) for f in ungated) + "}\n")
        out.write("set eco_registers {\n")
        for flop, scan, q, data, reset, domain, reference in registers:
            out.write(f"  {tcl(flop)} {scan} {tcl(q)} {tcl(data or '')} {tcl(reset or '')} {domain} {reference[0]} {{{' '.join(tcl(x) for x in reference[1])}}}\n")
        out.write("}\n")
    report.close()
    if any(line.startswith("FAIL") for line in open(args.report)):
        sys.exit(1)


if __name__ == "__main__":
    main()
