#!/usr/bin/env python3
"""Branch gate and bonding runs of rse_top's RTL in Verilator."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

NAME = "branch_gates"
HARNESS = "tests/branch_gates/rse_branch_tb.sv"
CELLS = "tests/branch_gates/rse_cells.sv"
DRIVERS = ["model/rse_model.sv", "tb/rse_traffic.sv", "tb/rse_axil_master.sv", "tb/rse_axis_sink.sv",
           "tb/rse_lane_clock.sv", "tb/rse_port_driver.sv"]
TESTS = ("gates", "skew")
PENDING_FILE = "signoff/pending"

# A skew miss alone is a known fault of the design while its row stands in
# the pending list. Any other failure fails the run.
PENDING_KEY = {"skew": "rse_own:bond_skew_after_idle"}
SKEW_MISS = re.compile(r"^BRANCH FAIL: .* measured a skew of ")
FAILURE = re.compile(r"^(BRANCH|BENCH) FAIL:")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


def note(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    note(f"ERROR: {message}")
    sys.exit(1)


def sources(rtl_dir):
    """Packages first, then drivers, models, the design and the harness."""
    if not os.path.exists("design.json"):
        fail("design.json is missing, so this is not the repository root")
    with open("design.json") as stream:
        design = json.load(stream)
    rtl = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]]
    packages = [path for path in rtl if path.endswith("_pkg.sv")]
    others = [path for path in rtl if not path.endswith("_pkg.sv")]
    macros = sorted(os.path.join("tb/macros", name) for name in os.listdir("tb/macros") if name.endswith(".sv"))
    files = packages + DRIVERS + [CELLS] + macros + others + [HARNESS]
    for path in files:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    return files


def build(files, work):
    """Build once for each set of sources and reuse the binary."""
    binary_dir = os.path.join(work, "obj_dir")
    binary = os.path.join(binary_dir, "simv")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--timescale", "1ns/1ps", "--top-module", "rse_branch_tb", "--Mdir", binary_dir,
               "-o", "simv"] + files
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as stream:
            digest.update(stream.read())
    stamp = os.path.join(work, "build.sha256")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as stream:
            if stream.read().strip() == digest.hexdigest():
                note(f"reusing the build in {binary_dir}")
                return binary
    if os.path.exists(stamp):
        os.remove(stamp)

    note(f"building {len(files)} files with Verilator")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except FileNotFoundError:
        fail("verilator is not installed")
    except subprocess.TimeoutExpired:
        fail("verilator ran past 1200 s")
    log = os.path.join(work, "build.log")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("\n".join(errors[:40]))
        fail(f"verilator stopped with status {result.returncode}, see {log}")
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest() + "\n")
    note(f"built in {time.time() - started:.0f} s")
    return binary


def pending_keys():
    if not os.path.exists(PENDING_FILE):
        return set()
    with open(PENDING_FILE) as stream:
        return set(line.split()[0] for line in stream if line.strip() and not line.startswith("#"))


def run_test(binary, test, work):
    """Run one test, print its lines as they come, and give its verdict."""
    note(f"running +test={test}")
    started = time.time()
    log = os.path.join(work, f"{test}.log")
    lines = []
    try:
        with subprocess.Popen([binary, f"+test={test}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True) as process, open(log, "w") as stream:
            for line in process.stdout:
                stream.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if line and not line.startswith("- "):
                    print(line, flush=True)
            status = process.wait(timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"+test={test} ran past 600 s")
    seconds = time.time() - started
    verdicts = [line for line in lines if line in ("BRANCH PASS", "BRANCH FAIL")]
    if status != 0 or len(verdicts) != 1:
        note(f"+test={test} ended without one verdict (status {status}), see {log}")
        return "error", seconds
    failures = [line for line in lines if FAILURE.match(line)]
    misses = [line for line in failures if SKEW_MISS.match(line)]
    if verdicts[0] == "BRANCH PASS" and not failures:
        return "pass", seconds
    if verdicts[0] == "BRANCH FAIL" and failures and len(misses) == len(failures) and test in PENDING_KEY:
        return "miss", seconds
    return "fail", seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files that design.json lists")
    parser.add_argument("--work", default="build/tests/branch_gates", help="folder for the build and the logs")
    parser.add_argument("--test", choices=TESTS, action="append", help="one test; every test when left out")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    binary = build(sources(args.rtl), args.work)
    listed = pending_keys()
    status = 0
    for test in args.test or TESTS:
        verdict, seconds = run_test(binary, test, args.work)
        key = PENDING_KEY.get(test)
        if verdict == "pass" and key in listed:
            note(f"{test}: passed in {seconds:.0f} s, so the row {key} must leave {PENDING_FILE}")
            status = max(status, 3)
        elif verdict == "pass":
            note(f"{test}: PASS in {seconds:.0f} s")
        elif verdict == "miss" and key in listed:
            note(f"{test}: known miss, listed as {key} in {PENDING_FILE}, in {seconds:.0f} s")
        elif verdict == "miss":
            print(f"PENDING {key}  bonding measured the lane skew outside one core cycle of the pins")
            note(f"{test}: FAIL in {seconds:.0f} s, and {key} is not in {PENDING_FILE}")
            status = max(status, 3)
        elif verdict == "fail":
            note(f"{test}: FAIL in {seconds:.0f} s")
            status = max(status, 3)
        else:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
