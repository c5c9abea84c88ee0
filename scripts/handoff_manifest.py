#!/usr/bin/env python3
"""Writes MANIFEST.rst and SHA256SUMS for a hand-off folder.
Usage: handoff_manifest.py HANDOFF_DIR TOP"""
import hashlib
import os
import re
import subprocess
import sys

handoff, top = sys.argv[1:3]
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def first_match(path, pattern):
    with open(path, errors="replace") as file:
        for line in file:
            found = re.search(pattern, line)
            if found:
                return found.group(1)
    return "?"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def describe(name):
    if name == f"{top}.gds":
        return "layout, with the sectors and SRAMs merged", "all", "all"
    if name == f"{top}.lef":
        return "abstract", "all", "all"
    if name == f"{top}.v":
        return "netlist, without fill cells", "all", "all"
    for corner in CORNERS:
        if name == f"{top}_{corner}.lib":
            return "timing model", "all", corner
        if name == f"{top}_{corner}.spef":
            return "parasitics", "all", corner
        if re.fullmatch(rf"\w+_{corner}\.lib", name):
            return f"timing model of {name[:-len(corner) - 5]}, which the netlist instantiates", "all", corner
        for mode in MODES:
            if name == f"{top}_{mode}_{corner}.sdc":
                return "constraints", mode, corner
    return None


rows = []
for name in sorted(os.listdir(handoff)):
    entry = describe(name)
    if entry is None:
        continue
    rows.append((name, *entry))
if not rows:
    sys.exit(f"handoff_manifest.py: no view of {top} in {handoff}")

commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()

corner_lines = []
for corner in CORNERS:
    model = os.path.join(handoff, f"{top}_{corner}.lib")
    spef = os.path.join(handoff, f"{top}_{corner}.spef")
    if os.path.isfile(model) and os.path.isfile(spef):
        unit = first_match(spef, r"^\*C_UNIT (.+)$")
        corner_lines.append(
            f"* {corner}: timing model at {first_match(model, r'nom_voltage : ([0-9.]+)')} V and "
            f"{first_match(model, r'nom_temperature : (-?[0-9.]+)')} C, "
            f"capacitance unit of the extraction {unit}")

widths = [max(len(row[column]) for row in rows + [("file", "view", "mode", "corner")]) for column in range(4)]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(title.ljust(width) for title, width in zip(("file", "view", "mode", "corner"), widths)), rule]
table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
table.append(rule)

text = f"""Hand-off views of {top}
{'=' * (len(top) + 18)}

Written by make handoff from commit {commit}, on the final layout and sign-off's extraction of
each corner. The constraints are the project's own, resolved to plain SDC for each mode and
corner. check.txt holds the hand-off check's result, and SHA256SUMS the files' checksums.

{chr(10).join(table)}

Corners:

{chr(10).join(corner_lines)}
"""
with open(os.path.join(handoff, "MANIFEST.rst"), "w") as file:
    file.write(text)
with open(os.path.join(handoff, "SHA256SUMS"), "w") as file:
    for row in rows:
        file.write(f"{digest(os.path.join(handoff, row[0]))}  {row[0]}\n")
print(f"handoff_manifest.py: {len(rows)} views of {top} in {handoff}/MANIFEST.rst")
