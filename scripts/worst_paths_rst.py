#!/usr/bin/env python3
"""Tables of the worst-path report (make worst-paths) for a run record, one a mode."""

import sys

MODES = ("func", "mbist", "shift", "capture")
COLUMNS = ("Kind", "Slack (ps)", "Start", "End", "Depth", "Cell (ps)", "Wire (ps)", "Skew (ps)", "Limited by")


def parse(lines):
    rows = {mode: [] for mode in MODES}
    against = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        fields = line.split(None, 4)
        if len(fields) < 5 or fields[0] not in MODES or fields[2] not in ("setup", "hold"):
            raise SystemExit(f"worst_paths_rst: line {number} is not a report line: {line}")
        mode, corner, check, kind, rest = fields
        if kind == "signoff":
            parts = [part.strip() for part in rest.split("|")]
            if len(parts) != 4:
                raise SystemExit(f"worst_paths_rst: line {number} has {len(parts)} fields: {line}")
            against.append((mode, check, parts))
            continue
        if rest.strip() == "no timed path":
            rows[mode].append((check, corner, kind, ["no timed path", "", "", "", "", "", "", ""]))
            continue
        parts = [part.strip() for part in rest.split("|")]
        if len(parts) != 8:
            raise SystemExit(f"worst_paths_rst: line {number} has {len(parts)} fields: {line}")
        rows[mode].append((check, corner, kind, parts))
    for mode in MODES:
        if not rows[mode]:
            raise SystemExit(f"worst_paths_rst: no lines for mode {mode}")
        if sorted(check for name, check, parts in against if name == mode) != ["hold", "setup"]:
            raise SystemExit(f"worst_paths_rst: mode {mode} lacks its setup and hold lines against sign-off")
    return rows, against


def table(mode, rows):
    out = [f".. list-table:: {mode}: setup at SS, hold at FF", "   :header-rows: 1", ""]
    out.append("   * - " + "\n     - ".join(COLUMNS))
    for check, corner, kind, parts in sorted(rows, key=lambda row: row[0] != "setup"):
        label = f"{check} {'worst' if kind == 'worst' else kind.replace('_', ' ')}"
        cells = [label] + [f"``{part}``" if index in (1, 2) and part else part for index, part in enumerate(parts)]
        out.append("   * - " + "\n     - ".join(cell if cell else "" for cell in cells))
    return "\n".join(out) + "\n"


def signoff_table(against):
    out = [".. list-table:: Worst slack against sign-off", "   :header-rows: 1", ""]
    out.append("   * - " + "\n     - ".join(("Mode", "Check", "Report (ps)", "Sign-off (ps)", "Apart (ps)")))
    for mode, check, parts in against:
        out.append("   * - " + "\n     - ".join([mode, check] + parts[:3]))
    return "\n".join(out) + "\n"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: worst_paths_rst.py REPORT")
    with open(sys.argv[1]) as report:
        rows, against = parse(report.readlines())
    print("\n".join([table(mode, rows[mode]) for mode in MODES] + [signoff_table(against)]))


if __name__ == "__main__":
    main()
