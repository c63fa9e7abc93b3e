#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_clock_enables.py     proofs of the SRAM macro clock enables
# ------------------------------------------------------------------------------
"""Clock enables of the SRAM macros, and the hold of the macro models, on
gate netlists that Yosys wrote as JSON. Registers are free values shared by
name between the two designs, which holds only because the equivalence proof
pairs every register with its namesake. Only unsat passes, and unknown, a
time-out or an unread cell fails."""

import argparse
import json
import re
import subprocess
import sys

GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: f"(not {p['A']})",
    "$_AND_": lambda p: f"(and {p['A']} {p['B']})",
    "$_NAND_": lambda p: f"(not (and {p['A']} {p['B']}))",
    "$_OR_": lambda p: f"(or {p['A']} {p['B']})",
    "$_NOR_": lambda p: f"(not (or {p['A']} {p['B']}))",
    "$_XOR_": lambda p: f"(xor {p['A']} {p['B']})",
    "$_XNOR_": lambda p: f"(not (xor {p['A']} {p['B']}))",
    "$_ANDNOT_": lambda p: f"(and {p['A']} (not {p['B']}))",
    "$_ORNOT_": lambda p: f"(or {p['A']} (not {p['B']}))",
    "$_MUX_": lambda p: f"(ite {p['S']} {p['B']} {p['A']})",
    "$_NMUX_": lambda p: f"(not (ite {p['S']} {p['B']} {p['A']}))",
    "$_AOI3_": lambda p: f"(not (or (and {p['A']} {p['B']}) {p['C']}))",
    "$_OAI3_": lambda p: f"(not (and (or {p['A']} {p['B']}) {p['C']}))",
    "$_AOI4_": lambda p: f"(not (or (and {p['A']} {p['B']}) (and {p['C']} {p['D']})))",
    "$_OAI4_": lambda p: f"(not (and (or {p['A']} {p['B']}) (or {p['C']} {p['D']})))",
}
FLOPS = {"$_DFF_P_", "$_DFF_N_"}


class Failure(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self, path, top, tag):
        self.tag = tag
        try:
            modules = json.load(open(path))["modules"]
            module = modules[top]
        except (OSError, KeyError, ValueError) as error:
            raise Failure(f"{path}: {error}")
        self.path = path
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if net.get("upto") else position)
                self.names.setdefault(bit, []).append((net.get("hide_name", 0), name, index, width))

        # Drivers
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for position, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, position))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise Failure(f"{path}: cell {name} of {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) in ("output", "inout"):
                    for position, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, pin, position))

    def drive(self, bit, source):
        if isinstance(bit, str):
            raise Failure(f"{self.path}: a constant is driven by {source}")
        if bit in self.driver:
            raise Failure(f"{self.path}: {self.label(bit)} has two drivers")
        self.driver[bit] = source

    def label(self, bit):
        names = sorted(self.names.get(bit, [(1, f"net {bit}", 0, 1)]))
        hidden, name, index, width = names[0]
        return name if width == 1 else f"{name}[{index}]"

    def of_type(self, types):
        return sorted(name for name, cell in self.cells.items() if cell["type"] in types)

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            raise Failure(f"{self.path}: pin {pin} of {cell} is missing or not one bit")
        return bits[0]

    def flop_name_check(self):
        # Shared names rest on this: each flop is named after the register
        # bit that it holds, as in the netlists of the equivalence proof.
        for name in self.of_type(FLOPS):
            q = self.pin(name, "Q")
            # The netlist writer puts _reg before the first bracket of the
            # wire's name, and the bit after it.
            expected = set()
            for _, wire, index, width in self.names.get(q, []):
                cut = wire.find("[")
                stem = wire + "_reg" if cut < 0 else wire[:cut] + "_reg" + wire[cut:]
                expected.add(stem if width == 1 else f"{stem}[{index}]")
            if name not in expected:
                raise Failure(f"{self.path}: flop {name} is not named after its output {self.label(q)}")


# ==============================================================================
# Formulas
# ==============================================================================

class Formulas:
    """Boolean terms of netlist bits, with the leaves free and shared by name."""

    def __init__(self, constants):
        self.constants = constants
        self.leaves = {}
        self.lines = []
        self.memo = {}
        self.count = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"v{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def define(self, term):
        self.count += 1
        symbol = f"t{self.count}"
        self.lines.append(f"(define-fun {symbol} () Bool {term})")
        return symbol

    def source_leaf(self, netlist, bit, source):
        if source[0] == "port":
            name, position = source[1], source[2]
            key = f"{name}[{position}]" if len(netlist.ports[name]["bits"]) > 1 else name
            if key in self.constants:
                return "true" if self.constants[key] else "false"
            return self.leaf(f"input {key}")
        cell = netlist.cells[source[1]]
        if cell["type"] in FLOPS:
            return self.leaf(f"register {source[1]}")
        if netlist.boxes and cell["type"] in netlist.boxes:
            return self.leaf(f"macro {source[1]}.{source[2]}[{source[3]}]")
        if netlist.gate and cell["type"] == netlist.gate[0]:
            # A gated clock read as data stays a value of its own design.
            return self.leaf(f"{netlist.tag} gated clock {source[1]}")
        return None

    def constant(self, netlist, bit):
        if bit in ("0", "1"):
            return "true" if bit == "1" else "false"
        # Each x or z bit is a free value of its own.
        return self.leaf(f"{netlist.tag} constant {bit} #{len(self.leaves)}")

    def term(self, netlist, root):
        if isinstance(root, str):
            return self.constant(netlist, root)
        stack = [root]
        while stack:
            bit = stack[-1]
            key = (netlist.tag, bit)
            if key in self.memo:
                stack.pop()
                continue
            source = netlist.driver.get(bit)
            if source is None:
                raise Failure(f"{netlist.path}: {netlist.label(bit)} has no driver")
            leaf = self.source_leaf(netlist, bit, source)
            if leaf is not None:
                self.memo[key] = leaf
                stack.pop()
                continue
            cell = netlist.cells[source[1]]
            if cell["type"] not in GATES:
                raise Failure(f"{netlist.path}: {netlist.label(bit)} comes from {source[1]} "
                              f"of {cell['type']}, which is not read")
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input"}
            waiting = [b for b in inputs.values() if not isinstance(b, str) and (netlist.tag, b) not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            parts = {pin: self.constant(netlist, b) if isinstance(b, str) else self.memo[(netlist.tag, b)]
                     for pin, b in inputs.items()}
            self.memo[key] = self.define(GATES[cell["type"]](parts))
            stack.pop()
        return self.memo[(netlist.tag, root)]


def solve(formulas, queries, timeout):
    """Runs every query, a name and a term that must be unsatisfiable."""
    script = ["(set-option :produce-models true)", f"(set-option :timeout {timeout * 1000})"]
    script += formulas.lines
    leaf_list = " ".join(formulas.leaves.values()) if formulas.leaves else ""
    for number, (name, term) in enumerate(queries):
        script.append(f'(echo "query {number}")')
        script.append("(push 1)")
        script.append(f"(assert {term})")
        script.append("(check-sat)")
        if leaf_list:
            script.append(f"(get-value ({leaf_list}))")
        script.append("(pop 1)")
    script.append('(echo "end")')
    try:
        run = subprocess.run(["z3", "-smt2", "-in"], input="\n".join(script) + "\n",
                             capture_output=True, text=True, timeout=timeout * (len(queries) + 2))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the solver did not run to the end: {error}")
    text = run.stdout
    if not text.rstrip().endswith("end"):
        raise Failure(f"the solver stopped early: {(text + run.stderr)[-400:]}")
    chunks = re.split(r'^query (\d+)\n', text, flags=re.M)[1:]
    answers = {}
    names = {symbol: key for key, symbol in formulas.leaves.items()}
    for number, body in zip(chunks[0::2], chunks[1::2]):
        lines = body.strip().splitlines()
        verdict = lines[0].strip() if lines else ""
        witness = []
        if verdict == "sat":
            for symbol, value in re.findall(r"\((v\d+) (true|false)\)", body):
                if value == "true":
                    witness.append(names[symbol])
        answers[int(number)] = (verdict, witness)
    if sorted(answers) != list(range(len(queries))):
        raise Failure("the solver answered only part of the queries")
    return [answers[number] for number in range(len(queries))]


# ==============================================================================
# Clock enables
# ==============================================================================

def clock_enable(netlist, formulas, bit, clock, gate):
    """Term of the enable under which an edge of the clock reaches the bit,
    with the chain of clock gates that it passes."""
    cell_type, clock_pin, enable_pins, output_pin = gate
    factors = []
    chain = []
    while True:
        source = netlist.driver.get(bit)
        if source is None:
            raise Failure(f"{netlist.path}: the clock net {netlist.label(bit)} has no driver")
        if source[0] == "port":
            if source[1] != clock:
                raise Failure(f"{netlist.path}: a macro clock comes from port {source[1]}, not {clock}")
            break
        cell = netlist.cells[source[1]]
        if cell["type"] != cell_type or source[2] != output_pin:
            raise Failure(f"{netlist.path}: the clock net {netlist.label(bit)} comes from "
                          f"{source[1]} of {cell['type']}, which is no clock gate")
        chain.append(source[1])
        pins = [formulas.term(netlist, netlist.pin(source[1], pin)) for pin in enable_pins]
        factors.append(pins[0] if len(pins) == 1 else f"(or {' '.join(pins)})")
        bit = netlist.pin(source[1], clock_pin)
    if not factors:
        return "true", chain
    return (factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"), chain


def enables(args):
    gate = (args.gate, args.gate_clock, args.gate_enable.split(","), args.gate_output)
    boxes = set(args.macro)
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        constants[name] = value == "1"

    designs = []
    for tag, path in (("reference", args.reference), ("stepping", args.stepping)):
        netlist = Netlist(path, args.top, tag)
        netlist.boxes = boxes
        netlist.gate = gate
        netlist.flop_name_check()
        designs.append(netlist)
    reference, stepping = designs

    # Registers against the netlists of the equivalence proof
    for netlist, listing in zip(designs, (args.reference_registers, args.stepping_registers)):
        if listing:
            prefix = f"{args.top}/"
            proved = {line[len(prefix):] if line.startswith(prefix) else line
                      for line in open(listing).read().splitlines() if line.strip()}
            here = set(netlist.of_type(FLOPS))
            if proved != here:
                extra = sorted(here ^ proved)[:5]
                raise Failure(f"{netlist.path}: the registers are not those of {listing}, e.g. {extra}")

    macros = [sorted(netlist.of_type(boxes), key=natural) for netlist in designs]
    if macros[0] != macros[1]:
        raise Failure("the two designs hold other macro instances: "
                      f"{sorted(set(macros[0]) ^ set(macros[1]))[:5]}")
    if not macros[0]:
        raise Failure("no macro instance is found")

    formulas = Formulas(constants)
    queries = []
    rows = []
    for macro in macros[0]:
        terms = {}
        for netlist in designs:
            chip_enable = formulas.term(netlist, netlist.pin(macro, args.chip_enable))
            enable, chain = clock_enable(netlist, formulas, netlist.pin(macro, args.clock_pin),
                                         args.clock, gate)
            terms[netlist.tag] = (chip_enable, enable, chain)
        ce_old, en_old, chain_old = terms["reference"]
        ce_new, en_new, chain_new = terms["stepping"]
        first = len(queries)
        queries.append((f"{macro}: reference clock off with chip enable high", f"(and {ce_old} (not {en_old}))"))
        queries.append((f"{macro}: stepping clock off with chip enable high", f"(and {ce_new} (not {en_new}))"))
        queries.append((f"{macro}: stepping clock on where the reference clock is off", f"(and {en_new} (not {en_old}))"))
        queries.append((f"{macro}: reference clock on where the stepping clock is off", f"(and {en_old} (not {en_new}))"))
        rows.append((macro, first, chain_old, chain_new))

    answers = solve(formulas, queries, args.timeout)

    # Verdict by macro
    failures = 0
    narrowed = 0
    print(f"{'macro':58s} {'ref ce':>7s} {'new ce':>7s} {'new>ref':>8s}  enable")
    for macro, first, chain_old, chain_new in rows:
        verdicts = [answers[first + k][0] for k in range(4)]
        marks = ["ok" if verdict == "unsat" else ("FAIL" if verdict == "sat" else "UNDECIDED")
                 for verdict in verdicts[:3]]
        if verdicts[3] == "sat":
            change = "narrowed"
            narrowed += 1
        elif verdicts[3] == "unsat":
            change = "unchanged"
        else:
            change = "undecided"
        print(f"{macro:58s} {marks[0]:>7s} {marks[1]:>7s} {marks[2]:>8s}  {change}")
        print(f"    gates: {' < '.join(chain_old) or 'none'} -> {' < '.join(chain_new) or 'none'}")
        for k in range(3):
            verdict, witness = answers[first + k]
            if verdict != "unsat":
                failures += 1
                shown = ", ".join(witness[:12]) + (" ..." if len(witness) > 12 else "")
                print(f"    {queries[first + k][0]}: {verdict}"
                      + (f", with these high and all else low: {shown or 'none'}" if verdict == "sat" else ""))
    if failures:
        raise Failure(f"{failures} of {3 * len(rows)} clock enable properties do not hold")
    print(f"macro_clock_enables: PASS, {len(rows)} macros, {3 * len(rows)} properties unsat, "
          f"{narrowed} clocks narrowed, {len(formulas.leaves)} free values")


# ==============================================================================
# Macro models
# ==============================================================================

def hold(args):
    netlist = Netlist(args.model, args.top, "model")
    netlist.boxes = set()
    netlist.gate = None
    flops = netlist.of_type(FLOPS)
    if not flops:
        raise Failure(f"{args.model}: the model holds no register")
    clock = netlist.ports.get(args.clock)
    if clock is None:
        raise Failure(f"{args.model}: no port {args.clock}")
    for name in flops:
        if netlist.cells[name]["type"] != "$_DFF_P_" or netlist.pin(name, "C") != clock["bits"][0]:
            raise Failure(f"{args.model}: register {name} is not on the rising edge of {args.clock}")

    # Read data straight from registers
    output = netlist.ports.get(args.read_data)
    if output is None:
        raise Failure(f"{args.model}: no port {args.read_data}")
    for bit in output["bits"]:
        source = netlist.driver.get(bit)
        if source is None or source[0] != "cell" or netlist.cells[source[1]]["type"] not in FLOPS:
            raise Failure(f"{args.model}: {netlist.label(bit)} does not come from a register")

    formulas = Formulas({args.chip_enable: False})
    changes = []
    for name in flops:
        d = formulas.term(netlist, netlist.pin(name, "D"))
        q = formulas.term(netlist, netlist.pin(name, "Q"))
        changes.append(f"(xor {d} {q})")
    answers = solve(formulas, [("a register changes", f"(or {' '.join(changes)})")], args.timeout)
    verdict, witness = answers[0]
    if verdict != "unsat":
        raise Failure(f"{args.model}: an edge with {args.chip_enable} low can change a register ({verdict}), "
                      f"with these high: {', '.join(witness[:12])}")
    print(f"macro_clock_enables: PASS, {args.top} holds its {len(flops)} register bits and "
          f"{len(output['bits'])} read data bits on an edge with {args.chip_enable} low")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("enables")
    first.add_argument("--reference", required=True, help="JSON netlist of the reference RTL")
    first.add_argument("--stepping", required=True, help="JSON netlist of the patched RTL")
    first.add_argument("--reference-registers", help="register names of the equivalence proof's netlist")
    first.add_argument("--stepping-registers", help="register names of the equivalence proof's netlist")
    first.add_argument("--top", required=True)
    first.add_argument("--macro", action="append", required=True)
    first.add_argument("--chip-enable", default="ce_in")
    first.add_argument("--clock-pin", default="clk")
    first.add_argument("--clock", default="clk", help="top clock port")
    first.add_argument("--gate", required=True, help="clock gate cell")
    first.add_argument("--gate-clock", default="CLK")
    first.add_argument("--gate-enable", default="ENA,SE", help="pins whose OR opens the gate")
    first.add_argument("--gate-output", default="GCLK")
    first.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    first.add_argument("--timeout", type=int, default=120, help="seconds for one query")

    second = commands.add_parser("hold")
    second.add_argument("--model", required=True, help="JSON netlist of a macro model")
    second.add_argument("--top", required=True)
    second.add_argument("--clock", default="clk")
    second.add_argument("--chip-enable", default="ce_in")
    second.add_argument("--read-data", default="rd_out")
    second.add_argument("--timeout", type=int, default=300)

    args = parser.parse_args()
    try:
        enables(args) if args.command == "enables" else hold(args)
    except Failure as failure:
        sys.exit(f"macro_clock_enables: FAIL, {failure}")


if __name__ == "__main__":
    main()
