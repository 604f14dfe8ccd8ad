#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CLOCK_GATE_MODEL = Path("tb/cells/ICGx1_ASAP7_75t_R.v")
TESTBENCH = Path("tb/scan/scan_shift_tb.sv")


def run(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def show(log, pattern):
    for line in Path(log).read_text(errors="replace").splitlines():
        if re.match(pattern, line):
            print(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    start = time.time()
    failed = False

    # chains traced in the database, and its netlist
    environment = dict(os.environ, DB=arguments.db, SCAN_FOLDER=str(folder), THREADS=str(arguments.threads))
    trace_log = folder / "trace.log"
    code = run(["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), "scripts/scan_chains.tcl"],
               trace_log, environment)
    show(trace_log, r"^(FAIL|SCAN TRACE|scan flops)")
    if code != 0:
        failed = True
    trace_seconds = time.time() - start
    netlist = folder / "netlist.v"
    if not netlist.exists() or not (folder / "chains.tb").exists():
        print(f"SCAN SHIFT FAIL: the trace wrote no netlist or chain table, see {trace_log}")
        return 1

    # Every clock gate size has the same function as the project's model of ICGx1.
    text = netlist.read_text()
    masters = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE)))
    template = CLOCK_GATE_MODEL.read_text()
    gates = folder / "clock_gates.v"
    gates.write_text("".join(template.replace(CLOCK_GATE_MODEL.stem, master) for master in masters))

    # gate-level shift simulation
    build_log = folder / "build.log"
    macros = sorted(str(path) for path in Path("tb/macros").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Werror-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "scan_shift_tb", "-Mdir", str(folder / "obj"),
               arguments.cells, str(gates), str(folder / "physical_cells.v"), *macros, str(netlist), str(TESTBENCH)]
    if run(command, build_log) != 0:
        show(build_log, r"^%Error")
        print(f"SCAN SHIFT FAIL: the netlist does not build, see {build_log}")
        return 1
    build_seconds = time.time() - start - trace_seconds

    shift_log = folder / "shift.log"
    code = run([str(folder / "obj" / "Vscan_shift_tb"), f"+chains={folder / 'chains.tb'}",
                "+verilator+rand+reset+2", "+verilator+seed+5"], shift_log)
    show(shift_log, r"^(chain |SCAN SHIFT)")
    lines = shift_log.read_text(errors="replace").splitlines()
    if code != 0 or "SCAN SHIFT PASS" not in lines or any(line.startswith("SCAN SHIFT FAIL") for line in lines):
        failed = True
    print(f"scan shift: trace {trace_seconds:.0f} s, build {build_seconds:.0f} s, "
          f"total {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
