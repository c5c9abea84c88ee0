#!/usr/bin/env python3
"""Scan chain flush of a final netlist: chains traced from the netlist, a shift run, its check."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

FLOP = re.compile(r"sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


# NETLIST READER
# Only what a gate-level netlist holds is accepted: port and wire declarations, cell instances
# with named connections, plain assigns. Anything else stops the run.
class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(Path(path).read_text(), path)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", -1)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"{self.path}:{item[2]}: expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind == "name":
            return value
        raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}:{line}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            found[module["name"]] = module
        return found

    def module(self):
        name = self.identifier()
        module = {"name": name, "ports": {}, "ranges": {}, "instances": [], "assigns": []}
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range()
                while True:
                    net = self.identifier()
                    if value != "wire":
                        module["ports"][net] = value
                    if span:
                        module["ranges"][net] = span
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
                module["assigns"].extend(zip(target, source))
            elif kind in ("name", "escaped"):
                module["instances"].append(self.instance(module))
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement at '{value}'")

    def instance(self, module):
        master = self.identifier()
        line = self.peek()[2]
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return {"master": master, "name": name, "pins": pins, "line": line}

    # Bits of a connection, most significant first
    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
            if not match or match.group(2) not in "bB":
                raise NetlistError(f"{self.path}:{line}: constant '{value}' is not a sized binary number")
            width = int(match.group(1))
            digits = match.group(3).replace("_", "").rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        net = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
        elif net in module["ranges"]:
            high, low = module["ranges"][net]
        else:
            return [net]
        step = -1 if high >= low else 1
        return [f"{net}[{bit}]" for bit in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"netlist {path} is missing")
        modules.update(Reader(path).modules())
    return modules


def bus_bits(module, port):
    if port in module["ranges"]:
        high, low = module["ranges"][port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# CHAIN TRACING
# A chain runs from a scan input port through the scan data pin of each flop, passing through
# buffers, delay cells and inverters, and into hardened blocks along their own traced chains.
def trace_module(name, modules, scan_in, scan_out):
    module = modules[name]
    loads = {}
    for instance in module["instances"]:
        for pin, bits in instance["pins"].items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((instance, pin, position))
    for target, source in module["assigns"]:
        loads.setdefault(source, []).append((None, target, 0))
    outputs = {bit: port for port in module["ports"] if module["ports"][port] == "output"
               for bit in bus_bits(module, port)}
    blocks = {}
    for instance in module["instances"]:
        if instance["master"] in modules and instance["master"] not in blocks:
            blocks[instance["master"]] = trace_module(instance["master"], modules, scan_in, scan_out)

    def next_stops(net):
        stops = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and fnmatch.fnmatch(outputs[current], scan_out):
                stops.append(("port", current, None, inverted))
            for instance, pin, position in loads.get(current, []):
                if instance is None:
                    pending.append((pin, inverted))
                    continue
                master = instance["master"]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    stops.append(("flop", instance["name"], instance, inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.extend((bit, inverted) for bit in instance["pins"].get("X", []))
                elif INVERTER.match(master) and pin == "A":
                    pending.extend((bit, inverted ^ 1) for bit in instance["pins"].get("Y", []))
                elif master in blocks:
                    port_bits = bus_bits(modules[master], pin)
                    port_bit = port_bits[position] if position < len(port_bits) else None
                    if port_bit in blocks[master]:
                        stops.append(("block", port_bit, instance, inverted))
        return stops

    # Flops whose output reaches a clear pin through buffers, inverters and and-gates
    drivers = {}
    for instance in module["instances"]:
        for pin in ("Q", "X", "Y"):
            for net in instance["pins"].get(pin, []):
                drivers[net] = instance
    pending = [net for instance in module["instances"] for pin, bits in instance["pins"].items()
               if pin == "RESET_B" or (instance["master"] in blocks and pin.startswith("rst")) for net in bits]
    clears = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        if FLOP.match(driver["master"]):
            clears.add(id(driver))
        elif re.match(r"sg13g2_(buf|dlygate4sd\d|inv|and\d|nand\d)_", driver["master"]):
            pending.extend(bit for pin, bits in driver["pins"].items() if pin not in ("Q", "X", "Y") for bit in bits)

    chains = {}
    for port in module["ports"]:
        if module["ports"][port] != "input" or not fnmatch.fnmatch(port, scan_in):
            continue
        for start in bus_bits(module, port):
            chain = {"flops": 0, "inverted": 0, "blocks": [], "end": None, "error": None, "first": None, "last": None}
            net = start
            visited = set()
            while True:
                stops = next_stops(net)
                if len(stops) != 1:
                    chain["error"] = f"{'no' if not stops else len(stops)} scan loads after {chain['flops']} flops"
                    break
                kind, what, instance, inverted = stops[0]
                chain["inverted"] ^= inverted
                if kind == "port":
                    chain["end"] = what
                    break
                if id(instance) in visited:
                    chain["error"] = f"loop at {instance['name']}"
                    break
                visited.add(id(instance))
                if kind == "flop":
                    chain["flops"] += 1
                    chain["first"] = chain["first"] or instance["name"]
                    chain["last"] = instance["name"]
                    bits = instance["pins"].get("Q", [])
                else:
                    inner = blocks[instance["master"]][what]
                    if inner["error"]:
                        chain["error"] = f"{instance['name']} {what}: {inner['error']}"
                        break
                    chain["flops"] += inner["flops"]
                    chain["inverted"] ^= inner["inverted"]
                    chain["blocks"].append(f"{instance['name']} {what}")
                    out_pin = re.sub(r"\[\d+\]$", "", inner["end"])
                    bits = instance["pins"].get(out_pin, [])
                    port_bits = bus_bits(modules[instance["master"]], out_pin)
                    if len(bits) == len(port_bits) > 1:
                        bits = [bits[port_bits.index(inner["end"])]]
                if len(bits) != 1:
                    chain["error"] = f"{instance['name']} has no output net on the chain"
                    break
                net = bits[0]
            chain["clears"] = sorted(instance["name"] for instance in module["instances"] if id(instance) in visited & clears)
            chains[start] = chain
    return chains


def count_flops(name, modules):
    total = 0
    for instance in modules[name]["instances"]:
        if FLOP.match(instance["master"]):
            total += 1
        elif instance["master"] in modules:
            total += count_flops(instance["master"], modules)
    return total


def chain_number(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def stitch_lengths(path):
    lengths = {}
    if not Path(path).is_file():
        raise NetlistError(f"stitch log {path} is missing")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise NetlistError(f"stitch log {path} lists no chains")
    return lengths


# FLOPS KEPT OUT OF THE CHAINS
# The level's scan settings list them as Tcl string-match patterns in scan_exclude.
def exclusion_patterns(path):
    text = Path(path).read_text()
    match = re.search(r"^set scan_exclude \{(\}|.*?\n\})", text, re.M | re.S)
    if not match:
        raise NetlistError(f"{path} sets no scan_exclude")
    body = match.group(1)[:-1]
    patterns = []
    position = 0
    while position < len(body):
        if body[position].isspace():
            position += 1
        elif body[position] == "{":
            end = body.index("}", position)
            patterns.append(body[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(body) and not body[end].isspace():
                end += 2 if body[end] == "\\" else 1
            patterns.append(re.sub(r"\\(.)", r"\1", body[position:end]))
            position = end
    return patterns


def pattern_regex(pattern):
    parts = []
    position = 0
    while position < len(pattern):
        character = pattern[position]
        if character == "\\" and position + 1 < len(pattern):
            parts.append(re.escape(pattern[position + 1]))
            position += 2
            continue
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        elif character == "[":
            end = pattern.index("]", position)
            parts.append("[" + re.escape(pattern[position + 1:end]) + "]")
            position = end
        else:
            parts.append(re.escape(character))
        position += 1
    return re.compile("".join(parts) + r"\Z", re.S)


def excluded_flops(module, patterns):
    found = []
    problems = []
    used = set()
    for instance in module["instances"]:
        if not FLOP.match(instance["master"]):
            continue
        name = instance["name"].removeprefix("\\")
        hits = [pattern for pattern in patterns if pattern_regex(pattern).match(name)]
        if not hits:
            continue
        used.update(hits)
        if SCAN_FLOP.match(instance["master"]):
            problems.append(f"{name} is to stay out of the chains but is a scan flop")
        else:
            found.append(instance["name"])
    problems += [f"no flop matches the exclusion {pattern}" for pattern in patterns if pattern not in used]
    return found, problems


# TEST MODE
# The scan controls are the ports that sign-off holds for the functional check ([[inserted]]);
# their shift values and the shift clocks come from the shift mode's constraints.
def shift_mode(signoff):
    config = tomllib.loads(Path(signoff).read_text())
    inserted = config.get("inserted", [])
    if not inserted:
        raise NetlistError(f"{signoff} has no [[inserted]] entry")
    controls = {}
    scan_ports = []
    for entry in inserted:
        controls.update(entry.get("hold", {}))
        scan_ports.extend(entry.get("ports", []))
    sdcs = [sdc for mode in config.get("mode", []) if mode.get("name") == "shift" for sdc in mode.get("sdc", [])]
    if not sdcs:
        raise NetlistError(f"{signoff} has no shift mode")
    cases = {}
    clocks = []
    for sdc in sdcs:
        text = Path(sdc).read_text()
        for value, port in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]}]+?)\}?\]", text, re.M):
            cases[port.strip()] = int(value)
        for ports in re.findall(r"^\s*create_clock\s.*\[get_ports\s+\{?([^\]}]+?)\}?\]", text, re.M):
            clocks.extend(ports.split())
    missing = [port for port in controls if port not in cases]
    if missing:
        raise NetlistError(f"shift mode sets no value on {', '.join(missing)}")
    if not clocks:
        raise NetlistError("shift mode has no clock")
    scan_in = next((pattern for pattern in scan_ports if pattern.startswith("scan_in")), None)
    scan_out = next((pattern for pattern in scan_ports if pattern.startswith("scan_out")), None)
    if not scan_in or not scan_out:
        raise NetlistError(f"{signoff} names no scan input and output ports")
    return {"cases": cases, "functional": controls, "clocks": clocks, "scan_in": scan_in, "scan_out": scan_out}


# STIMULUS
# Zeros flush the start state, then a walking one, a walking zero, alternating bits and a
# pseudo-random run of each chain's own, then zeros again until the last bits are out.
def stimulus(chains, span):
    streams = []
    for number in range(chains):
        bits = [0] * span
        bits += [1] + [0] * (span - 1)
        bits += [0] + [1] * (span - 1)
        bits += [(cycle + number) % 2 for cycle in range(span)]
        state = 0xACE1 ^ (number * 0x9E37 + 1) & 0xFFFF or 1
        for _ in range(span):
            state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            bits.append(state & 1)
        bits += [0] * span
        streams.append(bits)
    return streams


# TESTBENCH
# The set-up runs in functional mode: every clock runs, the resets are pulsed, the alignment port
# rises once, and the flops kept out of the chains must all be 1 before the scan controls take
# their shift values. Their values are written to the response at the start and end of the shift.
def testbench(top, module, mode, width, cycles, out, held, rise):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "  reg clock = 1'b0;", "  reg setup = 1'b1;",
             "  reg released = 1'b0;", "  reg risen = 1'b0;",
             f"  reg [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle, response, waited;", "",
             f"  {top} dut ("]
    connections = []
    for port, direction in module["ports"].items():
        size = len(bus_bits(module, port))
        if direction == "output":
            connections.append(f".{port}(scan_out)" if fnmatch.fnmatch(port, mode["scan_out"]) else f".{port}()")
        elif fnmatch.fnmatch(port, mode["scan_in"]):
            connections.append(f".{port}(scan_in)")
        elif port in mode["clocks"]:
            connections.append(f".{port}(clock)")
        elif port.startswith("clk"):
            connections.append(f".{port}(clock & setup)")
        elif port in mode["cases"]:
            functional = mode["functional"].get(port, mode["cases"][port])
            connections.append(f".{port}(setup ? {size}'d{functional} : {size}'d{mode['cases'][port]})")
        elif re.search(r"rst", port):
            if not port.endswith("_n"):
                raise NetlistError(f"reset port {port} has no active-low name")
            connections.append(f".{port}({{{size}{{released}}}})")
        elif port == rise:
            connections.append(f".{port}(risen)")
        else:
            connections.append(f".{port}({size}'d0)")
    if rise and rise not in module["ports"]:
        raise NetlistError(f"{top} has no port {rise}")
    lines.append("    " + ",\n    ".join(connections))
    probes = [f"dut.{name} .Q" if name.startswith("\\") else f"dut.{name}.Q" for name in held]
    all_held = " & ".join(probes) if probes else "1'b1"
    lines += ["  );", "", "  task step;", "    begin", "      #20 clock = 1'b1;", "      #20 clock = 1'b0;", "    end",
              "  endtask", "", "  initial begin",
              f'    $readmemb("{out}/stimulus.txt", stimulus);',
              f'    response = $fopen("{out}/response.txt", "w");', "",
              "    // functional set-up", "    repeat (8) step;", "    released = 1'b1;", "    repeat (8) step;",
              "    risen = 1'b1;",
              f"    for (waited = 0; waited < 64 && ({all_held}) !== 1'b1; waited = waited + 1) step;",
              '    $fdisplay(response, "setup %0d", waited);']
    lines += [f'    $fdisplay(response, "held start {index} %b", {probe});' for index, probe in enumerate(probes)]
    lines += ["    setup = 1'b0;", "", "    // shift",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              '      $fdisplay(response, "%0d %b", cycle, scan_out);',
              "      scan_in = stimulus[cycle];",
              "      step;", "    end"]
    lines += [f'    $fdisplay(response, "held end {index} %b", {probe});' for index, probe in enumerate(probes)]
    lines += [f'    $fdisplay(response, "end %0d", {cycles});', "    $fclose(response);", "    $finish;",
              "  end", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    mode = shift_mode(arguments.signoff)
    module = modules[arguments.top]
    traced = trace_module(arguments.top, modules, mode["scan_in"], mode["scan_out"])
    if not traced:
        raise NetlistError(f"{arguments.top} has no scan input ports")
    expected = stitch_lengths(arguments.stitch_log)
    block_expected = stitch_lengths(arguments.block_stitch_log) if arguments.block_stitch_log else {}

    chains = []
    on_chain = 0
    for start, chain in sorted(traced.items(), key=lambda item: chain_number(item[0])):
        number = chain_number(start)
        stitched = expected.get(number)
        if chain["blocks"]:
            parts = [block_expected.get(chain_number(block)) for block in chain["blocks"]]
            stitched = None if None in parts else sum(parts) + (stitched or 0)
        end_number = chain_number(chain["end"]) if chain["end"] else None
        if chain["end"] and end_number != number and not chain["error"]:
            chain["error"] = f"ends on {chain['end']}"
        on_chain += chain["flops"]
        chains.append({"number": number, "flops": chain["flops"], "stitched": stitched,
                       "inverted": chain["inverted"], "via": chain["blocks"], "error": chain["error"], "clears": chain["clears"],
                       "first": chain["first"], "last": chain["last"]})
    flops = count_flops(arguments.top, modules)
    patterns = exclusion_patterns(arguments.settings)
    held, exclusion_problems = excluded_flops(module, patterns)

    width = len(bus_bits(module, next(port for port in module["ports"] if fnmatch.fnmatch(port, mode["scan_in"]))))
    if width != len(chains):
        raise NetlistError(f"{width} scan inputs but {len(chains)} traced chains")
    longest = max([chain["flops"] for chain in chains] + list(expected.values()) + list(block_expected.values()))
    span = longest + 16
    streams = stimulus(width, span)
    cycles = len(streams[0])
    (out / "stimulus.txt").write_text("".join(
        "".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n" for cycle in range(cycles)))
    (out / "scan_flush_tb.sv").write_text(testbench(arguments.top, module, mode, width, cycles, out, held, arguments.rise))
    (out / "chains.json").write_text(json.dumps({
        "level": arguments.level, "width": width, "cycles": cycles, "span": span,
        "flops": flops, "on_chains": on_chain, "held": [name.removeprefix("\\") for name in held],
        "exclusion_problems": exclusion_problems, "chains": chains}, indent=1))
    print(f"{arguments.level}: {len(chains)} chains traced, {on_chain} of {flops} flops on them, "
          f"{len(held)} kept out, {cycles} shift cycles")


# CHECK
# The scan outputs are sampled before each rising edge, so a chain of n flops gives back at edge t
# what went in at edge t - n.
def check(arguments):
    out = Path(arguments.out)
    plan = json.loads((out / "chains.json").read_text())
    width = plan["width"]
    cycles = plan["cycles"]
    level = plan["level"]
    lines = (out / "stimulus.txt").read_text().split()
    given = [[int(line[width - 1 - bit]) for line in lines] for bit in range(width)]
    seen = {}
    problems = []
    complete = False
    response = out / "response.txt"
    text = response.read_text().splitlines() if response.is_file() else []
    if not text:
        problems.append(f"no response in {response}")
    held = {"start": {}, "end": {}}
    setup = None
    for number, line in enumerate(text, 1):
        match = re.fullmatch(r"(\d+) ([01xzXZ]+)", line)
        held_match = re.fullmatch(r"held (start|end) (\d+) ([01xzXZ])", line)
        setup_match = re.fullmatch(r"setup (\d+)", line)
        if held_match:
            held[held_match.group(1)][int(held_match.group(2))] = held_match.group(3)
        elif setup_match and setup is None and not seen:
            setup = int(setup_match.group(1))
        elif match and len(match.group(2)) == width and int(match.group(1)) == len(seen):
            seen[len(seen)] = match.group(2)
        elif line == f"end {cycles}" and len(seen) == cycles:
            complete = True
        else:
            problems.append(f"unparsed line {number} of {response}: '{line[:60]}'")
            break
    if not complete and not problems:
        problems.append(f"response ends after {len(seen)} of {cycles} cycles")
    if text and setup is None and not problems:
        problems.append("response has no set-up line")
    held_problems = []
    for when in ("start", "end"):
        for index, name in enumerate(plan["held"]):
            value = held[when].get(index)
            if value != "1" and text:
                held_problems.append(f"{name} is {value or 'not reported'} at the {when} of the shift, not 1")

    status = not problems
    walking_one = plan["span"]
    for chain in plan["chains"]:
        number = chain["number"]
        bit = number
        length = chain["flops"]
        note = []
        good = chain["error"] is None and not problems
        if chain["error"]:
            note.append(chain["error"])
        if chain["stitched"] is None:
            note.append("no stitched length")
            good = False
        elif chain["stitched"] != length:
            note.append(f"stitched {chain['stitched']}")
            good = False
        if chain["inverted"]:
            note.append("inverted")
            good = False
        first_one = None
        mismatches = 0
        if not problems:
            for cycle in range(walking_one, cycles):
                if seen[cycle][width - 1 - bit] == "1":
                    first_one = cycle - walking_one
                    break
            for cycle in range(length, cycles):
                if seen[cycle][width - 1 - bit] != str(given[bit][cycle - length]):
                    mismatches += 1
            if mismatches:
                note.append(f"{mismatches} of {cycles - length} bits differ")
                good = False
            if first_one != length:
                note.append(f"walking one after {first_one if first_one is not None else 'none'}")
                good = False
        if chain["clears"]:
            note.append(f"{len(chain['clears'])} of its flops drive clear pins")
        if chain["via"]:
            note.append("via " + ", ".join(chain["via"]))
        status &= good
        print(f"{level:8s} chain {number:2d}  length {length:4d}  {'PASS' if good else 'FAIL'}"
              + (f"  ({'; '.join(note)})" if note else ""))
    off_chains = plan["flops"] - plan["on_chains"] - len(plan["held"])
    if off_chains:
        problems.append(f"{off_chains} of {plan['flops']} flops are on no chain and not kept out")
    problems += plan["exclusion_problems"] + held_problems
    if plan["held"] and setup is not None and not held_problems:
        print(f"{level:8s} {len(plan['held'])} flops kept out of the chains, 1 at the start and end of the shift"
              f" (set-up wait {setup} cycles)")
    for problem in problems:
        print(f"{level:8s} {problem}")
    status &= not problems
    print(f"SCAN FLUSH {level} {'PASS' if status else 'FAIL'}")
    return 0 if status else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--stitch-log", required=True)
    first.add_argument("--block-stitch-log")
    first.add_argument("--settings", required=True)
    first.add_argument("--rise")
    first.add_argument("--signoff", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "check":
        try:
            return check(arguments)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"SCAN FLUSH FAIL: {error}")
            return 1
    try:
        prepare(arguments)
    except (NetlistError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"SCAN FLUSH {arguments.level} FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
