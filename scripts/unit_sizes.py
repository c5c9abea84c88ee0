#!/usr/bin/env python3
"""Cells, registers and area of a synthesized netlist, in all or by unit below the top.

Cells are standard cells, without SRAMs or hardened blocks, which are counted apart. Registers
are cells whose Liberty description holds a flip-flop or a latch, clock gates aside.
"""
import argparse
import os
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as library:
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "register": False, "gate": False}
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(match.group(1))
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cells[name]["register"] = True
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cells[name]["gate"] = True
    return cells


def read_netlist(path):
    """Returns {module: [(type, instance), ...]}."""
    modules = {}
    current = None
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            if current is None:
                match = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
                if match:
                    current = match.group(1)
                    modules[current] = []
                    statement = "" if ";" in line else None
                continue
            if statement is None:
                # still in the port list of the module header
                if ";" in line:
                    statement = ""
                continue
            if re.match(r"\s*endmodule", line):
                current = None
                continue
            statement += line
            if ";" not in line:
                continue
            text = statement.strip()
            statement = ""
            first = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(", text, re.S)
            if not first:
                continue
            kind = first.group(1)
            if kind in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            modules[current].append((kind.lstrip("\\"), first.group(3).lstrip("\\")))
    return modules


class Sizes:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.cache = {}

    def of_module(self, module):
        if module in self.cache:
            return self.cache[module]
        total = empty()
        for kind, _ in self.modules[module]:
            self.add(total, self.of_type(kind))
        self.cache[module] = total
        return total

    def of_type(self, kind):
        if kind in self.modules:
            return self.of_module(kind)
        if kind in self.cells:
            cell = self.cells[kind]
            if kind.startswith("RM_"):
                return {"cells": 0, "registers": 0, "area": 0.0, "srams": 1, "blocks": 0}
            register = cell["register"] and not cell["gate"]
            return {"cells": 1, "registers": int(register), "area": cell["area"], "srams": 0, "blocks": 0}
        return {"cells": 0, "registers": 0, "area": 0.0, "srams": 0, "blocks": 1}

    @staticmethod
    def add(total, part):
        for key in total:
            total[key] += part[key]


def plain_module(kind):
    return re.sub(r"(__[0-9a-f]+)?(\$\w+)?$", "", kind)


def table(rows, headers):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            numeric = re.fullmatch(r"[0-9,.]+", str(value)) is not None
            cells.append(str(value).rjust(width) if numeric and index else str(value).ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def empty():
    return {"cells": 0, "registers": 0, "area": 0.0, "srams": 0, "blocks": 0}


def macros(total):
    parts = []
    if total["srams"]:
        parts.append(f"{total['srams']} SRAM")
    if total["blocks"]:
        parts.append(f"{total['blocks']} block")
    return ", ".join(parts)


def figures(total):
    return [f"{total['cells']:,}", f"{total['registers']:,}", f"{total['area']:,.0f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST",
                        help="one row each; a netlist that is missing is listed as not built")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--units", action="store_true", help="one row for each instance below the top")
    arguments = parser.parse_args()
    cells = read_liberty(arguments.liberty)
    headers = ["unit", "module", "cells", "registers", "area um2", "macros"]

    if not arguments.units:
        rows = []
        for entry in arguments.netlists:
            label, _, path = entry.partition("=")
            if not os.path.exists(path):
                rows.append([label, "not built", "", ""])
                continue
            modules = read_netlist(path)
            if arguments.top not in modules:
                sys.exit(f"unit_sizes: no module {arguments.top} in {path}")
            total = Sizes(modules, cells).of_module(arguments.top)
            rows.append([label] + figures(total))
        print(table(rows, ["build", "cells", "registers", "area um2"]))
        return

    label, _, path = arguments.netlists[0].partition("=")
    modules = read_netlist(path)
    if arguments.top not in modules:
        sys.exit(f"unit_sizes: no module {arguments.top} in {path}")
    sizes = Sizes(modules, cells)
    total = sizes.of_module(arguments.top)

    # Instances of one name pattern (generate copies) are summed on one row.
    groups = defaultdict(lambda: {"count": 0, "module": "", "total": None})
    own = empty()
    for kind, instance in modules[arguments.top]:
        part = sizes.of_type(kind)
        if kind not in modules and not (part["srams"] or part["blocks"]):
            Sizes.add(own, part)
            continue
        key = re.sub(r"\[\d+\]", "[*]", instance)
        group = groups[key]
        group["count"] += 1
        group["module"] = plain_module(kind)
        group["total"] = group["total"] or empty()
        Sizes.add(group["total"], part)

    rows = []
    for key in sorted(groups, key=lambda name: -groups[name]["total"]["cells"]):
        group = groups[key]
        name = key if group["count"] == 1 else f"{key} (x{group['count']})"
        rows.append([name, group["module"]] + figures(group["total"]) + [macros(group["total"])])
    rows.append([f"{arguments.top} own logic", ""] + figures(own) + [""])
    rows.append([f"{label} total", ""] + figures(total) + [macros(total)])
    print(table(rows, headers))


if __name__ == "__main__":
    main()
