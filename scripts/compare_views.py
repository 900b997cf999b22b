#!/usr/bin/env python3
"""Port timing differences between two sets of Liberty views"""

import argparse
import re
import sys


def fail(message):
    print(f"compare_views: ERROR: {message}")
    sys.exit(1)


# Split a Liberty file into nested groups of (kind, name, attributes, children)
def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?', text)
    root = ("root", "", {}, [])
    stack = [root]
    pending = []
    for token in tokens:
        if token == "{":
            header = " ".join(pending)
            match = re.match(r"(\w+)\s*\((.*)\)$", header, re.S)
            if not match:
                fail(f"{path}: cannot read the group header '{header}'")
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            pending = []
        elif token == ";":
            statement = " ".join(pending)
            match = re.match(r"(\w+)\s*:\s*(.*)$", statement, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)$", statement, re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2)
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at the end")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


# Collect each pin's arcs as {(pin, related pin, timing type, table): values}
def arcs(path):
    root = parse(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: expected one cell, found {len(cells)}")
    found = {}

    def walk(group):
        for child in group[3]:
            if child[0] in ("bus", "bundle"):
                walk(child)
            elif child[0] == "pin":
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    related = timing[2].get("related_pin", "")
                    kind = timing[2].get("timing_type", "combinational")
                    for table in timing[3]:
                        values = numbers(table[2].get("values", ""))
                        if not values:
                            fail(f"{path}: pin {child[1]} has a {table[0]} table without values")
                        found[(child[1], related, kind, table[0])] = values

    walk(cells[0])
    if not found:
        fail(f"{path}: no timing arc found")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, nargs="+", help="Liberty views of the earlier release")
    parser.add_argument("--after", required=True, nargs="+", help="the same views of this release, in the same order")
    parser.add_argument("--limit", type=float, default=2.0, help="report moves above this, ps")
    arguments = parser.parse_args()
    if len(arguments.before) != len(arguments.after):
        fail("give as many views after as before")

    moved_total = 0
    for before_path, after_path in zip(arguments.before, arguments.after):
        before = arcs(before_path)
        after = arcs(after_path)
        print(f"compare_views: {before_path} against {after_path}, {len(before)} and {len(after)} tables")
        for key in sorted(set(before) - set(after)):
            print(f"  gone   {key[0]} from {key[1]} {key[2]} {key[3]}")
            moved_total += 1
        for key in sorted(set(after) - set(before)):
            print(f"  new    {key[0]} from {key[1]} {key[2]} {key[3]}")
            moved_total += 1

        # Group the bits of a bus by their port, keeping the largest move
        worst = {}
        for key in sorted(set(before) & set(after)):
            old, new = before[key], after[key]
            if len(old) != len(new):
                fail(f"{key[0]} {key[3]} has {len(old)} values before and {len(new)} after")
            move = max(abs(a - b) for a, b in zip(old, new))
            signed = max((b - a for a, b in zip(old, new)), key=abs)
            port = re.sub(r"\[\d+\]$", "", key[0])
            group = (port, key[1], key[2], key[3])
            if move > worst.get(group, (0.0, 0.0, ""))[0]:
                worst[group] = (move, signed, key[0])
        for group, (move, signed, pin) in sorted(worst.items()):
            if move > arguments.limit:
                print(f"  moved  {group[0]} ({pin}) from {group[1]} {group[2]} {group[3]}: {signed:+.1f} ps")
                moved_total += 1
    print(f"compare_views: {moved_total} port timings moved by more than {arguments.limit:g} ps or changed")


if __name__ == "__main__":
    main()
