#!/usr/bin/env python3
"""Copies a build folder's sector netlist with one fault, on which the scan flush must fail.
Usage: scan_flush_faults.py BUILD_DIR OUT_DIR CASE, with CASE rewired_scan_data, scan_enable_low or unparsed_statement"""
import os
import re
import shutil
import sys

source, target, case = sys.argv[1:4]
shutil.rmtree(target, ignore_errors=True)
os.makedirs(os.path.join(target, "sector"))
os.symlink(os.path.abspath(os.path.join(source, "sector", "logs")), os.path.join(target, "sector", "logs"))
with open(os.path.join(source, "sector", "logs", "6_stitched.log")) as file:
    ends = {int(number): (first, last) for number, first, last in
            re.findall(r"^Chain (\d+): \d+ flops, from (\S+) to (\S+)", file.read(), re.M)}
with open(os.path.join(source, "sector", "11_final.v")) as file:
    text = file.read()


# The stitch log escapes a name as Tcl does; the netlist as Verilog does.
def instance(name):
    name = "\\" + re.sub(r"\\([/\[\]])", r"\1", name)
    match = re.search(re.escape(name) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"scan_flush_faults.py: no instance {name} in the sector's netlist")
    return match


def pin(block, name):
    return re.search(r"\." + name + r"\(([^)]*)\)", block).group(1)


def set_pin(flop, name, net):
    global text
    block = flop.group()
    changed = re.sub(r"(\." + name + r"\()[^)]*\)", lambda match: match.group(1) + net + ")", block)
    text = text[:flop.start()] + changed + text[flop.end():]


# The last flop of chain 5 takes its scan data from chain 6's input.
if case == "rewired_scan_data":
    set_pin(instance(ends[5][1]), "SCD", pin(instance(ends[6][0]).group(), "SCD"))

# The first flop of chain 9 never sees the scan enable, so only the shift run can tell.
elif case == "scan_enable_low":
    set_pin(instance(ends[9][0]), "SCE", "1'b0")

# A behavioural statement, which no gate-level netlist holds
elif case == "unparsed_statement":
    text = text.replace("endmodule", " always @(posedge clk_core) trip_valid_copy <= trip_valid;\nendmodule", 1)

else:
    sys.exit(f"scan_flush_faults.py: no case {case}")

with open(os.path.join(target, "sector", "11_final.v"), "w") as file:
    file.write(text)
