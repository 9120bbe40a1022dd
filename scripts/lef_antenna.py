#!/usr/bin/env python3
"""Add each pin's antenna gate and diffusion areas to a block's abstract LEF.

The areas are summed over the cell pins that the block's own layout (its DEF) connects to the port's net, from the
cells' and macros' LEFs. A parent's router and antenna checker then see the gates behind an input and the drivers
and diodes that protect a net, which write_abstract_lef leaves out.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"lef_antenna: {message}")


def read_cell_antennas(paths):
    """Per macro and pin: the largest ANTENNAGATEAREA and ANTENNADIFFAREA over its layers, in um2."""
    cells = {}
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
                    cells.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro].setdefault(pin, [0.0, 0.0])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                    entry = cells[macro][pin]
                    entry[index] = max(entry[index], float(words[1]))
    if not cells:
        fail("no MACRO in the cell LEFs")
    return cells


def def_statements(path, section):
    """The statements ('- ... ;') of one DEF section, each joined onto one line."""
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section in {path}")
    body = match.group(1)
    return [" ".join(statement.split()) for statement in re.split(r";\s*$", body, flags=re.M) if statement.strip()]


def port_areas(def_path, cells):
    masters = {}
    for statement in def_statements(def_path, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            fail(f"unparsed component: {statement[:80]}")
        masters[words[1]] = words[2]

    port_nets = {}
    for statement in def_statements(def_path, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            fail(f"unparsed pin: {statement[:80]}")
        port_nets.setdefault(match.group(2), []).append(match.group(1))

    areas = {}
    missing = set()
    for statement in def_statements(def_path, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            fail(f"unparsed net: {statement[:80]}")
        ports = port_nets.get(match.group(1))
        if not ports:
            continue
        connections = statement.split("+")[0]
        gate = diffusion = 0.0
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                fail(f"net {match.group(1)} connects {inst}, which COMPONENTS does not list")
            if master not in cells or pin not in cells[master]:
                missing.add(f"{master}/{pin}")
                continue
            gate += cells[master][pin][0]
            diffusion += cells[master][pin][1]
        for port in ports:
            areas[port] = (gate, diffusion)
    if missing:
        fail(f"no LEF pin for {', '.join(sorted(missing)[:5])}")
    return areas


def annotate(lef_in, areas, lef_out):
    lines = open(lef_in).read().splitlines(keepends=True)
    if any(line.split()[:1] and line.split()[0].startswith("ANTENNA") for line in lines):
        fail(f"{lef_in} already holds antenna data")
    out = []
    pin = None
    annotated = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        out.append(line)
        if pin and words == ["USE", "SIGNAL", ";"]:
            if pin not in areas:
                fail(f"pin {pin} of {lef_in} has no net in the DEF")
            gate, diffusion = areas[pin]
            indent = line[: len(line) - len(line.lstrip())]
            if diffusion > 0:
                out.append(f"{indent}ANTENNADIFFAREA {diffusion:.4f} ;\n")
            if gate > 0:
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;\n")
                out.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;\n")
            annotated.add(pin)
            pin = None
    if not annotated:
        fail(f"no signal pin found in {lef_in}")
    with open(lef_out, "w") as lef:
        lef.writelines(out)
    return annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block, annotated in place unless --out is given")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF of the cells and macros inside")
    parser.add_argument("--out")
    args = parser.parse_args()

    cells = read_cell_antennas(args.cell_lef)
    areas = port_areas(args.def_file, cells)
    annotated = annotate(args.lef, areas, args.out or args.lef)
    bare = sorted(pin for pin in annotated if areas[pin] == (0.0, 0.0))
    inputs = sum(1 for pin in annotated if areas[pin][0] > 0)
    print(f"lef_antenna: {len(annotated)} signal pins, {inputs} with gate area, {len(bare)} with neither area"
          + (f" ({', '.join(bare[:8])})" if bare else ""))


if __name__ == "__main__":
    main()
