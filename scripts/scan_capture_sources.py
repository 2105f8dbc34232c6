#!/usr/bin/env python3
"""Sources of the unknowns that scan flops capture, traced through the netlist's values at each capture edge"""

import argparse
import collections
import re
import sys


class CaptureError(Exception):
    pass


# Kinds of source
# An unknown that a flop captures is a miss whatever its source, since a tester can't compare that bit. The kind
# only says where the fix belongs.
SOURCES = {
    "macro": "macro read port",
    "flop": "flop without scan",
    "latch": "clock-gate latch",
    "scan": "scan flop holding an unknown after the load",
    "input": "input left unknown",
    "undriven": "net without a driver",
    "unconnected": "input pin left open",
    "constant": "unknown constant",
    "unexplained": "unknown output from known inputs",
}

MACRO = re.compile(r"^fake")
SCAN_FLOP = re.compile(r"^SDF")
STATE = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CaptureError(f"can't read {path}: {error.strerror}")


# Cell models
# Only the direction of each pin is needed, from both Verilog-1995 and ANSI port lists.
def read_models(paths):
    pins = {}
    declaration = re.compile(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*"
                             r"([A-Za-z_][\w\s,]*?)\s*(?=[;)]|,\s*(?:input|output)\b)")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for kind, names in declaration.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if re.fullmatch(r"[A-Za-z_]\w*", name):
                        directions[name] = kind
            pins[match.group(1)] = directions
    return pins


# Netlist
def split_connection(expression):
    """Bits of a pin's connection, most significant first: ("net", name), ("const", value) or None when open"""
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        items = [item.strip() for item in expression.strip("{}").split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", item)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "").lower()
            if base == "h":
                digits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
            digits = digits.rjust(width, "0")[-width:]
            bits.extend(("const", digit) for digit in digits)
        else:
            bits.append(("net", item.lstrip("\\").strip()))
    return bits


def read_netlist(path, models):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CaptureError(f"{path}: no module")
    inputs = set()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(")
    for statement in module.group(2).split(";"):
        port = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", statement)
        if port:
            if port.group(1) is None:
                inputs.add(port.group(3))
            else:
                high, low = int(port.group(1)), int(port.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{port.group(3)}[{bit}]")
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in models:
            raise CaptureError(f"{path}: no model of {master} (instance {name})")
        connections = {}
        position = 0
        while True:
            found = pin.search(body, position)
            if not found:
                break
            depth, end = 1, found.end()
            while depth:
                if end >= len(body):
                    raise CaptureError(f"{path}: unbalanced connection in {name}")
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            connections[found.group(1)] = split_connection(body[found.end():end - 1])
            position = end
        cells[name] = (master, connections)
        for pin_name, bits in connections.items():
            output = models[master].get(pin_name) == "output"
            for index, bit in enumerate(bits):
                if bit and bit[0] == "net":
                    if output:
                        drivers[bit[1]] = (name, pin_name, len(bits) - 1 - index)
                    else:
                        loads[bit[1]].append((name, pin_name))
    if not cells:
        raise CaptureError(f"{path}: no cells")
    return inputs, cells, drivers, loads


# Scan flops in the fan-out of a macro's read port
# The search passes through logic and clock gates, whatever the values, and stops at every flop and macro. A scan
# flop counts when the path ends at its data or clock pin, so this bounds what the port can reach in one capture.
def reachable_flops(models, cells, loads, nets):
    reached = set()
    seen = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, pin_name in loads.get(net, []):
            master, connections = cells[name]
            if SCAN_FLOP.match(master):
                if pin_name in ("D", "CLK"):
                    reached.add(name)
                continue
            if MACRO.match(master) or STATE.match(master):
                continue
            for output, kind in models[master].items():
                if kind != "output":
                    continue
                for bit in connections.get(output, []):
                    if bit and bit[0] == "net" and bit[1] not in seen:
                        seen.add(bit[1])
                        pending.append(bit[1])
    return reached


# Scan flops by chain and position, from the include that the chain trace writes
def read_flops(path):
    flops = {}
    for chain, position, name in re.findall(r"assign flop_qn\[(\d+)\]\[(\d+)\] = dut\.\\(\S+) \.QN;", read_text(path)):
        flops[(int(chain), int(position))] = name
    if not flops:
        raise CaptureError(f"{path}: no flops")
    return flops


# Unknown captures that the testbench found in the unload
def read_unknowns(path):
    patterns = []
    unknown = collections.defaultdict(list)
    done = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "pattern" and fields[1] == str(len(patterns)):
            patterns.append((fields[2], fields[3]))
        elif len(fields) == 4 and fields[0] == "x":
            unknown[int(fields[1])].append((int(fields[2]), int(fields[3])))
        elif len(fields) == 3 and fields[0] == "done":
            done = (int(fields[1]), int(fields[2]))
        else:
            raise CaptureError(f"{path}:{number}: can't parse '{line}'")
    return patterns, unknown, done


# Values at the capture edges
# The testbench turns the dump on just before each capture edge and off again, so each $dumpoff closes one
# snapshot. The values inside a $dumpoff block are all x by definition and are skipped.
def read_snapshots(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CaptureError(f"can't read {path}: {error.strerror}")
    codes = {}
    snapshots = []
    current = {}
    block = None
    with handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("$var"):
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                if width == 1:
                    names = [name]
                else:
                    bits = re.fullmatch(r"\[(\d+):(\d+)\]", fields[5]) if len(fields) > 6 else None
                    if not bits:
                        raise CaptureError(f"{path}: vector {name} without a range")
                    high, low = int(bits.group(1)), int(bits.group(2))
                    step = -1 if high >= low else 1
                    names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                codes.setdefault(code, []).extend([names])
                continue
            if line.startswith("$dumpoff"):
                snapshots.append(dict(current))
                block = "off"
                continue
            if line.startswith(("$dumpvars", "$dumpon", "$dumpall")):
                block = "on"
                continue
            if line.startswith("$end"):
                block = None
                continue
            if line[0] in "#$" or block == "off":
                continue
            if line[0] in "bB":
                digits, code = line[1:].split()
                for names in codes.get(code, []):
                    fill = digits[0] if digits[0] in "xXzZ" else "0"
                    digits = digits.rjust(len(names), fill).lower()
                    for name, digit in zip(names, digits):
                        current[name] = digit
            elif line[0] in "01xXzZ":
                for names in codes.get(line[1:], []):
                    current[names[0]] = line[0].lower()
    if not codes:
        raise CaptureError(f"{path}: no signals")
    return snapshots


class Tracer:
    """Backward trace from a flop's capture pins through the nets that were unknown at the edge"""

    def __init__(self, models, inputs, cells, drivers, values):
        self.models = models
        self.inputs = inputs
        self.cells = cells
        self.drivers = drivers
        self.values = values
        self.memo = {}

    def value(self, net):
        if net not in self.values:
            raise CaptureError(f"net {net} is not in the dump")
        return self.values[net]

    def pins(self, name, pin_names):
        sources = set()
        master, connections = self.cells[name]
        for pin_name in pin_names:
            for bit in connections.get(pin_name, [None]):
                if bit is None:
                    sources.add(("unconnected", f"{name}/{pin_name}"))
                elif bit[0] == "const":
                    if bit[1] in "xz":
                        sources.add(("constant", f"{name}/{pin_name}"))
                elif self.value(bit[1]) in "xz":
                    sources |= self.net(bit[1])
        return sources

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        driver = self.drivers.get(net)
        if driver is None:
            sources = {("input" if net in self.inputs else "undriven", net)}
        else:
            name, pin_name, bit = driver
            master = self.cells[name][0]
            if MACRO.match(master):
                sources = {("macro", f"{name}/{pin_name}")}
            elif SCAN_FLOP.match(master):
                sources = {("scan", name)}
            elif STATE.match(master):
                sources = {("flop", name)}
            else:
                inputs = [pin for pin, kind in self.models[master].items() if kind == "input"]
                sources = self.pins(name, inputs)
                if not sources:
                    kind = "latch" if CLOCK_GATE.match(master) else "unexplained"
                    sources = {(kind, name if kind == "latch" else f"{name}/{pin_name}")}
        self.memo[net] = frozenset(sources)
        return self.memo[net]

    def flop(self, name):
        master, connections = self.cells[name]
        scan_enable = connections.get("SE", [None])[0]
        enable = self.value(scan_enable[1]) if scan_enable and scan_enable[0] == "net" else "x"
        followed = {"0": ["D", "CLK"], "1": ["SI", "CLK"]}.get(enable, ["D", "SE", "SI", "CLK"])
        sources = self.pins(name, followed)
        return sources or {("unexplained", name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--flops", required=True, help="flop include written by gate_chains.tcl")
    parser.add_argument("--dump", required=True, help="VCD of the netlist's nets at the capture edges")
    parser.add_argument("--unknowns", required=True, help="unknown captures written by the testbench")
    parser.add_argument("--sim-log", required=True)
    parser.add_argument("--sim-exit", type=int, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    misses = []
    lines = []
    try:
        log = read_text(args.sim_log)
        if args.sim_exit != 0:
            misses.append(f"the simulation exited with {args.sim_exit}")
        complete = re.search(r"^scan-capture: simulation complete, (\d+) patterns", log, re.M)
        if not complete:
            failed = re.search(r"^scan-capture: simulation FAIL.*$", log, re.M)
            misses.append(failed.group(0)[len("scan-capture: "):] if failed else "the simulation did not finish")
        for line in re.findall(r"^.*scan-capture: MISS.*$", log, re.M)[:20]:
            misses.append(f"simulation: {line.strip()}")

        patterns, unknown, done = read_unknowns(args.unknowns)
        if done is None:
            raise CaptureError(f"{args.unknowns}: the testbench did not finish it")
        if done[0] != len(patterns) or (complete and int(complete.group(1)) != len(patterns)):
            raise CaptureError(f"{len(patterns)} patterns captured, {done[0]} expected")
        snapshots = read_snapshots(args.dump)
        if len(snapshots) != len(patterns):
            raise CaptureError(f"{len(snapshots)} dumps of the capture edges for {len(patterns)} patterns")

        models = read_models(args.models)
        inputs, cells, drivers, loads = read_netlist(args.netlist, models)
        flops = read_flops(args.flops)

        reached = collections.defaultdict(set)
        flop_sources = collections.defaultdict(set)
        per_pattern = []
        for pattern, (clock, reads) in enumerate(patterns):
            tracer = Tracer(models, inputs, cells, drivers, snapshots[pattern])
            names = set()
            for chain, position in unknown.get(pattern, []):
                name = flops.get((chain, position))
                if name is None:
                    raise CaptureError(f"pattern {pattern}: no flop at chain {chain} position {position}")
                if name not in cells:
                    raise CaptureError(f"flop {name} is not in the netlist")
                names.add(name)
                for source in tracer.flop(name):
                    reached[source].add(name)
                    flop_sources[name].add(source)
            unknown_nets = sum(1 for digit in snapshots[pattern].values() if digit in "xz")
            per_pattern.append((pattern, clock, reads, len(names), unknown_nets))

        # State without scan: how often each output was unknown at a capture edge, and the macros' reach
        holders = []
        fan_out = set()
        for name, (master, connections) in sorted(cells.items()):
            if not (MACRO.match(master) or STATE.match(master)):
                continue
            for pin_name, kind in models[master].items():
                if kind != "output":
                    continue
                nets = [bit[1] for bit in connections.get(pin_name, []) if bit and bit[0] == "net"]
                edges = sum(1 for snapshot in snapshots if any(snapshot.get(net, "x") in "xz" for net in nets))
                reach = None
                if MACRO.match(master):
                    flops_reached = reachable_flops(models, cells, loads, nets)
                    fan_out |= flops_reached
                    reach = len(flops_reached)
                holders.append((f"{name}/{pin_name}", edges, reach))
    except CaptureError as error:
        misses.append(str(error))
        reached, flop_sources, per_pattern, holders, fan_out = {}, {}, [], [], set()

    # A flop reached from a macro must lie in that macro's fan-out, or the trace and the netlist disagree
    outside = [name for name, sources in flop_sources.items()
               if any(kind == "macro" for kind, _ in sources) and name not in fan_out]
    if outside:
        misses.append(f"{len(outside)} flops traced to a macro lie outside the macros' fan-out, such as {outside[0]}")

    # Report
    for kind, name in sorted(reached):
        misses.append(f"{len(reached[(kind, name)])} flops capture an unknown from {SOURCES[kind]} {name}")

    lines.append(f"Scan capture of {args.netlist}")
    lines.append("")
    lines.append("pattern  capture   macro reads  flops with an unknown  unknown nets at the edge")
    for pattern, clock, reads, count, nets in per_pattern:
        lines.append(f"{pattern:7d}  {clock:8s}  {reads:11s}  {count:21d}  {nets:24d}")
    lines.append("")
    lines.append("sources  flops  kind")
    for kind, text in SOURCES.items():
        sources = [source for source in reached if source[0] == kind]
        if sources:
            flops_of_kind = set().union(*(reached[source] for source in sources))
            lines.append(f"{len(sources):7d}  {len(flops_of_kind):5d}  {text}")
    lines.append("")
    lines.append("flops  source")
    ordered = sorted(reached, key=lambda source: (-len(reached[source]), source))
    for source in ordered:
        kind, name = source
        lines.append(f"{len(reached[source]):5d}  {name}  ({SOURCES[kind]})")
    lines.append("")
    lines.append("State without scan: unknown at how many capture edges, and for a macro the scan flops in its fan-out")
    lines.append("edges  fan-out  output")
    for name, edges, reach in holders:
        lines.append(f"{edges:5d}  {'-' if reach is None else reach:>7}  {name}")
    for source in ordered:
        lines.append("")
        lines.append(f"{source[1]}:")
        lines.extend(f"    {name}" for name in sorted(reached[source]))
    summary = f"scan-capture: {len(flop_sources)} flops capture an unknown from {len(reached)} sources"
    bound = f"scan-capture: {len(fan_out)} scan flops lie in the fan-out of the macros' read ports"
    verdict = "scan-capture: PASS" if not misses else \
        f"scan-capture: MISS, {len(misses)} fault{'' if len(misses) == 1 else 's'}"
    lines.append("")
    lines.append(summary)
    lines.append(bound)
    lines.extend(f"scan-capture: MISS {miss}" for miss in misses)
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for source in ordered[:20]:
        print(f"scan-capture: {len(reached[source]):5d} flops from {source[1]}")
    print(summary)
    print(bound)
    for miss in misses:
        print(f"scan-capture: MISS {miss}")
    print(verdict)
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
