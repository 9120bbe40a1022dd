#!/usr/bin/env python3
"""Antenna check of a layout with a stricter copy of the kit's antenna deck.

The kit's deck counts a gate as protected when a diode joins its net at any
layer, so a gate that reaches its diode only through a higher metal passes.
The copy written here drops that credit and counts a diode only where it
joins the gate at the layer under test.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def fail(message):
    print(f"strict_antenna: FAIL {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    text = kit_deck.read_text()
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("\"put('#{ratio_name}', area(#{var}) / area)\"",
         "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"the kit's deck {kit_deck} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck {kit_deck} sets script_dir {count} times, not once")
    deck.write_text(text)


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} cannot be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"report {report} has no categories or items")
    rules = [category.findtext("name") for category in root.find("categories").iter("category")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        fail(f"report {report} holds no Ant.b rule, so the deck did not run as expected")
    markers = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        place = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
        if not rule or place is None:
            fail(f"report {report} holds a marker without a rule or a shape")
        ratios = []
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: (\S+)$", value)
            if match:
                ratios.append(float(match.group(2)))
        markers.append((rule, place, max(ratios) if ratios else None))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    arguments = parser.parse_args()

    if not arguments.gds.is_file():
        fail(f"no layout {arguments.gds}")
    kit_deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        fail(f"no kit deck {kit_deck}")
    klayout = shutil.which("klayout")
    if klayout is None:
        fail("klayout is not installed")

    arguments.out.mkdir(parents=True, exist_ok=True)
    deck = arguments.out / "strict_antenna.drc"
    report = arguments.out / "strict_antenna.lyrdb"
    log = arguments.out / "strict_antenna.log"
    report.unlink(missing_ok=True)
    write_deck(kit_deck, deck)

    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={arguments.gds.resolve()}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report.resolve()}"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout ran past {arguments.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"klayout stopped with status {result.returncode}, see {log}")
    if not report.is_file():
        fail(f"klayout wrote no report, see {log}")

    markers = read_report(report)
    for rule, place, ratio in markers:
        figure = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        print(f"strict_antenna: {rule} at {place}, {figure}")
    if markers:
        rules = sorted({rule for rule, _, _ in markers})
        worst = max((ratio for _, _, ratio in markers if ratio is not None), default=None)
        worst_text = f", worst cumulative ratio {worst:.1f}" if worst is not None else ""
        fail(f"{len(markers)} markers under {', '.join(rules)}{worst_text}")
    print(f"strict_antenna: PASS, no marker in {arguments.gds}")


if __name__ == "__main__":
    main()
