#!/usr/bin/env python3
"""Run two mutants of mce_sincos against the design over every binary angle.

horner: bit 5 of the sum ahead of the digit-4 row of the last Horner step held at 1.
mirror: bit 0 of the mirrored reduced angle held at 0 where the cosine takes it.
The first must match the design at every angle and the second at every even angle,
while differing at some odd angle, which shows that the comparison can fail.
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def mutate(text, name, edits):
    text = text.replace("module mce_sincos (", f"module {name} (", 1)
    for old, new in edits:
        if old not in text:
            sys.exit(f"sincos_survivors: the text to change in {name} is not in mce_sincos.sv")
        text = text.replace(old, new, 1)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="build folder, a temporary one by default")
    parser.add_argument("--threads", type=int, default=4, help="verilator build jobs")
    args = parser.parse_args()
    out = Path(args.out or tempfile.mkdtemp(prefix="sincos_survivors_"))
    out.mkdir(parents=True, exist_ok=True)

    source = (ROOT / "rtl/mce_sincos.sv").read_text()
    horner = mutate(source, "mce_sincos_horner", [
        ("input logic signed [18:0] constant);",
         "input logic signed [18:0] constant,\n"
         "                                                input logic mutate = 1'b0);"),
        ("      sum = sum + (34'(row) <<< (2 * digit));",
         "      if (mutate && digit == 4)\n        sum[5] = 1'b1;\n"
         "      sum = sum + (34'(row) <<< (2 * digit));"),
        ("coefficient_d(interval_three));", "coefficient_d(interval_three), 1'b1);"),
    ])
    mirror = mutate(source, "mce_sincos_mirror", [
        ("reduce(quadrant[0] ? direct : mirrored);", "reduce(quadrant[0] ? direct : {mirrored[14:1], 1'b0});"),
    ])
    (out / "mce_sincos_horner.sv").write_text(horner)
    (out / "mce_sincos_mirror.sv").write_text(mirror)

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.threads),
         "--top-module", "sincos_survivors_tb", "-Mdir", str(out / "obj"),
         str(ROOT / "rtl/mce_sincos.sv"), str(out / "mce_sincos_horner.sv"), str(out / "mce_sincos_mirror.sv"),
         str(ROOT / "tb/unit/sincos_survivors_tb.sv")],
        capture_output=True, text=True)
    if build.returncode != 0:
        sys.exit("sincos_survivors: the build failed\n" + build.stderr[-2000:])
    run = subprocess.run([str(out / "obj/Vsincos_survivors_tb")], capture_output=True, text=True, timeout=300)
    print(run.stdout.strip())
    counts = {}
    for line in run.stdout.splitlines():
        found = re.match(r"(\w+): (\d+) cycles differ after even angles, (\d+) after odd", line)
        if found:
            counts[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if run.returncode != 0 or set(counts) != {"horner", "mirror"}:
        sys.exit("sincos_survivors: the run did not report both mutants")
    if counts["horner"] != (0, 0) or counts["mirror"][0] != 0 or counts["mirror"][1] == 0:
        sys.exit("sincos_survivors: FAIL")
    print("sincos_survivors: PASS")


if __name__ == "__main__":
    main()
