#!/usr/bin/env python3
"""Four-state reset check of rse_top in Icarus Verilog."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import build, fail, kit_models, run  # noqa: E402

NAME = "fourstate"
HARNESS = "tests/fourstate/rse_fourstate_tb.sv"


def rtl_sources():
    package = "rtl/rse_pkg.sv"
    if not os.path.exists(package):
        fail(NAME, f"{package} is missing")
    return [package] + sorted(path for path in glob.glob("rtl/*.sv") if path != package)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist of rse_top; the RTL when left out")
    parser.add_argument("--rtl", nargs="+", help="RTL files, package first (default rtl/rse_pkg.sv, then rtl/*.sv)")
    parser.add_argument("--work", default="build/measure/fourstate", help="folder for the compiled simulation")
    args = parser.parse_args()

    # Gather the sources: package, harness, design, SRAM models
    for path in (HARNESS, "tb/macros"):
        if not os.path.exists(path):
            fail(NAME, f"{path} is missing, so this is not the repository root")
    macro_models = sorted(glob.glob("tb/macros/*.sv"))
    work = os.path.join(args.work, "netlist" if args.netlist else "rtl")
    os.makedirs(work, exist_ok=True)
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail(NAME, f"netlist {args.netlist} is missing")
        with open(args.netlist) as stream:
            text = stream.read()
        sources = ["rtl/rse_pkg.sv", HARNESS, args.netlist] + kit_models(NAME, text, work)
        source_kind = "netlist"
    else:
        rtl = args.rtl or rtl_sources()
        for path in rtl:
            if not os.path.exists(path):
                fail(NAME, f"{path} is missing")
        text = ""
        for path in rtl:
            with open(path) as stream:
                text += stream.read()
        sources = rtl[:1] + [HARNESS] + rtl[1:] + kit_models(NAME, text, work)
        source_kind = "rtl"
    sources += macro_models
    print(f"{NAME}: {source_kind}, {len(sources)} files, building in {work}")

    # Build and run
    binary = os.path.join(work, "rse_fourstate_tb.vvp")
    build(NAME, ["iverilog", "-g2012", "-o", binary, "-s", "rse_fourstate_tb"] + sources)
    simulation = run(NAME, ["vvp", "-n", binary], 1700)
    output = simulation.stdout + simulation.stderr
    print(output.rstrip())

    # Read the verdict and the unknown outputs
    verdicts = re.findall(r"^FOURSTATE (PASS|FAIL)", output, re.M)
    if simulation.returncode != 0 or len(verdicts) != 1:
        fail(NAME, f"the simulation ended without a verdict (vvp status {simulation.returncode})")
    unknown = re.findall(r"^fourstate: UNKNOWN (\w+) is (\S+) at ([0-9.]+) ns", output, re.M)
    if (verdicts[0] == "PASS") != (not unknown):
        fail(NAME, "the verdict and the list of unknown outputs disagree")
    print(f"FIGURE fourstate_unknown_outputs:{source_kind} {len(unknown)}")
    for output_name, value, time in unknown:
        print(f"PENDING rse_own:fourstate:{source_kind}_{output_name}  {value} at {time} ns, after every reset ended at 50 ns")
    sys.exit(3 if unknown else 0)


if __name__ == "__main__":
    main()
