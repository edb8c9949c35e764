#!/usr/bin/env python3
# ============================================================================
# bench.py    runs the testbench in poppy
# ============================================================================
"""Run every run of the testbench that a design description (design.json) lists, on the RTL, in poppy.

Each run is compiled and simulated by one poppy sim call with the SRAM models of the bench,
and passes when poppy exits 0 and the last line it prints is BENCH PASS. A run whose plusargs ask
Verilator for a random start (+verilator+rand+reset+2, seed from +verilator+seed+N) starts the
design from drawn two-state values of seed N here too, and --start N starts every run so.
"""

import argparse
import glob
import json
import os
import subprocess
import sys

# Kit cells that the RTL instantiates (the clock gates) come from the kit's functional models.
CELL_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")


def start_options(run, top, start=None):
    words = run.split()
    if start:
        return [f"--two-state=random:{start}", "--two-state-module", top]
    if "+verilator+rand+reset+2" not in words:
        return []
    seeds = [word.rsplit("+", 1)[1] for word in words if word.startswith("+verilator+seed+")]
    return [f"--two-state=random:{seeds[-1] if seeds else 1}", "--two-state-module", top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", help="only these plusargs (test=NAME)")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--start", help="every run from this random start of the whole design")
    parser.add_argument("--design", default="design.json", help="design description, as sign-off reads it")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run, such as +stop_sweep")
    parser.add_argument("--log", help="the whole output of every run, appended to this file")
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = design["files"] + sorted(glob.glob("tb/models/*.v")) + bench["files"]
    runs = bench["plusargs"]
    if args.run:
        runs = [run for run in runs if any(wanted in run for wanted in args.run)]

    passed = failed = 0
    for run in runs:
        command = ["poppy", "sim", "--top", bench["top"], "--seed", args.seed, "--threads", args.threads,
                   "--timescale", bench.get("timescale", "1ns/1ps")]
        command += ["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-v", f"{CELL_MODELS}/primitives.v",
                    "-v", f"{CELL_MODELS}/sky130_fd_sc_hd.v"]
        command += start_options(run, design["top"], args.start)
        command += sources + run.split() + args.plusarg + [f"+period_ns={period}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if args.log:
            with open(args.log, "a") as log:
                log.write(f"RUN {run} {' '.join(args.plusarg)}\n{result.stdout}{result.stderr}")
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        last = lines[-1] if lines else ""
        ok = result.returncode == 0 and last.strip() == "BENCH PASS"
        print(f"{'PASS' if ok else 'FAIL'}  {run:<24} {last[:100]}")
        if not ok:
            for line in (lines + result.stderr.splitlines())[-15:]:
                print(f"      {line}")
        passed += ok
        failed += not ok
    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
