#!/usr/bin/env python3
"""Scan chains of the gate-level netlists: trace, bench files and the check."""

import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_PORTS = ("scan_en", "test_mode", "scan_in", "scan_out")
RESET_PORTS = ("rst_n", "ring_rst_n")
HELD_HIGH = ("res_ready",)

TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(.))",
    re.S,
)


class NetlistError(Exception):
    pass


# Netlist reader

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    position = 0
    result = []
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            result.append(("id", "\\" + escaped[1:]))
        elif name is not None:
            result.append(("id", name))
        elif constant is not None:
            result.append(("const", constant))
        elif number is not None:
            result.append(("num", number))
        elif other is not None and not other.isspace():
            result.append(("op", other))
    return result


class Parser:
    def __init__(self, text, source):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.items = tokens(text)
        self.index = 0
        self.source = source

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index]
        return (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                bits = self.range_of()
                names = [self.take()[1]]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.take()[1])
                self.take(";")
                for name in names:
                    if value != "wire":
                        module.directions[name] = value
                    if bits is not None:
                        module.ranges[name] = bits
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.source}: width mismatch in assign in {module.name}")
                module.assigns.extend(zip(target, source))
            elif kind == "id":
                module.instances.append(self.instance(module, value))
            else:
                raise NetlistError(f"{self.source}: cannot read '{value}' in {module.name}")

    def instance(self, module, cell):
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return (cell, name.lstrip("\\"), pins)

    # Bits of an expression, most significant first, with constants as '0' and '1'
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["x"] * int(width)
            number = int(digits, base)
            return [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
        kind, name = self.take()
        if kind != "id":
            raise NetlistError(f"{self.source}: bad connection '{name}' in {module.name}")
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def pin_bits(module, pin):
    if pin in module.ranges:
        msb, lsb = module.ranges[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [pin]


# Cell directions from the generated models

def cell_directions(paths):
    directions = {}
    current = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = directions.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)\s*[;,)]?\s*$", line)
            if match and current is not None:
                for name in re.split(r"\s*,\s*", match.group(2)):
                    current[name] = match.group(1)
    return directions


class Design:
    def __init__(self, netlists, cells):
        self.modules = {}
        for path in netlists:
            text = Path(path).read_text()
            for name, module in Parser(text, path).modules().items():
                if name in self.modules:
                    raise NetlistError(f"module {name} is defined twice")
                self.modules[name] = module
        self.cells = cells
        self.drivers = {}
        for module in self.modules.values():
            self.index(module)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        if cell not in self.cells:
            raise NetlistError(f"no model of cell {cell}")
        if pin not in self.cells[cell]:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return self.cells[cell][pin] == "output"

    def index(self, module):
        drivers = {}
        for number, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if cell in self.modules:
                    names = pin_bits(self.modules[cell], pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(bits)} bits for {len(names)}")
                else:
                    names = [pin]
                output = self.is_output(cell, pin)
                if not output:
                    continue
                for pin_bit, net in zip(names, bits):
                    if net in drivers and net not in ("0", "1", "x"):
                        raise NetlistError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = ("cell", number, pin_bit)
        for target, source in module.assigns:
            if target in drivers:
                raise NetlistError(f"{module.name}: net {target} has two drivers")
            drivers[target] = ("assign", source, None)
        self.drivers[module.name] = drivers


# Chain trace, backwards from a scan output through QN to SI

class Segment:
    def __init__(self, path, level, end):
        self.path = path
        self.level = level
        self.start = None
        self.end = end
        self.flops = []
        self.inverters = 0
        self.clocks = set()


def trace(design, module_name, port_bit, path="", clock_cache=None):
    if clock_cache is None:
        clock_cache = {}
    module = design.modules[module_name]
    drivers = design.drivers[module_name]
    net = port_bit
    segment = Segment(path, module_name, port_bit)
    own = [segment]
    segments = [segment]
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{path or module_name}: scan path loops at {net}")
        seen.add(net)
        if re.match(r"^scan_in\[\d+\]$", net) and module.directions.get("scan_in") == "input":
            segment.start = net
            break
        if net in ("0", "1", "x"):
            raise NetlistError(f"{path or module_name}: scan path ends on constant {net} ahead of {segment.end}")
        if module.directions.get(re.sub(r"\[\d+\]$", "", net)) == "input":
            raise NetlistError(f"{path or module_name}: scan path starts at input {net} ahead of {segment.end}")
        if net not in drivers:
            raise NetlistError(f"{path or module_name}: net {net} on the scan path has no driver")
        kind, source, pin = drivers[net]
        if kind == "assign":
            net = source
            continue
        cell, name, pins = module.instances[source]
        full_name = f"{path}/{name}" if path else name
        if cell in design.modules:
            if not re.match(r"^scan_out\[\d+\]$", pin):
                raise NetlistError(f"{full_name}: scan path leaves through pin {pin}")
            inner = trace(design, cell, pin, full_name, clock_cache)
            segment.start = f"{name}/{pin}"
            inner_start = inner[0].start
            for item in inner:
                item.clocks = {clock_root(design, module_name, single(pins, port, full_name), clock_cache)
                               if port is not None else None for port in item.clocks}
            bits = dict(zip(pin_bits(design.modules[cell], "scan_in"), pins.get("scan_in", [])))
            if inner_start not in bits:
                raise NetlistError(f"{full_name}: pin {inner_start} is not connected")
            net = bits[inner_start]
            segment = Segment(path, module_name, f"{name}/{inner_start}")
            own.append(segment)
            segments = [segment] + inner + segments
            continue
        if SCAN_CELL.match(cell) and pin == "QN":
            segment.flops.append(full_name)
            segment.inverters += 1
            segment.clocks.add(clock_root(design, module_name, single(pins, "CLK", full_name), clock_cache))
            net = single(pins, "SI", full_name)
        elif BUFFER_CELL.match(cell):
            net = single(pins, "A", full_name)
        elif INVERTER_CELL.match(cell):
            segment.inverters += 1
            net = single(pins, "A", full_name)
        else:
            raise NetlistError(f"{full_name}: a {cell} drives the scan path")
    for item in own:
        item.flops.reverse()
        item.local_clocks = set(item.clocks)
    return segments


def single(pins, pin, name):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise NetlistError(f"{name}: pin {pin} is not connected")
    return bits[0]


# Clock port that reaches a clock pin, through buffers, inverters and clock gates
def clock_root(design, module_name, net, cache):
    if net is None:
        return None
    key = (module_name, net)
    if key in cache:
        return cache[key]
    module = design.modules[module_name]
    drivers = design.drivers[module_name]
    root = None
    for _ in range(256):
        if module.directions.get(net) == "input":
            root = net
            break
        if net not in drivers:
            break
        kind, source, pin = drivers[net]
        if kind == "assign":
            net = source
            continue
        cell, name, pins = module.instances[source]
        if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = single(pins, "A", name)
        elif GATE_CELL.match(cell):
            net = single(pins, "CLK", name)
        else:
            break
    cache[key] = root
    return root


# Chain reports of the stitching script

def read_report(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$", line)
        if match:
            index, clock, start, end, length = match.groups()
            current = {"clock": clock, "start": start, "end": end,
                       "length": int(length), "members": []}
            chains[int(index)] = current
        elif line.startswith("  ") and current is not None:
            current["members"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise NetlistError(f"{path}: cannot read line '{line}'")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    for index, chain in chains.items():
        if chain["length"] != len(chain["members"]):
            raise NetlistError(f"{path}: chain {index} lists {len(chain['members'])} registers for {chain['length']}")
    return chains


def compare_report(segment, reports, matched):
    label = f"{segment.path or segment.level} {segment.start}"
    if segment.level not in reports:
        return []
    match = re.match(r"^scan_in\[(\d+)\]$", segment.start)
    if match is not None:
        number = int(match.group(1))
    else:
        # A chain whose head follows an instance pin names that pin as its start
        starts = [index for index, chain in reports[segment.level].items() if chain["start"] == segment.start]
        if len(starts) != 1:
            return [f"{label}: flip-flops that start at no scan input of {segment.level}"]
        number = starts[0]
    chain = reports[segment.level].get(number)
    if chain is None:
        return [f"{label}: chain {number} is not in the {segment.level} report"]
    matched[segment.level].add(number)
    problems = []
    if segment.end != chain["end"]:
        problems.append(f"{label}: ends at {segment.end}, the report says {chain['end']}")
    if segment.local_clocks != {chain["clock"]}:
        problems.append(f"{label}: clocked by {sorted(map(str, segment.local_clocks))}, the report says {chain['clock']}")
    members = [name[len(segment.path) + 1:] if segment.path else name for name in segment.flops]
    if len(members) != chain["length"]:
        problems.append(f"{label}: {len(members)} flip-flops, the report says {chain['length']}")
    for position, (found, listed) in enumerate(zip(members, chain["members"])):
        if found != listed:
            problems.append(f"{label}: register {position + 1} is {found}, the report says {listed}")
            break
    return problems


def trace_command(arguments):
    cells = cell_directions(arguments.cells)
    design = Design(arguments.netlist, cells)
    top = arguments.top
    if top not in design.modules:
        raise NetlistError(f"no module {top} in the netlists")
    module = design.modules[top]
    reports = {}
    for item in arguments.report:
        level, path = item.split("=", 1)
        reports[level] = read_report(path)
    matched = {level: set() for level in reports}

    lines = []
    detail = []
    chained = {}
    count = len(pin_bits(module, "scan_out"))
    for index in range(count):
        problems = []
        length = 0
        inversions = 0
        clocks = set()
        complete = False
        try:
            segments = trace(design, top, f"scan_out[{index}]")
            if segments[0].start != f"scan_in[{index}]":
                problems.append(f"starts at {segments[0].start}, not scan_in[{index}]")
            for segment in segments:
                length += len(segment.flops)
                inversions += segment.inverters
                clocks |= segment.clocks
                for name in segment.flops:
                    if name in chained:
                        problems.append(f"{name} is also on chain {chained[name]}")
                    chained.setdefault(name, index)
                detail.append(f"chain {index} {segment.path or top} {segment.start} {segment.end} "
                              f"{len(segment.flops)} inverting {segment.inverters}")
                if segment.flops:
                    problems += compare_report(segment, reports, matched)
            # The stitching connects each QN straight to the next SI, so the reports
            # imply one inversion a flip-flop and nothing else on the path.
            if inversions % 2 != length % 2:
                problems.append(f"{inversions} inversions on {length} flip-flops, so the path has an odd number of inverters")
            if len(clocks) != 1 or not clocks <= set(CLOCK_PORTS):
                problems.append(f"flip-flops on clocks {sorted(map(str, clocks))}")
            complete = True
        except NetlistError as error:
            problems.append(str(error))
        clock = next(iter(clocks)) if len(clocks) == 1 else "-"
        status = "ok" if not problems else "fail"
        if complete:
            lines.append(f"chain {index} {clock} length {length} inverted {inversions % 2} trace {status}")
        else:
            lines.append(f"chain {index} {clock} length - inverted - trace {status}")
        lines += [f"  {problem}" for problem in problems]
    for level, chains in reports.items():
        for number in sorted(set(chains) - matched[level]):
            lines.append(f"report {level} chain {number} is on no traced chain")

    # Every flip-flop through the hierarchy
    flops = []
    def collect(module_name, path):
        for cell, name, pins in design.modules[module_name].instances:
            full_name = f"{path}/{name}" if path else name
            if cell in design.modules:
                collect(cell, full_name)
            elif FLOP_CELL.match(cell):
                flops.append(full_name)
    collect(top, "")
    unchained = [name for name in flops if name not in chained]
    lines.append(f"flops {len(flops)} chained {len(chained)} unchained {len(unchained)}")
    lines += [f"  unchained {name}" for name in unchained[:20]]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    (out / "segments.txt").write_text("\n".join(detail) + "\n")
    write_dut(design, top, count, out / "scan_dut.sv")
    print("\n".join(lines))
    return 0


# Bench wrapper: scan ports, clocks and resets out, every other input held

def write_dut(design, top, count, path):
    module = design.modules[top]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(pin_bits(module, port))
        if port in CLOCK_PORTS or port in SCAN_PORTS or port in RESET_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            value = "1" if port in HELD_HIGH else "0"
            connections.append(f"    .{port}({{{width}{{1'b{value}}}}})")
        else:
            connections.append(f"    .{port}()")
    text = [
        "// Generated by tb/scan/scan_chains.py from the netlist; do not edit",
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic ring_clk,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        "  input  logic rst_n,",
        "  input  logic ring_rst_n,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        "",
        f"  {top} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(text) + "\n")


# Extra cell models: clock gates and cells without function

def models_command(arguments):
    cells = cell_directions(arguments.cells)
    used = set()
    empty = {}
    for path in arguments.netlist:
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", Path(path).read_text(), re.M):
            cell = match.group(1)
            used.add(cell)
            empty[cell] = empty.get(cell, True) and match.group(3) is not None
    text = ["// Generated by tb/scan/scan_chains.py; clock gates and physical cells", ""]
    missing = []
    for cell in sorted(used - set(cells)):
        if GATE_CELL.match(cell):
            # Latch open while CLK is low, so the enable settles before the rising edge
            text += [
                f"module {cell} (CLK, ENA, SE, GCLK);",
                "  input CLK;",
                "  input ENA;",
                "  input SE;",
                "  output GCLK;",
                "  reg enable;",
                "  always_latch",
                "    if (!CLK) enable = ENA | SE;",
                "  assign GCLK = CLK & enable;",
                "endmodule",
                "",
            ]
        elif empty[cell]:
            text += [f"module {cell} ();", "endmodule", ""]
        else:
            missing.append(cell)
    if missing:
        raise NetlistError("no model of cells " + " ".join(missing))
    Path(arguments.out).write_text("\n".join(text))
    return 0


# Check: the bench's measured chains against the trace

def check_command(arguments):
    failing_total = 0
    problems = []
    for run in arguments.run:
        name, folder = run.split("=", 1)
        folder = Path(folder)
        chains_file = folder / "chains.txt"
        log_file = folder / "sim.log"
        for path in (chains_file, log_file):
            if not path.exists():
                raise NetlistError(f"{path} is missing")

        # Trace: length, polarity and any disagreement of each chain
        expected = {}
        notes = {}
        flops = None
        index = None
        for line in chains_file.read_text().splitlines():
            match = re.match(r"^chain (\d+) (\S+) length (\d+|-) inverted (\d|-) trace (\w+)$", line)
            if match:
                index = int(match.group(1))
                known = match.group(3) != "-"
                expected[index] = (match.group(2), int(match.group(3)) if known else None,
                                   int(match.group(4)) if known else None)
                notes[index] = []
                continue
            match = re.match(r"^flops (\d+) chained (\d+) unchained (\d+)$", line)
            if match:
                flops = tuple(int(value) for value in match.groups())
                index = None
            elif line.startswith("report "):
                problems.append(f"{name}: {line}")
                index = None
            elif line.startswith("  ") and index is not None:
                notes[index].append(line.strip())
        if not expected or flops is None:
            raise NetlistError(f"{chains_file}: no chains")

        # Bench: measured length and polarity of each chain
        measured = {}
        finished = False
        for line in log_file.read_text().splitlines():
            match = re.match(r"^SCAN chain (\d+) length (-?\d+) inverted (-?\d+) compared (\d+) errors (\d+)$", line)
            if match:
                values = [int(value) for value in match.groups()]
                measured[values[0]] = values[1:]
            if line.startswith("SCAN done"):
                finished = True
        if not finished:
            raise NetlistError(f"{log_file}: the simulation did not finish")

        failing = 0
        longest = 0
        for index in sorted(expected):
            clock, length, inverted = expected[index]
            longest = max(longest, length or 0)
            reasons = list(notes[index])
            result = measured.get(index)
            if result is None:
                reasons.append("no result from the bench")
                shown = "-"
            elif result[3] != 0:
                reasons.append(f"no exact match, closest at {result[0]} cycles inverted {result[1]} "
                               f"with {result[3]} errors in {result[2]} bits")
                shown = "-"
            else:
                shown = f"{result[0]:5d} inverted {result[1]} ({result[2]} bits)"
                if result[0] != length or result[1] != inverted:
                    reasons.append(f"the bench measured {result[0]} cycles inverted {result[1]}")
            traced = f"{length:5d} inverted {inverted}" if length is not None else "    -"
            print(f"{name} chain {index:2d} {clock:8s} traced {traced:16s} shifted {shown:30s} "
                  f"{'ok' if not reasons else 'FAIL'}")
            for reason in reasons:
                print(f"    {reason}")
            failing += bool(reasons)
        if flops[2]:
            problems.append(f"{name}: {flops[2]} flip-flops on no chain")
        prefix = "scan" if name == "chip" else f"scan_{name}"
        print(f"FIGURE {prefix}_chains {len(expected)}")
        print(f"FIGURE {prefix}_flops {flops[1]}")
        print(f"FIGURE {prefix}_flops_unchained {flops[2]}")
        print(f"FIGURE {prefix}_longest_chain {longest}")
        print(f"FIGURE {prefix}_chains_failing {failing}")
        failing_total += failing
    for problem in problems:
        print(problem)
    return 1 if failing_total or problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--cells", action="append", required=True)
    models.add_argument("--netlist", action="append", required=True)
    models.add_argument("--out", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--cells", action="append", required=True)
    tracer.add_argument("--netlist", action="append", required=True)
    tracer.add_argument("--report", action="append", default=[])
    tracer.add_argument("--top", required=True)
    tracer.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("run", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            return models_command(arguments)
        if arguments.command == "trace":
            return trace_command(arguments)
        return check_command(arguments)
    except NetlistError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
