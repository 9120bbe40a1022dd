#!/usr/bin/env python3
"""Stop unless a sign-off run passed and read the given files as they stand."""
import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("files", nargs="+", help="inputs the run must have read, relative to the project's root")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    try:
        with open(report) as text:
            found = json.load(text)
        if found.get("verdict") != "PASS":
            raise ValueError(f"{report} gives the verdict {found.get('verdict')}, not PASS")
        for path in args.files:
            with open(path, "rb") as data:
                digest = hashlib.sha256(data.read()).hexdigest()
            recorded = found.get("inputs", {}).get(os.path.normpath(path))
            if recorded is None:
                raise ValueError(f"{report} does not list {path} among its inputs")
            if recorded != digest:
                raise ValueError(f"{path} has changed since the run in {args.run}")
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_signoff_run: {error}")
    print(f"handoff_signoff_run: {args.run} passed on {', '.join(args.files)} as they stand")


if __name__ == "__main__":
    main()
