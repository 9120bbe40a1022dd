#!/usr/bin/env python3
"""Hold the static IR drop of the slice and of the top to their shares of the specification's 3% limit.

The drops of the two levels add, so each level gets 1.5% and their sum at most 3%. The figure of each level is its
worst supply net, as the sign-off run reports it.
"""
import argparse
import json
import math
import sys

LEVEL_LIMIT_PCT = 1.5
TOTAL_LIMIT_PCT = 3.0


def drop_pct(path):
    with open(path) as report:
        data = json.load(report)
    figure = data.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        figure = data.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise ValueError(f"{path} holds no ir_drop_pct figure (got {figure!r})")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", default="build/signoff/mce_slice/report.json")
    parser.add_argument("--top", default="build/signoff/mce_top/report.json")
    args = parser.parse_args()

    figures = {}
    failed = False
    for level, path in (("slice", args.slice), ("top", args.top)):
        try:
            figures[level] = drop_pct(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
    if failed:
        sys.exit(1)

    total = figures["slice"] + figures["top"]
    print(f"{'level':6} {'drop %':>7} {'limit %':>8}")
    for level, value in figures.items():
        print(f"{level:6} {value:7.3f} {LEVEL_LIMIT_PCT:8.2f}")
    print(f"{'sum':6} {total:7.3f} {TOTAL_LIMIT_PCT:8.2f}")

    for level, value in figures.items():
        if value > LEVEL_LIMIT_PCT:
            print(f"FAIL {level} drop {value:.3f}% is over {LEVEL_LIMIT_PCT}%")
            failed = True
    if total > TOTAL_LIMIT_PCT:
        print(f"FAIL summed drop {total:.3f}% is over {TOTAL_LIMIT_PCT}%")
        failed = True
    if failed:
        sys.exit(1)
    print("ir_split: PASS")


if __name__ == "__main__":
    main()
