#!/usr/bin/env python3
"""Copy of a sign-off report.json with one figure moved by some picoseconds, or removed."""

import json
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: signoff_figure.py REPORT COPY FIGURE PICOSECONDS|remove")
    source, target, name, change = sys.argv[1:]
    with open(source) as handle:
        report = json.load(handle)

    # The figure stands in the summary and again in its check's own figures, with its value under "value".
    tables = [report["figures"]] + [check.get("figures", {}) for check in report["checks"].values()]
    found = 0
    for table in tables:
        if name not in table:
            continue
        found += 1
        if change == "remove":
            del table[name]
        elif isinstance(table[name], dict):
            table[name]["value"] += float(change) / 1000
        else:
            table[name] += float(change) / 1000
    if not found:
        raise SystemExit(f"signoff_figure: {source} has no figure {name}")

    with open(target, "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
