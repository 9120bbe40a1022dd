#!/usr/bin/env python3
"""Setup and hold slack, inside and at the outputs, by mode and corner from sign-off reports, side by side, as an RST table.

  slack_table.py LABEL=REPORT.json [LABEL=REPORT.json ...]
"""
import json
import re
import sys


def slacks(path):
    report = json.load(open(path))
    items = report["checks"]["slack"]["items"]
    table = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        found = re.match(r"(-?[\d.]+) ns", item["text"])
        if not found:
            sys.exit(f"slack_table: unread item {item['name']}: {item['text']}")
        table[(kind, mode, corner)] = float(found.group(1))
    if not table:
        sys.exit(f"slack_table: {path} holds no setup or hold slack")
    return table


def main():
    columns = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not columns or any(len(column) != 2 for column in columns):
        sys.exit(__doc__)
    tables = [(label, slacks(path)) for label, path in columns]
    keys = sorted(set().union(*(table.keys() for _, table in tables)), key=lambda key: (key[1], key[0], key[2]))
    rows = [["check", "mode", "corner"] + [label for label, _ in tables]]
    for kind, mode, corner in keys:
        rows.append([kind, mode, corner.split("_")[0]] +
                    [f"{table[(kind, mode, corner)]:+.3f}" if (kind, mode, corner) in table else "" for _, table in tables])
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
