#!/usr/bin/env python3
"""Cells, flops, clock gates, buffers and cell area per top-level unit of the flat synthesized netlist"""

import argparse
import collections
import glob
import hashlib
import os
import re
import subprocess
import sys


class NetlistError(Exception):
    pass


FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")

# Rows beside the units
TOP = "top"
SHARED = "shared"
MACROS = ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256")


# LEF views

def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        raise NetlistError("no MACRO with a SIZE in the LEF files")
    return sizes, directions


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENTIFIER + r")\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
BIT = re.compile(r"^(" + IDENTIFIER + r")(?:\s*\[(\d+)\])?$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths, where):
    """Bits of a pin expression, most significant first; constants give None."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"{where}: unclosed concatenation")
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part, widths, where))
        return bits
    if CONSTANT.match(expression):
        count = int(expression.split("'")[0] or 1)
        return [None] * count
    match = BIT.match(expression)
    if not match:
        raise NetlistError(f"{where}: pin expression not understood: {expression}")
    name = strip_escape(match.group(1))
    if name not in widths:
        raise NetlistError(f"{where}: undeclared net {name}")
    if match.group(2) is not None:
        return [f"{name}[{match.group(2)}]"]
    msb, lsb = widths[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    """Cells (name, master, {pin: [bits]}) and port directions of the only module in a flat netlist."""
    widths = {}
    ports = {}
    cells = []
    state = "outside"
    cell = None
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.split("//")[0].rstrip()
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if state == "outside":
            if re.match(r"^module\s+\w+\s*\(", line):
                state = "header" if not line.endswith(");") else "body"
                continue
            raise NetlistError(f"{where}: line not understood: {line.strip()}")
        if state == "header":
            if re.match(r"^[\s\w,]*\);$", line):
                state = "body"
            elif not re.match(r"^[\s\w,]*$", line):
                raise NetlistError(f"{where}: line not understood: {line.strip()}")
            continue
        if state == "body":
            match = DECLARATION.match(line)
            if match:
                kind, msb, lsb, name = match.groups()
                name = strip_escape(name)
                widths[name] = (int(msb), int(lsb)) if msb is not None else (None, None)
                if kind != "wire":
                    ports[name] = kind
                continue
            match = INSTANCE.match(line)
            if match:
                cell = (strip_escape(match.group(2)), match.group(1), {})
                state = "cell"
                continue
            if line.strip() == "endmodule":
                state = "done"
                continue
            raise NetlistError(f"{where}: line not understood: {line.strip()}")
        if state == "cell":
            match = PIN.match(line)
            if match:
                pin, expression = match.groups()
                if pin in cell[2]:
                    raise NetlistError(f"{where}: pin {pin} connected twice")
                cell[2][pin] = expand(expression, widths, where)
                continue
            if line.strip() == ");":
                cells.append(cell)
                state = "body"
                continue
            raise NetlistError(f"{where}: line not understood: {line.strip()}")
        if state == "done":
            raise NetlistError(f"{where}: text after endmodule: {line.strip()}")
    if state != "done":
        raise NetlistError(f"{path}: netlist ends without endmodule")
    if not cells:
        raise NetlistError(f"{path}: no cells")
    return cells, ports, widths


# Units of the RTL top

def read_units(path):
    """Row of every instance of the RTL top: the instance name, or for a module placed several times (the
    macro wrappers, the reset synchronizers) the module name with the count, in the order of the RTL."""
    with open(path) as rtl:
        text = re.sub(r"//.*", "", rtl.read())
    instances = re.findall(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text)
    if not instances:
        raise NetlistError(f"{path}: no instances u_* found")
    placed = collections.Counter(module for module, instance in instances)
    return {instance: (instance if placed[module] == 1 else f"{module} ({placed[module]})")
            for module, instance in instances}


def read_num_dies(path):
    with open(path) as rtl:
        match = re.search(r"parameter\s+int\s+NUM_DIES\s*=\s*(\d+)", rtl.read())
    if not match:
        raise NetlistError(f"{path}: no NUM_DIES parameter")
    return int(match.group(1))


# Attribution of logic cells

def attribute(cells, ports, widths, directions, units, macros):
    """Row of every cell. A named cell takes the row of its instance. A cell with a generated name takes the
    row that is fewest logic levels away on its fan-out side, or on its fan-in side if it feeds no named cell.
    Between rows equally near on the fan-out side the fan-in side decides, and a cell left open counts as
    SHARED. A cell that reaches no named cell either way is glue at the top."""
    unit_of = {}
    anchors = set()
    driver = {}
    for index, (name, master, pins) in enumerate(cells):
        if master not in directions:
            raise NetlistError(f"cell {name}: master {master} has no LEF view")
        sequential = bool(FLOP.match(master) or CLOCK_GATE.match(master) or master in macros)
        if "." in name and not name.startswith("_"):
            instance = name.split(".")[0]
            if instance not in units:
                raise NetlistError(f"cell {name}: {instance} is no instance of the RTL top")
            unit_of[index] = units[instance]
            anchors.add(index)
        elif sequential:
            raise NetlistError(f"cell {name}: register or macro without a hierarchical name")
        for pin, bits in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise NetlistError(f"cell {name}: {master} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    if bit in driver:
                        raise NetlistError(f"net {bit} has two drivers")
                    driver[bit] = index

    port_bits = {}
    for name, kind in ports.items():
        for bit in expand(name, widths, "ports"):
            port_bits[bit] = kind
            if kind == "input":
                if bit in driver:
                    raise NetlistError(f"input {bit} is driven by a cell")
                driver[bit] = "port"

    # Clocks need no attribution, and the clock nets would pull every register into one cone
    clock_pins = {"CLK", "clk", "rclk", "wclk", "GCLK"}

    fanin = collections.defaultdict(set)
    fanout = collections.defaultdict(set)
    for index, (name, master, pins) in enumerate(cells):
        for pin, bits in pins.items():
            if directions[master][pin] == "OUTPUT" or pin in clock_pins:
                continue
            for bit in bits:
                if bit is None:
                    continue
                source = driver.get(bit)
                if source is None:
                    raise NetlistError(f"net {bit} at {name}.{pin} has no driver")
                fanin[index].add(source)
                if source != "port":
                    fanout[source].add(index)
    for bit, kind in port_bits.items():
        if kind == "output" and bit not in driver:
            raise NetlistError(f"output {bit} has no driver")

    logic = [index for index in range(len(cells)) if index not in anchors]

    def distances(seeds, neighbours):
        """Levels from each logic cell to the nearest seed of each unit, walking through logic cells only."""
        best = {}
        for unit, start in seeds.items():
            frontier = [cell for cell in start if cell not in anchors]
            level = 1
            seen = set(frontier)
            while frontier:
                following = []
                for cell in frontier:
                    best.setdefault(cell, {}).setdefault(unit, level)
                    for other in neighbours(cell):
                        if other != "port" and other not in anchors and other not in seen:
                            seen.add(other)
                            following.append(other)
                frontier = following
                level += 1
        return best

    # Fan-out side, from the logic cells that drive a named cell
    sink_seeds = collections.defaultdict(set)
    for index in anchors:
        for source in fanin[index]:
            if source != "port":
                sink_seeds[unit_of[index]].add(source)
    out_levels = distances(sink_seeds, lambda cell: fanin[cell])

    # Fan-in side, from the logic cells that a named cell drives
    source_seeds = collections.defaultdict(set)
    for index in anchors:
        source_seeds[unit_of[index]] |= fanout[index]
    in_levels = distances(source_seeds, lambda cell: fanout[cell])

    shared = collections.Counter()
    for index in logic:
        outward = out_levels.get(index, {})
        inward = in_levels.get(index, {})
        side = outward or inward
        if not side:
            unit_of[index] = TOP
            continue
        nearest = min(side.values())
        candidates = sorted(unit for unit, level in side.items() if level == nearest)
        if len(candidates) > 1 and side is outward and inward:
            close = min(inward.get(unit, len(cells)) for unit in candidates)
            among = [unit for unit in candidates if inward.get(unit, len(cells)) == close]
            if close < len(cells):
                candidates = among
        if len(candidates) == 1:
            unit_of[index] = candidates[0]
        else:
            unit_of[index] = SHARED
            shared[tuple(candidates)] += 1
    return unit_of, shared


# Reports

def read_counts(path):
    keys = {
        "standard cells": "cells",
        "flops": "flops",
        "clock gates": "clock_gates",
        "buffers": "buffers",
        "tie cells": "ties",
        "cell area um2": "area",
    }
    counts = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(.*?)\s+(-?[\d.]+)$", line.strip())
            if match and match.group(1) in keys:
                counts[keys[match.group(1)]] = float(match.group(2))
    missing = [key for key in keys.values() if key not in counts]
    if missing:
        raise NetlistError(f"{path}: no figure for {', '.join(missing)}")
    return counts


def register_name(cell_name):
    """Register of a flop or clock gate, its bit and array indices replaced by []."""
    base = cell_name.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", base)


def simple_table(header, rows):
    """reStructuredText simple table"""
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def check_inputs(path, rtl_dir):
    """The RTL files hashed in the synthesis stamp must be the ones in the work tree."""
    checked = 0
    with open(path) as stamp:
        for line in stamp:
            words = line.split()
            if len(words) != 2 or "/rtl/" not in "/" + words[1]:
                continue
            local = os.path.join(rtl_dir, words[1].split("rtl/")[-1])
            with open(local, "rb") as source:
                if hashlib.sha256(source.read()).hexdigest() != words[0]:
                    raise NetlistError(f"{local} differs from the file that was synthesized ({path})")
            checked += 1
    if not checked:
        raise NetlistError(f"{path} lists no RTL files")
    return checked


def rtl_commit(rtl_dir):
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", rtl_dir], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit ``{head}``" + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/synth/line_scheduler.v")
    parser.add_argument("--counts", default="build/synth/counts.rpt")
    parser.add_argument("--inputs", default="build/synth/inputs.sha256", help="hashes of the synthesized files")
    parser.add_argument("--top-rtl", default="rtl/line_scheduler.sv")
    parser.add_argument("--lef", nargs="*", help="LEF files; the ASAP7 cells and the design's macros by default")
    parser.add_argument("--report", help="reStructuredText report to write")
    arguments = parser.parse_args()

    try:
        lef_files = arguments.lef
        if not lef_files:
            home = os.environ.get("FLOW_HOME")
            if not home:
                raise NetlistError("FLOW_HOME is unset and no --lef given")
            lef_dir = os.path.join(home, "platforms", "asap7", "lef")
            lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lef_files = [path for path in lef_files if "_SRAM_" not in path]
            lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
        for path in lef_files:
            if not os.path.isfile(path):
                raise NetlistError(f"missing LEF {path}")
        sizes, directions = read_lef(lef_files)
        macros = set(MACROS) & set(sizes)
        rtl_dir = os.path.dirname(arguments.top_rtl) or "."
        rtl_files = check_inputs(arguments.inputs, rtl_dir)
        units = read_units(arguments.top_rtl)
        num_dies = read_num_dies(arguments.top_rtl)
        cells, ports, widths = read_netlist(arguments.netlist)
        expected = read_counts(arguments.counts)
        unit_of, shared = attribute(cells, ports, widths, directions, units, macros)
    except (NetlistError, OSError) as error:
        print(f"FAIL unit_counts: {error}", file=sys.stderr)
        return 1

    # Counts per unit
    row_names = list(dict.fromkeys(units.values()))
    rows = collections.OrderedDict((unit, collections.Counter()) for unit in row_names + [SHARED, TOP])
    registers = collections.defaultdict(collections.Counter)
    gates = collections.defaultdict(collections.Counter)
    for index, (name, master, pins) in enumerate(cells):
        row = rows[unit_of[index]]
        if master in macros:
            row["macros"] += 1
            continue
        width, height = sizes[master]
        row["cells"] += 1
        row["area"] += width * height
        if FLOP.match(master):
            row["flops"] += 1
            registers[unit_of[index]][register_name(name)] += 1
        elif CLOCK_GATE.match(master):
            row["clock_gates"] += 1
            gates[unit_of[index]][register_name(name)] += 1
        elif BUFFER.match(master):
            row["buffers"] += 1
        elif TIE.match(master):
            row["ties"] += 1
    total = collections.Counter()
    for counter in rows.values():
        total.update(counter)

    # Totals against the synthesis report
    failures = []
    for key in ("cells", "flops", "clock_gates", "buffers", "ties"):
        if total[key] != int(expected[key]):
            failures.append(f"{key} {total[key]} against {int(expected[key])} in {arguments.counts}")
    if f"{total['area']:.1f}" != f"{expected['area']:.1f}":
        failures.append(f"cell area {total['area']:.1f} against {expected['area']:.1f} in {arguments.counts}")
    if failures:
        for failure in failures:
            print(f"FAIL unit_counts: {failure}", file=sys.stderr)
        return 1

    def figures(name, counter):
        logic = counter["cells"] - counter["flops"] - counter["clock_gates"]
        ratio = f"{logic / counter['flops']:.2f}" if counter["flops"] else ""
        return [name, f"{counter['cells']:,}", f"{counter['flops']:,}", f"{counter['clock_gates']:,}",
                f"{counter['buffers']:,}", f"{logic:,}", ratio, f"{counter['area']:,.1f}"]

    labels = {SHARED: "shared by units", TOP: "top glue"}
    header = ["Unit", "Cells", "Flops", "Clock gates", "Buffers", "Logic", "Logic per flop", "Area (um2)"]
    unit_table = simple_table(header, [figures(labels.get(unit, unit), counter) for unit, counter in rows.items()]
                              + [figures("Total", total)])
    print(unit_table)
    print(f"PASS unit_counts: {total['cells']} cells, {total['flops']} flops, {total['clock_gates']} clock gates, "
          f"{total['area']:.1f} um2 as in {arguments.counts}")

    if not arguments.report:
        return 0

    shared_rows = [[", ".join(units_shared), f"{count:,}"] for units_shared, count in shared.most_common()]
    register_rows = []
    for unit in row_names:
        for register, count in sorted(registers[unit].items()):
            register_rows.append([unit, register, "flop", f"{count:,}"])
        for gate, count in sorted(gates[unit].items()):
            register_rows.append([unit, gate, "clock gate", f"{count:,}"])
    text = f"""Synthesis by unit at NUM_DIES = {num_dies}
{"=" * len(f"Synthesis by unit at NUM_DIES = {num_dies}")}

Generated by ``scripts/unit_counts.py`` from the synthesized netlist
``{arguments.netlist}`` (sha256 ``{file_digest(arguments.netlist)}``) of the
RTL at {rtl_commit(rtl_dir)}, with ``NUM_DIES`` = {num_dies}. The {rtl_files} RTL files match
the hashes in ``{arguments.inputs}``. The totals agree
with ``{arguments.counts}``: {total['cells']:,} standard cells, {total['flops']:,} flops,
{total['clock_gates']:,} clock gates and {total['area']:,.1f} um2 of cell area from the cells' LEF
sizes. The ten macros are not counted.

Registers and clock gates keep their RTL names in the flat netlist, so their
unit is exact. Logic cells have generated names and are counted with the unit
of the nearest register, clock gate or macro that they feed, in logic levels.
Where several units are equally near, the nearest unit on the fan-in side
decides, and a cell that this leaves open counts as shared. Logic is every
cell but flops and clock gates, buffers and ties included.

Cells per unit
--------------

{unit_table}

Shared cells
------------

{simple_table(["Units", "Cells"], shared_rows) if shared_rows else "None."}

Flops and clock gates per register
----------------------------------

Bit and array indices are written ``[]``.

{simple_table(["Unit", "Register", "Kind", "Count"], register_rows)}
"""
    with open(arguments.report, "w") as report:
        report.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
