#!/usr/bin/env python3
"""Write design.json from the RTL and bench folders (generated file)."""

import json
import re
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent

# list packages ahead of the modules that import them
rtl = sorted(p.name for p in (root / "rtl").glob("*.sv"))
packages = ["rse_pkg.sv"] + [name for name in rtl if name.endswith("_pkg.sv") and name != "rse_pkg.sv"]
files = [f"rtl/{name}" for name in packages + [name for name in rtl if name not in packages]]
# list bench packages ahead of the modules
bench_files = sorted((root / "tb").glob("rse_*.sv"))
bench_packages = [p for p in bench_files if re.search(r"^package\s", p.read_text(), re.M)]
bench = ["model/rse_model.sv"] + [f"tb/{p.name}" for p in bench_packages] + [
    f"tb/{p.name}" for p in bench_files if p not in bench_packages and p.name != "rse_tb.sv"] + ["tb/rse_tb.sv"]

runs = ["workload", "stress", "idle", "review", "errors", "resets", "reset_crossings", "lane_reset_phases", "config", "wake",
        "errors +part=markers", "lane_reset_phases +part=skew"]
design = {
    "top": "rse_top",
    "files": files,
    "inc": [],
    "clocks": [{"port": "core_clk", "period_ns": 0.94118, "target_ns": 0.94118}]
    + [{"port": f"lane{n}_clk", "period_ns": 6.6007, "target_ns": 6.6007} for n in range(4)],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}]
    + [{"port": f"lane{n}_rst_n", "active": "low", "sync": False} for n in range(4)],
    "bench": {"top": "rse_tb", "files": bench, "inc": [], "data": [], "seconds": 40,
              "plusargs": [f"+test={run}" for run in runs]},
    "spec": "doc/spec.rst",
    "model": "model/rse_model.sv",
    "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
    "platform": "asap7",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/rse_func.sdc"]},
    "goal": {"figure": "bench_beats_per_cycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}
text = json.dumps(design, indent=2) + "\n"
(root / "design.json").write_text(text)
print(f"design.json: {len(files)} RTL files, {len(bench)} bench files, {len(runs)} runs")
