"""Icarus runs of rse_top"""

import glob
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?([^;]*);", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\w+)_ASAP7_75t_")


def fail(name, message):
    print(f"{name}: ERROR: {message}")
    sys.exit(1)


def run(name, command, timeout):
    """Run a tool, stopping with a message if it is missing or runs too long."""
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(name, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(name, f"{command[0]} ran past {timeout} s")


def build(name, command):
    """Compile with iverilog, leaving out the kit models' warnings about
    ifnone paths, which change nothing here."""
    result = run(name, command, 600)
    if result.returncode != 0:
        messages = [line for line in (result.stdout + result.stderr).splitlines()
                    if "ifnone with an edge-sensitive path" not in line]
        print("\n".join(messages[-40:]))
        fail(name, f"iverilog stopped with status {result.returncode}")
    print(f"{name}: built, running")


def netlist_modules(text):
    """Module name to the list of (cell type, instance name) inside it."""
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(3)
        modules[match.group(1)] = [(cell, instance.lstrip("\\")) for cell, instance in INSTANCE.findall(body)
                                   if cell not in ("module", "input", "output", "wire", "assign", "reg")]
    return modules


def kit_models(name, netlist_text, work):
    """Files that model every kit cell in a netlist or the RTL: the platform's RVT models
    read in place, and generated modules for the other flavors."""
    if "FLOW_HOME" not in os.environ:
        fail(name, "FLOW_HOME is not set, so the kit's cell models cannot be found")
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    model_files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not model_files:
        fail(name, f"no ASAP7 cell models in {model_dir}")

    ports = {}
    for path in model_files:
        with open(path) as stream:
            for match in MODULE.finditer(stream.read()):
                directions = []
                for direction, names in DIRECTION.findall(match.group(3)):
                    directions += [(direction, port.strip()) for port in names.split(",")]
                ports[match.group(1)] = directions

    used = set(cell for cell, _ in INSTANCE.findall(netlist_text) if KIT_CELL.match(cell))

    # Map each LVT, SLVT and SRAM flavor onto the RVT model of its function
    lines = []
    missing = []
    for cell in sorted(used):
        base, flavor = KIT_CELL.match(cell).groups()
        if PHYSICAL_ONLY.match(cell):
            lines += [f"module {cell} ();", "endmodule", ""]
            continue
        model = f"{base}_ASAP7_75t_R"
        if model not in ports:
            missing.append(cell)
            continue
        if flavor == "R":
            continue
        names = [port for _, port in ports[model]]
        lines.append(f"module {cell} ({', '.join(names)});")
        lines += [f"  {direction} {port};" for direction, port in ports[model]]
        connections = ", ".join(f".{port}({port})" for port in names)
        lines += [f"  {model} u_rvt ({connections});", "endmodule", ""]
    if missing:
        fail(name, "no kit model for " + ", ".join(missing))

    os.makedirs(work, exist_ok=True)
    flavors = os.path.join(work, "kit_flavors.v")
    with open(flavors, "w") as stream:
        stream.write("`timescale 1ns/10ps\n\n" + "\n".join(lines))
    print(f"{name}: {len(used)} kit cell types in the design, models from {model_dir}")
    return model_files + [flavors]
