#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# release_proof.py     patched RTL against the RTL of a release
# ------------------------------------------------------------------------------
"""The team tools come in as command lines, so that this file names none.
Every part of a comparison runs even where an earlier part fails, so that a
test case shows which part caught its fault."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE_FUNCTION = re.compile(r"function\s+automatic\s+(\w+(?:\s+unsigned)?)\s+(\w+)\s*\((.*?)\)\s*;", re.S)


class Failure(Exception):
    pass


def run(command, log, cwd=None, env=None, check=True):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if check and result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure(f"{shlex.join(command[:3])} .. exited {result.returncode}, see {log}:\n" + "\n".join(tail))
    return result.returncode


def real(paths):
    resolved = [os.path.realpath(path) for path in paths]
    for path in resolved:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    return resolved


def count_outputs(netlist, top):
    text = open(netlist).read()
    header = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not header:
        raise Failure(f"{netlist} has no module {top}")
    bits = 0
    for width in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;", header.group(0), re.M):
        bits += abs(int(width[0]) - int(width[1])) + 1 if width[0] else 1
    return bits


def count_instances(netlist, cell):
    return len(re.findall(rf"^\s*\\?{re.escape(cell)}\s+\S+", open(netlist).read(), re.M))


def box_inputs(boxes):
    """Input bits of each box module in a boxes file."""
    result = {}
    for name, body in re.findall(r"module\s+(\S+?)\s*\(.*?\);(.*?)endmodule", open(boxes).read(), re.S):
        bits = 0
        for width in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;", body, re.M):
            bits += abs(int(width[0]) - int(width[1])) + 1 if width[0] else 1
        result[name] = bits
    return result


# ==============================================================================
# One side
# ==============================================================================

def package_stub(bench, package):
    sources = [path for path in bench if re.search(rf"^\s*package\s+{package}\s*;", open(path).read(), re.M)]
    if len(sources) != 1:
        raise Failure(f"the bench holds {len(sources)} definitions of package {package}")
    lines = [f"package {package};"]
    for kind, name, ports in PACKAGE_FUNCTION.findall(open(sources[0]).read()):
        lines.append(f"  function automatic {kind} {name}({' '.join(ports.split())});")
        if kind != "void":
            lines.append("    return '0;")
        lines.append("  endfunction")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def model_hold(args, bench, macro, out, model=None):
    """The model with its record package emptied, as Yosys gates."""
    models = [model] if model else [path for path in bench if os.path.basename(path) == f"{macro}.sv"]
    if len(models) != 1:
        raise Failure(f"the bench holds {len(models)} models of {macro}")
    packages = sorted(set(re.findall(r"\b(\w+)::", open(models[0]).read())))
    stubs = []
    for package in packages:
        stub = os.path.join(out, f"{package}_empty.sv")
        with open(stub, "w") as handle:
            handle.write(package_stub(bench, package))
        stubs.append(stub)
    netlist = os.path.join(out, f"model_{macro}.json")
    script = (f"read_slang --ignore-initial {' '.join(stubs)} {models[0]} --top {macro}; "
              f"hierarchy -top {macro}; proc; memory_map; techmap; opt_clean; write_json {netlist}")
    run(["yosys", "-q", "-p", script], os.path.join(out, f"model_{macro}.yosys.log"))
    log = os.path.join(out, f"model_{macro}.hold.log")
    code = run([sys.executable, os.path.join(HERE, "macro_clock_enables.py"), "hold", "--model", netlist,
                "--top", macro], log, check=False)
    return open(log).read().strip() or f"macro_clock_enables: FAIL, exit {code} with no word"


def model(args):
    os.makedirs(args.out, exist_ok=True)
    line = model_hold(args, args.bench, args.macro, args.out, args.model)
    print(line)
    if " PASS," not in line:
        sys.exit(1)


def gates(args, reference, boxes, liberty, stem, zero, json_out):
    env = dict(os.environ, GATE_REFERENCE=reference, GATE_BOXES=boxes or "", GATE_LIBERTY=" ".join(liberty),
               GATE_TOP=args.top, GATE_OUT=stem, GATE_ZERO="1" if zero else "0",
               GATE_JSON="1" if json_out else "0")
    run(["yosys", "-q", "-c", os.path.join(HERE, "gate_netlist.tcl")], stem + ".yosys.log", env=env)


def side(args):
    out = args.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    design = json.load(open(args.design))
    cells = real(args.cell_library)
    macro_libraries = real(args.macro_library)
    reference = shlex.split(args.reference_command)

    # RTL with the macro clock pins cut
    run([sys.executable, os.path.join(HERE, "unclocked_macros.py"), "--design", args.design,
         "--out", os.path.join(out, "unclocked")], os.path.join(out, "unclocked.log"))
    unclocked = open(os.path.join(out, "unclocked", "files.txt")).read().split()

    # Word-level references
    jobs = [("unclocked", cells, unclocked), ("clocked", cells + macro_libraries, design["files"])]
    for name, libraries, files in jobs:
        command = reference + ["--top", args.top]
        for library in libraries:
            command += ["--lib", library]
        command += ["--findings", os.path.join(out, f"{name}.findings"), "-o", os.path.join(out, f"{name}.ref.v")]
        run(command + files, os.path.join(out, f"{name}.ref.log"))

    # Gate netlists and model checks, side by side
    boxes = os.path.join(out, "unclocked.ref.v.boxes")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        tasks = [
            pool.submit(gates, args, os.path.join(out, "unclocked.ref.v"), boxes, cells,
                        os.path.join(out, "unclocked_x"), False, False),
            pool.submit(gates, args, os.path.join(out, "unclocked.ref.v"), boxes, cells,
                        os.path.join(out, "unclocked_zero"), True, False),
            pool.submit(gates, args, os.path.join(out, "clocked.ref.v"), None, cells + macro_libraries,
                        os.path.join(out, "clocked"), False, True),
        ]
        holds = [pool.submit(model_hold, args, design["bench"]["files"], macro, out) for macro in design["macros"]]
        for task in tasks:
            task.result()
        hold_lines = [task.result() for task in holds]

    # Figures that the equivalence report must give
    netlist = os.path.join(out, "unclocked_x.v")
    inputs = box_inputs(boxes)
    instances = {box: count_instances(netlist, box) for box in inputs}
    summary = {
        "design": args.design,
        "top": args.top,
        "clocks": [clock["port"] for clock in design["clocks"]],
        "registers": len(open(os.path.join(out, "unclocked_x.registers")).read().split()),
        "gates": count_instances(netlist, args.gate),
        "boxes": sum(instances.values()),
        "box_pins": sum(inputs[box] * count for box, count in instances.items()),
        "outputs": count_outputs(netlist, args.top),
        "hold": hold_lines,
    }
    with open(os.path.join(out, "side.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"release_proof: side {out}: {summary['registers']} register bits, {summary['gates']} clock gates, "
          f"{summary['boxes']} macros, {summary['outputs']} output bits")
    for line in hold_lines:
        print(f"    {line}")


# ==============================================================================
# Both sides
# ==============================================================================

def registers(folder, top):
    prefix = f"{top}/"
    return {line[len(prefix):] if line.startswith(prefix) else line
            for line in open(os.path.join(folder, "unclocked_x.registers")).read().split()}


def equivalence(args, golden, candidate, folder, figures):
    """One direction: the golden with its x free, the candidate with x at 0."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    shutil.copy(os.path.join(golden, "unclocked_x.v"), os.path.join(folder, "in", "golden.v"))
    shutil.copy(os.path.join(candidate, "unclocked_zero.v"), os.path.join(folder, "in", "candidate.v"))
    shutil.copy(os.path.join(golden, "unclocked.ref.v.boxes"), os.path.join(folder, "in", "boxes.v"))
    liberty = ", ".join(f"'{path}'" for path in real(args.cell_library))
    clocks = ", ".join(f"'{clock}'" for clock in figures["clocks"])
    job = open(args.job).read()
    for key, value in (("@TOP@", args.top), ("@LIBERTY@", liberty), ("@CLOCKS@", clocks),
                       ("@THREADS@", str(args.threads))):
        job = job.replace(key, value)
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)
    code = run(shlex.split(args.equivalence_command) + ["job.yaml"], os.path.join(folder, "run.log"),
               cwd=os.path.realpath(folder), check=False)
    gates_golden = json.load(open(os.path.join(golden, "side.json")))["gates"]
    gates_candidate = json.load(open(os.path.join(candidate, "side.json")))["gates"]
    claims = [sys.executable, args.claims, "--report", os.path.join(folder, "report.json"), "--exit", str(code),
              "--registers", str(figures["registers"]), "--gates", str(gates_golden), str(gates_candidate),
              "--boxes", str(figures["boxes"]), "--box-pins", str(figures["box_pins"]),
              "--outputs", str(figures["outputs"]), "--constants", args.constants]
    passed = run(claims, os.path.join(folder, "claims.log"), check=False) == 0
    return passed, os.path.join(folder, "claims.log")


def compare(args):
    out = args.out
    os.makedirs(out, exist_ok=True)
    sides = {name: json.load(open(os.path.join(folder, "side.json")))
             for name, folder in (("reference", args.reference), ("stepping", args.stepping))}
    verdict = []

    # Same registers, boxes and outputs on both sides
    log = os.path.join(out, "figures.log")
    problems = []
    names = {name: registers(folder, args.top) for name, folder in
             (("reference", args.reference), ("stepping", args.stepping))}
    for mine, other in (("reference", "stepping"), ("stepping", "reference")):
        only = sorted(names[mine] - names[other])
        if only:
            problems.append(f"{len(only)} registers of the {mine} side have no namesake: {', '.join(only[:8])}")
    for key in ("boxes", "box_pins", "outputs", "clocks"):
        if sides["reference"][key] != sides["stepping"][key]:
            problems.append(f"{key}: {sides['reference'][key]} against {sides['stepping'][key]}")
    with open(log, "w") as handle:
        handle.write("\n".join(problems or ["both sides hold the same registers, boxes and outputs"]) + "\n")
    verdict.append(("figures", not problems, log))

    # Equivalence, both ways
    figures = sides["reference"]
    for direction, golden, candidate in (("forward", args.reference, args.stepping),
                                         ("backward", args.stepping, args.reference)):
        passed, log = equivalence(args, golden, candidate, os.path.join(out, direction), figures)
        verdict.append((f"registers-{direction}", passed, log))

    # Macro clock enables
    log = os.path.join(out, "enables.log")
    command = [sys.executable, os.path.join(HERE, "macro_clock_enables.py"), "enables",
               "--reference", os.path.join(args.reference, "clocked.json"),
               "--stepping", os.path.join(args.stepping, "clocked.json"),
               "--reference-registers", os.path.join(args.reference, "unclocked_x.registers"),
               "--stepping-registers", os.path.join(args.stepping, "unclocked_x.registers"),
               "--top", args.top, "--gate", args.gate]
    for macro in args.macro:
        command += ["--macro", macro]
    for constant in args.constants.split(","):
        command += ["--constant", constant]
    verdict.append(("clock-enables", run(command, log, check=False) == 0, log))

    # Macro models of both sides
    log = os.path.join(out, "models.log")
    lines = sides["reference"]["hold"] + sides["stepping"]["hold"]
    with open(log, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    verdict.append(("macro-models", len(lines) == 2 * len(args.macro) and all(" PASS," in line for line in lines), log))

    everything = all(passed for _, passed, _ in verdict)
    with open(os.path.join(out, "verdict.txt"), "w") as handle:
        for name, passed, log in verdict:
            handle.write(f"{name:22s} {'PASS' if passed else 'FAIL'}  {log}\n")
        handle.write(f"{'release-proof':22s} {'PASS' if everything else 'FAIL'}\n")
    for name, passed, log in verdict:
        print(f"{name:22s} {'PASS' if passed else 'FAIL'}  {log}")
        if not passed:
            for line in open(log).read().splitlines()[-12:]:
                print(f"    {line}")
    if not everything:
        sys.exit("release_proof: FAIL")
    print(f"release_proof: PASS, {figures['registers']} register bits and {figures['outputs']} output bits equal, "
          f"{figures['boxes']} macros with equal pins and sound clock enables")


def probe(args):
    """Two boxes of one type with one request must be free of each other, as
    the line store's read banks are."""
    out = args.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "in"))
    reference = shlex.split(args.reference_command)
    for name, source, zero in (("golden", args.release, False), ("candidate", args.stepping, True)):
        ref = os.path.join(out, f"{name}.ref.v")
        run(reference + ["--top", args.top, "-o", ref, source], os.path.join(out, f"{name}.ref.log"))
        gates(args, ref, ref + ".boxes", [], os.path.join(out, name), zero, False)
        shutil.copy(os.path.join(out, f"{name}.v"), os.path.join(out, "in", f"{name}.v"))
    shutil.copy(os.path.join(out, "golden.ref.v.boxes"), os.path.join(out, "in", "boxes.v"))
    liberty = ", ".join(f"'{path}'" for path in real(args.cell_library))
    job = open(args.job).read()
    for key, value in (("@TOP@", args.top), ("@LIBERTY@", liberty), ("@CLOCKS@", "'clk'"), ("@THREADS@", "1")):
        job = job.replace(key, value)
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write(job)
    code = run(shlex.split(args.equivalence_command) + ["job.yaml"], os.path.join(out, "run.log"),
               cwd=os.path.realpath(out), check=False)
    claims = [sys.executable, args.claims, "--report", os.path.join(out, "report.json"), "--exit", str(code),
              "--differs-at", args.differs_at]
    log = os.path.join(out, "claims.log")
    if run(claims, log, check=False) != 0:
        raise Failure(open(log).read().strip())
    print(f"release_proof: PASS, {open(log).read().strip()}")


def expect(args):
    try:
        lines = open(args.verdict).read().splitlines()
    except OSError as error:
        sys.exit(f"release_proof: FAIL, {error}")
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 2:
            found[fields[0]] = (fields[1], fields[2] if len(fields) > 2 else None)
    problems = []
    for item in args.fail:
        part, _, text = item.partition(":")
        status, log = found.get(part, (None, None))
        if status != "FAIL":
            problems.append(f"{part} is {status}, not FAIL")
        elif text and text not in open(log).read():
            problems.append(f"{part} fails, but {log} does not name '{text}'")
    for part in args.passed:
        if found.get(part, (None,))[0] != "PASS":
            problems.append(f"{part} is {found.get(part, (None,))[0]}, not PASS")
    if problems:
        sys.exit("release_proof: FAIL, the case did not end as it must: " + "; ".join(problems))
    print(f"release_proof: PASS, {args.verdict} fails as it must ({', '.join(args.fail)})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("side", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True)
        command.add_argument("--threads", type=int, default=4)
        command.add_argument("--gate", required=True, help="clock gate cell of the kit")
        command.add_argument("--macro", action="append", required=True)
        command.add_argument("--constants", required=True, help="NAME=VALUE,.. held in functional mode")
        command.add_argument("--out", required=True)
        command.add_argument("--cell-library", nargs="+", required=True, help="Liberty of the clock gate")
        if name == "side":
            command.add_argument("--design", required=True)
            command.add_argument("--reference-command", required=True)
            command.add_argument("--macro-library", nargs="+", required=True)
        else:
            command.add_argument("--reference", required=True, help="folder of the release's side")
            command.add_argument("--stepping", required=True, help="folder of the patched side")
            command.add_argument("--equivalence-command", required=True)
            command.add_argument("--job", required=True)
            command.add_argument("--claims", required=True)
    fourth = commands.add_parser("probe")
    fourth.add_argument("--release", required=True)
    fourth.add_argument("--stepping", required=True)
    fourth.add_argument("--top", required=True)
    fourth.add_argument("--out", required=True)
    fourth.add_argument("--reference-command", required=True)
    fourth.add_argument("--equivalence-command", required=True)
    fourth.add_argument("--job", required=True)
    fourth.add_argument("--claims", required=True)
    fourth.add_argument("--cell-library", nargs="+", required=True)
    fourth.add_argument("--differs-at", required=True, help="output at which the pair must differ")
    fifth = commands.add_parser("model")
    fifth.add_argument("--model", required=True)
    fifth.add_argument("--macro", required=True)
    fifth.add_argument("--bench", nargs="+", required=True, help="files that hold the packages it reads")
    fifth.add_argument("--out", required=True)
    third = commands.add_parser("expect")
    third.add_argument("--verdict", required=True)
    third.add_argument("--fail", action="append", default=[], help="PART or PART:TEXT")
    third.add_argument("--pass", dest="passed", action="append", default=[])

    args = parser.parse_args()
    try:
        {"side": side, "compare": compare, "probe": probe, "model": model, "expect": expect}[args.command](args)
    except Failure as failure:
        sys.exit(f"release_proof: FAIL, {failure}")


if __name__ == "__main__":
    main()
