#!/usr/bin/env python3
"""Cells and area added by each layout stage, from the census files of scripts/stage_growth.tcl."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = ["1_floorplan", "2_scan", "3_1_place_global", "3_2_place_stitch", "3_3_place_repair", "3_place",
          "4_1_cts", "4_cts", "5_1_grt", "5_2_route", "5_3_repair", "6_final"]

# Kinds of added cells, by the name that the stage gave them
ADDED_KINDS = [
    ("hold buffers", r"hold\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("clock tree", r"clkbuf_.*|.*_clock_buffer$"),
    ("slew, load and wire repair", r"(load_slew|max_cap|wire)\d+$"),
    ("setup repair", r"(rebuffer|split|remap|clone)\d+$"),
]

CELL_NAME = re.compile(r"^([A-Z][A-Za-z0-9]*?)x(p?\d+[a-z]*)_ASAP7_75t_([A-Z]+)$")

HOLD_TARGETS = [15, 10, 5, 0]

FIGURE = re.compile(r"^[+\-(]?[\d,.]+( ps)?%?\)?$")


class CensusError(Exception):
    pass


def read_census(path):
    if not path.is_file():
        raise CensusError(f"{path}: missing")
    cells = {}
    spare = {}
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["name", "master", "kind", "count", "area"]:
            raise CensusError(f"{path}: unexpected header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                count = int(row["count"])
                area = float(row["area"])
            except (TypeError, ValueError):
                raise CensusError(f"{path}:{line}: can't read '{row}'")
            if row["kind"] == "cell":
                if count != 1 or row["name"] in cells:
                    raise CensusError(f"{path}:{line}: cell row '{row['name']}' repeated or counted {count}")
                cells[row["name"]] = (row["master"], area)
            elif row["kind"] in ("fill", "tap", "macro"):
                kind_count, kind_area = spare.get(row["kind"], (0, 0.0))
                spare[row["kind"]] = (kind_count + count, kind_area + area)
            else:
                raise CensusError(f"{path}:{line}: unknown kind '{row['kind']}'")
    if not cells:
        raise CensusError(f"{path}: no standard cells")
    if "fill" not in spare or "tap" not in spare:
        raise CensusError(f"{path}: no fill or tap row, so the census was cut short")
    return cells, spare


def added_kind(name, master):
    if master.startswith("TIE"):
        return "tie cells, one a load"
    for kind, pattern in ADDED_KINDS:
        if re.fullmatch(pattern, name):
            return kind
    return "other"


def change_kind(before, after):
    old = CELL_NAME.match(before)
    new = CELL_NAME.match(after)
    if not old or not new:
        return "other swap"
    if old.group(1) == "DFFHQN" and new.group(1) == "SDFH":
        return "scan flop swap"
    if old.group(1) != new.group(1):
        return "function swap"
    if old.group(2) == new.group(2):
        return "threshold swap"
    return "resize"


def table(headers, rows):
    """reStructuredText simple table"""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(value.rjust(width) if FIGURE.match(value) else value.ljust(width)
                               for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed(value, digits=0):
    return f"{value:+,.{digits}f}" if value else "0"


def stage_growth(census_dir):
    censuses = {stage: read_census(census_dir / f"{stage}.cells.tsv") for stage in STAGES}
    summary = []
    added_by_kind = defaultdict(Counter)
    added_area = defaultdict(lambda: defaultdict(float))
    changed = defaultdict(Counter)
    changed_area = defaultdict(lambda: defaultdict(float))
    removed = {}
    removed_by_kind = defaultdict(Counter)
    removed_area = defaultdict(lambda: defaultdict(float))
    for previous_stage, stage in zip(STAGES, STAGES[1:]):
        before, _ = censuses[previous_stage]
        after, _ = censuses[stage]
        new_names = after.keys() - before.keys()
        gone_names = before.keys() - after.keys()
        for name in new_names:
            master, area = after[name]
            kind = added_kind(name, master)
            added_by_kind[stage][kind] += 1
            added_area[stage][kind] += area
        for name in after.keys() & before.keys():
            if after[name][0] != before[name][0]:
                kind = change_kind(before[name][0], after[name][0])
                changed[stage][kind] += 1
                changed_area[stage][kind] += after[name][1] - before[name][1]
        removed[stage] = (len(gone_names), sum(before[name][1] for name in gone_names))
        for name in gone_names:
            master, area = before[name]
            kind = added_kind(name, master)
            kind = "synthesized cells" if kind == "other" and name.startswith("_") else kind
            removed_by_kind[stage][kind] += 1
            removed_area[stage][kind] += area

    previous = None
    for stage in STAGES:
        cells, spare = censuses[stage]
        area = sum(area for _, area in cells.values())
        if previous is None:
            summary.append([stage, f"{len(cells):,}", f"{area:,.1f}", "", "", "", "", "", f"{spare['tap'][0]:,}",
                            f"{spare['fill'][0]:,}"])
        else:
            resized = sum(changed[stage].values())
            summary.append([stage, f"{len(cells):,}", f"{area:,.1f}", signed(len(cells) - previous[0]),
                            signed(area - previous[1], 1), f"{sum(added_by_kind[stage].values()):,}",
                            f"{removed[stage][0]:,}", f"{resized:,}", f"{spare['tap'][0]:,}",
                            f"{spare['fill'][0]:,}"])
        previous = (len(cells), area)
    print("Cells by stage (fill, decap, tap and end cells left out; um2 from the LEF outlines)\n")
    print(table(["Stage", "Cells", "Area", "Cells +/-", "Area +/-", "Added", "Removed", "Swapped", "Taps",
                 "Fill"], summary))

    rows = []
    totals = Counter()
    total_area = defaultdict(float)
    for stage in STAGES[1:]:
        for kind, count in sorted(added_by_kind[stage].items(), key=lambda item: -item[1]):
            rows.append([stage, f"added: {kind}", f"{count:,}", signed(added_area[stage][kind], 1)])
            totals[f"added: {kind}"] += count
            total_area[f"added: {kind}"] += added_area[stage][kind]
        for kind, count in sorted(removed_by_kind[stage].items(), key=lambda item: -item[1]):
            rows.append([stage, f"removed: {kind}", f"-{count:,}", signed(-removed_area[stage][kind], 1)])
            totals[f"removed: {kind}"] -= count
            total_area[f"removed: {kind}"] -= removed_area[stage][kind]
        for kind, count in sorted(changed[stage].items(), key=lambda item: -item[1]):
            rows.append([stage, f"swapped: {kind}", f"({count:,})", signed(changed_area[stage][kind], 1)])
            totals.setdefault(f"swapped: {kind}", 0)
            total_area[f"swapped: {kind}"] += changed_area[stage][kind]
    print("\nChanges by stage and kind (swapped cells keep their name and count, and change only the area)\n")
    print(table(["Stage", "Change", "Cells", "Area"], rows))

    rows = [[kind, signed(count), signed(total_area[kind], 1)]
            for kind, count in sorted(totals.items(), key=lambda item: -abs(total_area[item[0]]))]
    first = censuses[STAGES[0]][0]
    last = censuses[STAGES[-1]][0]
    rows.append(["all", signed(len(last) - len(first)),
                 signed(sum(a for _, a in last.values()) - sum(a for _, a in first.values()), 1)])
    print("\nGrowth by kind, floorplan to final\n")
    print(table(["Kind", "Cells", "Area"], rows))


def read_rows(path, columns):
    if not path.is_file():
        raise CensusError(f"{path}: missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            raise CensusError(f"{path}: no column {sorted(missing)}")
        rows = list(reader)
    if not rows:
        raise CensusError(f"{path}: no rows")
    return rows


def number(text):
    return float(text) if text not in ("", None) else math.nan


def path_kind(origin, loads):
    if origin == "scan flop QN" and loads <= {"scan flop SI", "buffer", "logic"} and "scan flop SI" in loads:
        return "scan shift, QN to SI"
    if origin == "port":
        return "input port to register" if any(load.startswith(("scan flop", "flop")) for load in loads) \
            else "input port, other"
    if "macro" in loads:
        return "into a macro"
    if "port" in loads:
        return "to an output port"
    if any(load in ("scan flop D", "flop D") for load in loads):
        return "functional, into D"
    return "functional, through logic"


def hold_report(hold_path, scan_path):
    holds = read_rows(hold_path, ["root", "buffers", "origin_class", "load_class"])
    chains = {}
    for row in holds:
        chain = chains.setdefault(row["root"], {"buffers": int(row["buffers"]), "origin": row["origin_class"],
                                                "loads": set()})
        chain["loads"].add(row["load_class"])
    groups = defaultdict(lambda: [0, 0])
    for chain in chains.values():
        kind = path_kind(chain["origin"], chain["loads"])
        groups[kind][0] += 1
        groups[kind][1] += chain["buffers"]
    total = sum(buffers for _, buffers in groups.values())
    rows = [[kind, f"{count:,}", f"{buffers:,}", f"{100.0 * buffers / total:.1f}%"]
            for kind, (count, buffers) in sorted(groups.items(), key=lambda item: -item[1][1])]
    rows.append(["all", f"{len(chains):,}", f"{total:,}", "100%"])
    print(f"\nHold buffers by the path they serve ({hold_path.name})\n")
    print(table(["Path", "Chains", "Buffers", "Share"], rows))

    scans = read_rows(scan_path, ["flop", "previous", "hold_buffers", "slack_ps", "path_ps", "launch_ps",
                                  "capture_ps", "crpr_ps", "leaf", "gate", "previous_leaf", "previous_gate",
                                  "distance_um"])
    pairs = [row for row in scans if row["previous"].endswith("/QN")]
    if not pairs:
        raise CensusError(f"{scan_path}: no scan input fed by a flop")
    relations = defaultdict(list)
    for row in pairs:
        if row["leaf"] == row["previous_leaf"]:
            relation = "same leaf buffer"
        elif row["gate"] == row["previous_gate"]:
            relation = "same clock gate, other leaf"
        else:
            relation = "other clock gate"
        relations[relation].append(row)
    rows = []
    for relation in ("same leaf buffer", "same clock gate, other leaf", "other clock gate"):
        members = relations.get(relation, [])
        if not members:
            continue
        buffered = [row for row in members if int(row["hold_buffers"])]
        skews = [number(row["capture_ps"]) - number(row["launch_ps"]) + number(row["crpr_ps"]) for row in members]
        bare = [number(row["slack_ps"]) - number(row["path_ps"]) for row in members]
        distance = [number(row["distance_um"]) for row in members]
        rows.append([relation, f"{len(members):,}", f"{len(buffered):,}",
                     f"{sum(int(row['hold_buffers']) for row in members):,}",
                     f"{sum(skews) / len(skews):.1f}", f"{sum(bare) / len(bare):.1f}",
                     f"{sum(distance) / len(distance):.1f}"])
    print(f"\nScan shift pairs by the clock of their two flops ({scan_path.name})\n")
    print(table(["Launch and capture flops", "Pairs", "Buffered", "Buffers", "Skew ps", "Bare slack ps",
                 "Distance um"], rows))

    rows = []
    for target in HOLD_TARGETS:
        short = [row for row in pairs if number(row["slack_ps"]) - number(row["path_ps"]) < target]
        rows.append([f"{target} ps", f"{len(short):,}"])
    print("\nScan shift pairs whose slack without their hold buffers lies under a target\n")
    print(table(["Target", "Pairs"], rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census_dir", type=Path, help="folder with STAGE.cells.tsv of every stage")
    parser.add_argument("--hold", metavar="STAGE", help="also summarize STAGE.hold.tsv and STAGE.scan.tsv")
    arguments = parser.parse_args()
    try:
        stage_growth(arguments.census_dir)
        if arguments.hold:
            hold_report(arguments.census_dir / f"{arguments.hold}.hold.tsv",
                        arguments.census_dir / f"{arguments.hold}.scan.tsv")
    except CensusError as error:
        print(f"stage_growth: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
