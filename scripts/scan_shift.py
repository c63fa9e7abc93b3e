#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py     gate-level shift test through every scan chain
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

DOMAINS = ("clk", "axi_clk")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) < 4:
                raise CheckError(f"{path}:{number}: fewer than four fields")
            try:
                index, length, inverting = int(fields[0]), int(fields[2]), int(fields[3])
            except ValueError:
                raise CheckError(f"{path}:{number}: index, length and inverting count must be integers")
            domain = fields[1]
            flops = fields[4:]
            if domain not in DOMAINS:
                raise CheckError(f"{path}:{number}: unknown clock domain '{domain}'")
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} is described twice")
            if length < 1 or length != len(flops):
                raise CheckError(f"{path}:{number}: length {length} but {len(flops)} flops listed")
            if inverting < 0:
                raise CheckError(f"{path}:{number}: negative inverting count")
            chains[index] = {"domain": domain, "length": length, "inverting": inverting, "flops": flops}
    if not chains:
        raise CheckError(f"{path}: no chain described")
    expected = set(range(len(chains)))
    if set(chains) != expected:
        raise CheckError(f"{path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


# ------------------------------------------------------------------------------
# Netlist connectivity
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "endmodule"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)

    instances = {}
    drivers = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS or first.startswith("`"):
            continue
        if first == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:60]}'")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
        instances[name] = (master, pins)
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    if not instances:
        raise CheckError(f"{path}: no instance found")
    return instances, drivers, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace_chain(index, instances, drivers, aliases):
    """Flops and inverting cells from scan_in[index] to scan_out[index]."""
    flops = []
    inverting = 0
    net = resolve(f"scan_out[{index}]", aliases)
    for _ in range(1_000_000):
        if net == f"scan_in[{index}]":
            flops.reverse()
            return flops, inverting, None
        if net not in drivers:
            flops.reverse()
            return flops, inverting, f"net {net} has no driver"
        name, pin = drivers[net]
        master, pins = instances[name]
        if "SI" in pins:
            flops.append(name)
            inverting += pin == "QN"
            net = resolve(pins["SI"], aliases)
        elif PASS_THROUGH.match(master) and "A" in pins:
            inverting += bool(INVERTING.match(master))
            net = resolve(pins["A"], aliases)
        else:
            flops.reverse()
            return flops, inverting, f"net {net} is driven by {master} {name}"
    raise CheckError(f"chain {index} does not end")


def compare_structure(chains, instances, drivers, aliases):
    problems = []
    for index, chain in sorted(chains.items()):
        flops, inverting, broken = trace_chain(index, instances, drivers, aliases)
        if broken:
            problems.append(f"chain {index}: traced back {len(flops)} flops from scan_out[{index}], then {broken}")
            continue
        if flops != chain["flops"]:
            first = next((k for k, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b), min(len(flops), chain["length"]))
            problems.append(f"chain {index}: netlist holds {len(flops)} flops, description {chain['length']}, first difference at position {first}")
        elif inverting != chain["inverting"]:
            problems.append(f"chain {index}: {inverting} inverting cells in the netlist, {chain['inverting']} in the description")
    return problems


# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

BENCH = """\
// Written by scripts/scan_shift.py from {chains_file}; do not edit.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS = {count};
  localparam int      CYCLES = {cycles};
  localparam realtime HALF_PERIOD = {half_period}ns;
  localparam int      LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit      INVERT [CHAINS] = '{{{inverts}}};

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        pix_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  lieksa_iqd dut (
    .clk (clk), .rst_n (rst_n), .axi_clk (axi_clk), .axi_rst_n (axi_rst_n),
    .pix_valid (1'b0), .pix_ready (pix_ready), .pix_data (32'd0), .pix_sof (1'b0),
    .pix_eol (1'b0), .pix_eof (1'b0), .pix_cam (3'd0),
    .rpt_valid (rpt_valid), .rpt_ready (1'b1), .rpt_data (rpt_data),
    .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready), .s_axi_awaddr (12'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1), .s_axi_bresp (s_axi_bresp),
    .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready), .s_axi_araddr (12'd0),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1), .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp), .irq (irq),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Both clocks at the shift period, rising together
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    axi_clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  // Stream of each chain
  logic [CYCLES-1:0] stream [CHAINS];
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h{seed:08x} ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[0];
      end
      scan_in[chain] = stream[chain][0];
    end
  end

  // The output after edge n shows the bit sent before edge n - LENGTH + 1.
  int edges = 0;
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_seen [CHAINS];
  logic first_expected [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
  end

  always @(posedge clk) edges++;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= LENGTH[chain]) begin
        logic expected;
        expected = stream[chain][edges - LENGTH[chain]] ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = edges - LENGTH[chain];
            first_seen[chain] = scan_out[chain];
            first_expected[chain] = expected;
          end
          wrong[chain]++;
        end
      end
    end
    if (edges < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][edges];
    end else begin
      finish_run();
    end
  end

  task automatic finish_run();
    int broken = 0;
    int bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += compared[chain];
      if (compared[chain] == 0) begin
        $display("SCAN chain %0d: FAIL, nothing compared", chain);
        broken++;
      end else if (wrong[chain] > 0) begin
        $display("SCAN chain %0d: FAIL, %0d of %0d bits wrong, first at bit %0d (expected %b, got %b)",
                 chain, wrong[chain], compared[chain], first_wrong[chain], first_expected[chain], first_seen[chain]);
        broken++;
      end else begin
        $display("SCAN chain %0d: length %0d, %0d bits shifted out as expected", chain, LENGTH[chain], compared[chain]);
      end
    end
    if (broken > 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken", broken, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, bits);
    $finish;
  endtask

endmodule
"""


def write_bench(path, chains, chains_file, extra, period_ns, seed):
    count = len(chains)
    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    inverts = ", ".join(str(chains[index]["inverting"] % 2) for index in range(count))
    cycles = max(chain["length"] for chain in chains.values()) + extra
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(BENCH.format(chains_file=chains_file, count=count, cycles=cycles,
                                  half_period=period_ns / 2, lengths=lengths, inverts=inverts,
                                  seed=seed & 0xFFFFFFFF))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def simulate(options, netlist, chains, folder):
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "scan_shift_tb.sv")
    write_bench(bench, chains, options.chains, options.extra, options.period_ns, options.seed)

    file_list = os.path.join(folder, "scan_shift.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        for models in options.models:
            handle.write(f"-f {os.path.abspath(models)}\n")
        for source in options.source:
            handle.write(os.path.abspath(source) + "\n")
        handle.write(os.path.abspath(netlist) + "\n")
        handle.write(os.path.abspath(bench) + "\n")

    log = os.path.join(folder, "scan_shift.log")
    command = shlex.split(options.simulator) + [file_list]
    with open(log, "w", encoding="utf-8") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"

    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.startswith("SCAN")]
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in lines)
    failed_chains = {int(match.group(1)) for match in (re.match(r"SCAN chain (\d+): FAIL", line) for line in lines) if match}
    if status != 0 and not any(line.startswith("SCAN FAIL") for line in lines):
        lines.append(f"SCAN FAIL: the simulator ended with status {status}, see {log}")
    return passed, lines, failed_chains


def check(options, netlist, chains, folder):
    instances, drivers, aliases = read_netlist(netlist)
    problems = compare_structure(chains, instances, drivers, aliases)
    for problem in problems:
        print(f"scan_shift: {problem}")
    passed, lines, failed_chains = simulate(options, netlist, chains, folder)
    for line in lines:
        print(line)
    return passed and not problems, problems, failed_chains


def cut_link(netlist, chains, folder):
    """Copy of the netlist with the middle flop of the longest chain fed a constant."""
    index = max(chains, key=lambda key: chains[key]["length"])
    flop = chains[index]["flops"][chains[index]["length"] // 2]
    with open(netlist, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    escaped = re.escape("\\" + flop) + r"\s" if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else re.escape(flop) + r"\b"
    start = re.search(r"[A-Za-z_][\w$]*\s+" + escaped + r"\s*\(", text)
    if not start:
        raise CheckError(f"self-test: flop {flop} not found in {netlist}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        raise CheckError(f"self-test: flop {flop} has no single SI connection")
    os.makedirs(folder, exist_ok=True)
    cut = os.path.join(folder, "cut_" + os.path.basename(netlist))
    with open(cut, "w", encoding="utf-8") as handle:
        handle.write(text[:start.start()] + body + text[end:])
    return cut, index, flop


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random stream through every scan chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description written by the flow")
    parser.add_argument("--out", required=True, help="folder for the bench, file list and log")
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last word")
    parser.add_argument("--models", action="append", default=[], help="file list of cell models")
    parser.add_argument("--source", action="append", default=[], help="further sources, such as macro models")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra", type=int, default=128, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x1EC5A)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--self-test", action="store_true", help="cut one link in a copy and expect a failure")
    options = parser.parse_args()

    try:
        for path in [options.netlist, options.chains] + options.models + options.source:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        chains = read_chains(options.chains)

        if not options.self_test:
            passed, _, _ = check(options, options.netlist, chains, options.out)
            print(f"scan_shift: {'PASS' if passed else 'FAIL'}, {len(chains)} chains of {options.netlist}")
            return 0 if passed else 1

        folder = os.path.join(options.out, "selftest")
        shutil.rmtree(folder, ignore_errors=True)
        cut, index, flop = cut_link(options.netlist, chains, folder)
        print(f"scan_shift: self-test, chain {index} cut at {flop} in {cut}")
        passed, problems, failed_chains = check(options, cut, chains, folder)
        caught = not passed and failed_chains == {index} and any(f"chain {index}:" in problem for problem in problems)
        if caught:
            print(f"scan_shift: self-test PASS, the cut in chain {index} was found by simulation and by the trace")
            return 0
        print(f"scan_shift: self-test FAIL, the cut in chain {index} was not found as expected "
              f"(chains failing in simulation: {sorted(failed_chains)})")
        return 1
    except (OSError, CheckError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
