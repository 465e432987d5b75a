#!/usr/bin/env python3
"""Scan shift simulation of every chain of a challis_tsvad database in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

NAME = "scan_shift"
TRACE = Path("scripts/scan_shift.tcl")
BENCH = Path("scripts/scan_shift_tb.sv")
SRAM_MODEL = Path("sim/fakeram_256x128.v")
SEQUENTIAL_MODELS = Path("sim/asap7_scan_cells.v")
CHAINS = 8
TAIL_BITS = 32
THREADS = 3
# The kit's sequential models are left out for the project's own, which
# update after the gated clocks have settled.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "dff.v",
    "empty.v",
]


def verdict(passed, figure):
    print(f"CHECK {NAME} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def run(command, log, environment=None, timeout=1800):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            channel.write(f"{error}\n")
            return None
    return result.returncode


def tail(log, lines=20):
    print("\n".join(Path(log).read_text(errors="replace").splitlines()[-lines:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/final.odb")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--random-bits", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    # An ECO may leave the chains up to this share of the shortest apart,
    # as its plan allows; otherwise they are at most one flop apart.
    parser.add_argument("--balance-percent", type=float)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [stdcell / name for name in KIT_MODELS]
    for path in [TRACE, BENCH, SRAM_MODEL, SEQUENTIAL_MODELS, *models]:
        if not path.is_file():
            verdict(False, f"cannot read {path}")
    if not Path(arguments.odb).is_file():
        verdict(False, f"cannot read {arguments.odb}")
    started = time.monotonic()

    # Trace and netlist
    netlist = work / "scan_shift.v"
    chains_file = work / "chains.txt"
    for path in (netlist, chains_file):
        path.unlink(missing_ok=True)
    environment = dict(os.environ, ODB=arguments.odb, NETLIST=str(netlist), CHAINS=str(chains_file))
    if arguments.balance_percent is not None:
        environment["BALANCE_PERCENT"] = str(arguments.balance_percent)
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(TRACE)],
                 work / "trace.log", environment)
    if status != 0 or not netlist.is_file() or not chains_file.is_file():
        tail(work / "trace.log")
        verdict(False, f"tracing failed (exit {status}), see {work / 'trace.log'}")

    lengths = {}
    inverted = {}
    faults = []
    flops = 0
    for line in chains_file.read_text().splitlines():
        whole = re.match(r"chain (\d+) length (\d+) inverted ([01]) ", line)
        if whole:
            chain = int(whole.group(1))
            lengths[chain] = int(whole.group(2))
            inverted[chain] = int(whole.group(3))
        elif line.startswith("fault "):
            faults.append(line[len("fault "):])
        elif line.startswith("flops "):
            flops = int(line.split()[1])
    for fault in faults:
        print(f"  {fault}")
    if not lengths:
        verdict(False, f"no whole chain; {faults[0] if faults else 'nothing traced'}")
    traced = time.monotonic()

    # Vt flavours
    # The kit has RVT models only. LVT, SLVT and SRAM-Vt cells have the same
    # function, so the netlist names their RVT twins instead.
    text = netlist.read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL|SRAM)\b", "_ASAP7_75t_R", text)
    simulated = work / "scan_shift_rvt.v"
    simulated.write_text(text)

    # Build
    # The C++ is compiled without optimization, because the build takes far
    # longer than the few seconds of shifting. Verilator resolves a net with
    # two drivers to one of them, so each that it warns of is a fault.
    objects = work / "obj"
    binary = objects / "Vscan_shift_tb"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wwarn-MULTIDRIVEN", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", str(objects),
               str(BENCH), str(simulated), str(SRAM_MODEL), str(SEQUENTIAL_MODELS), *map(str, models)]
    status = run(command, work / "build.log")
    build_log = (work / "build.log").read_text(errors="replace")
    if status != 0 or not binary.is_file():
        errors = [line for line in build_log.splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        verdict(False, f"Verilator build failed (exit {status}), see {work / 'build.log'}")
    driven_twice = set()
    for match in re.finditer(r"^%Warning-MULTIDRIVEN: \S+ (?:Bit \[(\d+)\] of signal|Signal) '([^']+)'", build_log,
                             re.MULTILINE):
        signal = match.group(2).split(".")[-1] + (f"[{match.group(1)}]" if match.group(1) else "")
        if signal not in driven_twice:
            driven_twice.add(signal)
            faults.append(f"{signal} has more than one driver in the netlist")
            print(f"  {faults[-1]}")
    built = time.monotonic()

    # Shift
    plusargs = [f"+random_bits={arguments.random_bits}", f"+seed={arguments.seed}"]
    for chain, length in lengths.items():
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted[chain]}"]
    status = run([str(binary), *plusargs], work / "sim.log", timeout=3600)
    results = [line for line in (work / "sim.log").read_text(errors="replace").splitlines()
               if line.startswith("SHIFT")]
    for line in results:
        print(f"  {line[len('SHIFT '):]}")
    done = [line for line in results if line.startswith("SHIFT DONE")]
    if status != 0 or not done:
        tail(work / "sim.log")
        verdict(False, f"simulation ended without a result (exit {status}), see {work / 'sim.log'}")
    wrong = [line for line in results if " bits wrong" in line]
    expected = [line for line in results if " bits as expected" in line]
    finished = time.monotonic()
    print(f"  trace {traced - started:.0f} s, build {built - traced:.0f} s, shift {finished - built:.0f} s")

    # Verdict
    problems = len(faults) + len(wrong)
    if len(expected) != CHAINS:
        problems = max(problems, 1)
    figure_lengths = sorted(lengths.values())
    if problems:
        first = faults[0] if faults else (wrong[0][len("SHIFT "):] if wrong else "chains missing")
        verdict(False, f"{problems} faults, {len(expected)} of {CHAINS} chains shift as expected: {first}")
    bits = arguments.random_bits + TAIL_BITS
    verdict(True, f"{CHAINS} chains of {figure_lengths[0]} to {figure_lengths[-1]} flops ({flops} in all) "
                  f"each shift {bits} bits through, {Path(arguments.odb).name}")


if __name__ == "__main__":
    main()
