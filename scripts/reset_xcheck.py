#!/usr/bin/env python3
"""Four-state reset simulation of challis_tsvad in Icarus, on the RTL or a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "reset_xcheck"
BENCH = Path("tests/reset_xcheck_tb.sv")
SRAM_MODEL = Path("sim/fakeram_256x128.v")
CORE_RESET_CYCLES = 8
CFG_RESET_CYCLES = 4


def verdict(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def strip_properties(text):
    """Remove concurrent assertions, returning the text and how many went."""
    removed = 0
    output = []
    position = 0
    for match in re.finditer(r"\bassert\s+property\s*\(", text):
        if match.start() < position:
            continue
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    end = index
                    break
        if end is None:
            raise ValueError("unbalanced assert property")
        semicolon = re.match(r"\s*;", text[end + 1:])
        if not semicolon:
            raise ValueError("assert property with an action block")
        output.append(text[position:match.start()])
        position = end + 1 + semicolon.end()
        removed += 1
    output.append(text[position:])
    return "".join(output), removed


def kit_models(flow_home):
    stdcell = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = sorted(path for path in stdcell.glob("asap7sc7p5t_*.v"))
    if not any("module ICGx1_ASAP7_75t_R" in path.read_text() for path in models):
        raise FileNotFoundError(f"no model of ICGx1_ASAP7_75t_R under {stdcell}")
    return models


def vt_models(models, suffixes, work):
    """The kit ships RVT models only. LVT and SLVT cells have the same
    function, so their models are the RVT ones renamed, written to the
    scratch folder."""
    files = list(models)
    for suffix in sorted(suffixes - {"R"}):
        for model in models:
            renamed = work / "models" / model.name.replace("RVT", f"{suffix}VT")
            renamed.parent.mkdir(parents=True, exist_ok=True)
            text = model.read_text()
            renamed.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(renamed)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL")
    parser.add_argument("--sources", help="folder that replaces rtl/ for the design files")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--cycles", type=int, default=256)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    try:
        models = kit_models(flow_home)
        for path in (BENCH, SRAM_MODEL):
            if not path.is_file():
                raise FileNotFoundError(path)

        if arguments.netlist:
            netlist = Path(arguments.netlist)
            if not netlist.is_file():
                raise FileNotFoundError(netlist)
            suffixes = set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", netlist.read_text()))
            design_files = [netlist]
            models = vt_models(models, suffixes, work)
            source = str(netlist)
        else:
            # Icarus 13 does not parse property implication, so the
            # concurrent assertions are removed from a scratch copy. The
            # main bench checks them in Verilator.
            design = json.loads(Path("design.json").read_text())
            copy = work / "rtl"
            copy.mkdir(exist_ok=True)
            design_files = []
            removed = 0
            for name in design["files"]:
                path = Path(name)
                if arguments.sources and path.parent == Path("rtl"):
                    path = Path(arguments.sources) / path.name
                text, count = strip_properties(path.read_text())
                removed += count
                (copy / path.name).write_text(text)
                design_files.append(copy / path.name)
            source = f"RTL ({removed} concurrent assertions left to the main bench)"
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        verdict(False, f"cannot read the inputs: {error}")

    # Compile
    image = work / "reset_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb", str(BENCH)]
    command += [str(path) for path in design_files] + [str(SRAM_MODEL)]
    for model in models:
        command += ["-l", str(model)]
    compile_log = work / "compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        benign = re.compile(r"sorry: ifnone|Timing checks are not supported|constant selects in always_|cannot be synthesized")
        messages = [line for line in compile_log.read_text().splitlines() if not benign.search(line)]
        print("\n".join(messages[-30:]))
        verdict(False, f"Icarus compile failed (exit {result.returncode}), see {compile_log}")

    # Simulate
    sim_log = work / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+cycles={arguments.cycles}"],
                                capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        verdict(False, "simulation timed out")
    sim_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        verdict(False, f"vvp exit {result.returncode}, see {sim_log}")

    # Read the bench's lines
    done = None
    released = None
    unknown = []
    problems = []
    for line in result.stdout.splitlines():
        if re.search(r"\b(ERROR|Error|error|FATAL|Assertion|assertion)\b", line):
            problems.append(line.strip())
        if not line.startswith("XCHECK"):
            continue
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        if line.startswith("XCHECK done"):
            done = fields
        elif line.startswith("XCHECK released"):
            released = fields
        elif line.startswith("XCHECK unknown"):
            if not {"port", "cycles", "first"} <= fields.keys():
                problems.append(f"unparsed line: {line}")
            unknown.append(fields)
        elif line.startswith("XCHECK timeout"):
            problems.append("bench watchdog")
        else:
            problems.append(f"unparsed line: {line}")

    if done is None or released is None:
        print(result.stdout[-3000:])
        verdict(False, f"the bench did not finish, see {sim_log}")
    try:
        watched = int(done["watched"])
        samples = int(done["unknown"])
        core_reset = int(done["rst_cycles"])
        cfg_reset = int(done["cfg_rst_cycles"])
    except (KeyError, ValueError):
        verdict(False, f"unparsed end line in {sim_log}")

    if core_reset != CORE_RESET_CYCLES or cfg_reset != CFG_RESET_CYCLES:
        problems.append(f"resets were {core_reset} and {cfg_reset} cycles, not {CORE_RESET_CYCLES} and {CFG_RESET_CYCLES}")
    if watched != arguments.cycles:
        problems.append(f"watched {watched} of {arguments.cycles} cycles")
    for fields in unknown:
        print(f"  {fields.get('port')} unknown in {fields.get('cycles')} cycles, first in cycle {fields.get('first')}")
    for line in problems[:20]:
        print(f"  {line}")

    resets = f"rst_n {core_reset} and cfg_rst_n {cfg_reset} cycles"
    if samples or unknown or problems:
        verdict(False, f"{samples} of {watched} cycles with an unknown control output after {resets}, {source}")
    verdict(True, f"21 control bits known for {watched} cycles after {resets}, {source}")


if __name__ == "__main__":
    main()
