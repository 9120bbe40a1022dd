#!/usr/bin/env python3
"""Plan the release 1.1 ECO of one level on its release 1.0 final netlist.

The plan is a Tcl file of connections for eco/eco1/*_eco.tcl. Every object is found by query on the
netlist (register names, port names and cell functions), so that the plan follows the database of the run.

  eco1_plan.py slice NETLIST --out PLAN.tcl
  eco1_plan.py top NETLIST --def DEF --out PLAN.tcl
"""
import argparse
import collections
import os
import random
import re
import sys

import numpy as np

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SITE_UM = 0.48


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        instance_re = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|mce_slice)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for match in instance_re.finditer(text):
            cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in pin_re.findall(body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.instances:
            sys.exit(f"eco1_plan: no cell read from {path}")

    @staticmethod
    def is_output(cell, pin):
        if cell.startswith("RM_"):
            return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
        if cell == "mce_slice":
            return None
        return pin in OUTPUT_PINS

    @staticmethod
    def sequential(cell):
        return cell.startswith("RM_") or cell == "mce_slice" or "dfr" in cell or "sdf" in cell \
            or "lgcp" in cell or "dll" in cell or cell.startswith("sg13g2_tie")

    def register(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name.lstrip("\\"))
                 and "Q" in self.instances[name][1]]
        if len(found) != 1:
            sys.exit(f"eco1_plan: {len(found)} registers match {pattern}")
        return found[0]

    def output_net(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.is_output(cell, pin)][0]

    def buffered_source(self, net):
        """The net that a chain of buffers copies, and the chain's polarity."""
        inverted = False
        while net in self.drivers:
            name, _ = self.drivers[net]
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_buf"):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv"):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        result = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if driver is None or self.sequential(self.instances[driver[0]][0]):
                result.add(current)
                continue
            if driver[0] in seen:
                continue
            seen.add(driver[0])
            cell, pins = self.instances[driver[0]]
            stack.extend(n for p, n in pins.items() if not self.is_output(cell, p))
        return result


def odb_name(name):
    """A Verilog name as OpenDB keeps it: escaped names lose the backslash and escape their brackets."""
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def cell_functions():
    text = open(LIBERTY).read()
    functions = {}
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(match.group(1), {})[pin.group(1)] = expression
    return functions


class Evaluator:
    """Every input pattern of a cone at once, as packed bits."""

    def __init__(self, netlist, inputs):
        self.netlist = netlist
        self.functions = cell_functions()
        self.inputs = sorted(inputs)
        count = len(self.inputs)
        if count > 28:
            sys.exit(f"eco1_plan: a cone of {count} inputs is too wide to enumerate")
        index = np.arange(1 << count, dtype=np.uint64)
        self.values = {}
        for position, name in enumerate(self.inputs):
            bits = ((index >> np.uint64(position)) & np.uint64(1)).astype(np.uint8)
            self.values[name] = np.packbits(bits, bitorder="little").view(np.uint64)
        self.ones = np.full(self.values[self.inputs[0]].shape, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = self.ones ^ self.ones
        self.memo = {}

    def __call__(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.memo:
            return self.memo[net]
        name, pin = self.netlist.drivers[net]
        cell, pins = self.netlist.instances[name]
        if cell.startswith("sg13g2_tiehi"):
            return self.ones
        if cell.startswith("sg13g2_tielo"):
            return self.zeros
        local = {p: self(n) for p, n in pins.items() if not self.netlist.is_output(cell, p)}
        value = eval(self.functions[cell][pin], {}, local)
        self.memo[net] = value
        return value

    def depends_on(self, value):
        used = []
        for position, name in enumerate(self.inputs):
            bits = np.unpackbits(value.view(np.uint8), bitorder="little").reshape(-1, 2, 1 << position)
            if np.any(bits[:, 0, :] != bits[:, 1, :]):
                used.append(name)
        return used


def plan_slice(arguments):
    netlist = Netlist(arguments.netlist)
    zero = netlist.register(r"u_cordic\.scale_zero_q\$\w+")
    sums = {}
    for axis in ("real", "imag"):
        for bit in range(38):
            register = netlist.register(rf"u_corr\.sum_{axis}\[{bit}\]\$\w+")
            sums[(axis, bit)] = netlist.instances[register][1]["Q"]
    bit_of = {net: key for key, net in sums.items()}

    # gates whose every path ends at the zero-test register
    endpoints = {}

    def ends(name):
        if name in endpoints:
            return endpoints[name]
        endpoints[name] = frozenset()
        cell, pins = netlist.instances[name]
        result = set()
        for pin, net in pins.items():
            if not netlist.is_output(cell, pin):
                continue
            for load, _ in netlist.loads[net]:
                if netlist.sequential(netlist.instances[load][0]):
                    result.add(load)
                elif "antenna" not in netlist.instances[load][0]:
                    result |= ends(load)
        endpoints[name] = frozenset(result)
        return endpoints[name]

    region = {name for name, (cell, _) in netlist.instances.items()
              if not netlist.sequential(cell) and not re.search(r"fill|decap|antenna", cell)
              and ends(name) == {zero}}
    print(f"zero test: {len(region)} gates feed only {zero.strip()}")

    # each input of the region that carries bit 8 or 9 of a sum moves to the same sum's bit 10, in the same polarity
    literals = {}
    for name in region:
        cell, pins = netlist.instances[name]
        for pin, net in pins.items():
            if netlist.is_output(cell, pin) or (net in netlist.drivers and netlist.drivers[net][0] in region):
                continue
            source, inverted = netlist.buffered_source(net)
            if source in bit_of:
                literals[net] = (bit_of[source], inverted)
    moves = []
    for name in sorted(region):
        cell, pins = netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if net not in literals:
                if not netlist.is_output(cell, pin) and not (net in netlist.drivers and netlist.drivers[net][0] in region):
                    reached = {bit_of[n] for n in netlist.support(net) if n in bit_of}
                    if any(bit in (8, 9) for _, bit in reached):
                        sys.exit(f"eco1_plan: {name}/{pin} takes bits 8 or 9 combined with others: no metal-only rewire")
                continue
            (axis, bit), inverted = literals[net]
            if bit not in (8, 9):
                continue
            targets = sorted(n for n, ((a, b), i) in literals.items() if a == axis and b == arguments.to_bit and i == inverted)
            if not targets:
                sys.exit(f"eco1_plan: no net carries bit {arguments.to_bit} of sum_{axis} in the polarity of {name}/{pin}")
            moves.append((name, pin, net, targets[0], axis, bit, inverted))
    if not moves:
        sys.exit("eco1_plan: the zero test takes no input from bits 8 or 9")

    # The rewired region against the bound, on both bounds' edges and on random sums. The region's other inputs
    # (the load enable and the register's own output) take every value; where the register loads, its input
    # must be the zero test.
    functions = cell_functions()
    rewired = {(name, pin): target for name, pin, _, target, *_ in moves}
    data_input = netlist.instances[zero][1]["D"]
    region_inputs = {net for name in region for pin, net in netlist.instances[name][1].items()
                     if not netlist.is_output(netlist.instances[name][0], pin)
                     and not (net in netlist.drivers and netlist.drivers[net][0] in region)}
    others = sorted(net for net in region_inputs if not netlist.support(net) <= set(bit_of))
    if len(others) > 6:
        sys.exit(f"eco1_plan: the zero test's region has {len(others)} inputs that are no sum bit")

    def evaluate(sum_values, other_values):
        cache = dict(other_values)

        def value_of(net):
            if net in cache:
                return cache[net]
            if net in bit_of:
                axis, bit = bit_of[net]
                value = (sum_values[axis] >> bit) & 1
            else:
                name, pin = netlist.drivers[net]
                cell, pins = netlist.instances[name]
                local = {p: value_of(rewired.get((name, p), n)) for p, n in pins.items()
                         if not netlist.is_output(cell, p)}
                value = eval(functions[cell][pin], {}, local) & 1
            cache[net] = value
            return value
        return value_of(data_input)

    edges = [-(1 << 37), -1025, -1024, -257, -256, -1, 0, 255, 256, 1023, 1024, (1 << 37) - 1]
    generator = random.Random(11)
    samples = [(a, b) for a in edges for b in edges]
    samples += [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048)) for _ in range(3000)]
    samples += [(generator.randrange(-(1 << 37), 1 << 37), generator.randrange(-2048, 2048)) for _ in range(500)]
    bound_bit = arguments.bound_bit if arguments.bound_bit is not None else arguments.to_bit
    low, high = -(1 << bound_bit), (1 << bound_bit) - 1
    loads, mismatches = 0, 0
    for assignment in range(1 << len(others)):
        other_values = {net: (assignment >> k) & 1 for k, net in enumerate(others)}
        results = []
        for real, imag in samples:
            sums_now = {"real": real & ((1 << 38) - 1), "imag": imag & ((1 << 38) - 1)}
            results.append(evaluate(sums_now, other_values))
        if len(set(results)) == 1:
            continue
        loads += 1
        for (real, imag), result in zip(samples, results):
            if result != int(low <= real <= high and low <= imag <= high):
                mismatches += 1
    print(f"zero test after the rewire: {len(samples)} sums in {loads} load states, "
          f"{mismatches} against the bound [{low}, {high}]")
    if loads == 0 or mismatches:
        sys.exit("eco1_plan: the rewired zero test does not give the bound")

    with open(arguments.out, "w") as plan:
        plan.write("# generated by scripts/eco1_plan.py slice from the release 1.0 final netlist\n")
        for name, pin, old, new, axis, bit, inverted in moves:
            polarity = "inverted " if inverted else ""
            plan.write(f"# {name.strip()}/{pin}: {polarity}sum_{axis}[{bit}] to bit {arguments.to_bit}\n")
            plan.write(f"lappend eco_moves [list {{{odb_name(name)}}} {pin} {{{odb_name(old)}}} {{{odb_name(new)}}}]\n")
    print(f"{len(moves)} inputs rewired, {len({m[2] for m in moves}) + len({m[3] for m in moves})} nets touched")
    for move in moves:
        print("  ", move[0].strip(), move[1], move[2].strip(), "->", move[3].strip())


def read_components(path):
    """Placed cells of a DEF: name -> (master, x, y, orientation), in database units."""
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"): text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if placed:
            components[match.group(1)] = (match.group(2), int(placed.group(1)), int(placed.group(2)), placed.group(3))
    return components


def free_sites(components, width, near, taken):
    """The run of fill cells in one row that is exactly width sites wide and lies nearest to a point."""
    site = round(SITE_UM * 1000)
    rows = collections.defaultdict(list)
    for name, (master, x, y, orientation) in components.items():
        fill = re.fullmatch(r"sg13g2_fill_(\d+)", master)
        if fill and name not in taken:
            rows[(y, orientation)].append((x, int(fill.group(1)), name))
    best = None
    for (y, orientation), cells in rows.items():
        cells.sort()
        for first in range(len(cells)):
            total, names = 0, []
            for index in range(first, len(cells)):
                x, sites, name = cells[index]
                if index > first and x != cells[index - 1][0] + cells[index - 1][1] * site:
                    break
                total += sites
                names.append(name)
                if total >= width:
                    break
            if total != width:
                continue
            x = cells[first][0]
            distance = abs(x + width * site / 2 - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, x, y, orientation, names)
    if best is None:
        sys.exit(f"eco1_plan: no run of fill {width} sites wide")
    return best


def plan_top(arguments):
    netlist = Netlist(arguments.netlist)
    components = read_components(arguments.def_file)
    data = [netlist.register(rf"u_regfile\.s_axi_rdata\[{bit}\]\$\w+") for bit in (0, 1)]
    valid = netlist.register(r"u_regfile\.s_axi_rvalid\$\w+")
    ready = netlist.register(r"u_regfile\.ready_q\$\w+")
    old = [netlist.instances[name][1]["D"] for name in data]
    inputs = netlist.support(old[0]) | netlist.support(old[1])
    ports = {"valid": "s_axi_arvalid", **{f"address{bit}": f"s_axi_araddr[{bit}]" for bit in range(2, 8)}}
    registers = {"ready": netlist.instances[ready][1]["Q"], "busy": netlist.instances[valid][1]["Q"]}
    missing = [net for net in list(ports.values()) + list(registers.values()) if net not in inputs]
    if missing:
        sys.exit(f"eco1_plan: the read data registers do not depend on {missing}")
    evaluate = Evaluator(netlist, inputs)
    print(f"read data bits 0 and 1: {len(inputs)} inputs, {1 << len(inputs)} patterns")

    # a read of address 0 is taken: the bench's identifier read
    accept = evaluate(ports["valid"]) & evaluate(registers["ready"]) & ~evaluate(registers["busy"])
    address_zero = evaluate.ones.copy()
    for bit in range(2, 8):
        address_zero &= ~evaluate(ports[f"address{bit}"])
    read_zero = accept & address_zero
    bit0, bit1 = evaluate(old[0]), evaluate(old[1])
    if np.any(read_zero & bit1):
        sys.exit("eco1_plan: identifier bit 1 is not 0 in the release 1.0 netlist")
    if not np.any(read_zero & bit0):
        sys.exit("eco1_plan: identifier bit 0 is not 1 in the release 1.0 netlist")

    # existing nets for the four inputs of the new address-0 read decode, each the copy nearest the registers
    high = evaluate(ports["address4"]) | evaluate(ports["address5"]) | evaluate(ports["address6"]) | evaluate(ports["address7"])
    wanted = {"high": high, "address3": evaluate(ports["address3"]), "address2": evaluate(ports["address2"]),
              "not_accept": ~accept}
    near = [sum(components[odb_name(name)][k] for name in data) / 2 for k in (1, 2)]
    found = {key: [] for key in wanted}
    for net, (driver, _) in netlist.drivers.items():
        cell = netlist.instances[driver][0]
        if netlist.sequential(cell) or not netlist.support(net) <= inputs:
            continue
        value = evaluate(net)
        for key, target in wanted.items():
            if np.array_equal(value, target):
                _, x, y, _ = components[odb_name(driver)]
                found[key].append((abs(x - near[0]) + abs(y - near[1]), net))
    for key, candidates in found.items():
        if not candidates:
            sys.exit(f"eco1_plan: no net carries {key}")
    chosen = {key: min(candidates)[1] for key, candidates in found.items()}

    # the new logic against the old: bit 0 cleared and bit 1 set on an identifier read, else unchanged
    select = ~(evaluate(chosen["high"]) | evaluate(chosen["address3"]) | evaluate(chosen["address2"])
               | evaluate(chosen["not_accept"]))
    new0 = ~select & bit0
    new1 = (select & bit0) | bit1
    if not (np.array_equal(new0, bit0 & ~read_zero) and np.array_equal(new1, np.where(read_zero, bit0, bit1))
            and np.array_equal(new0 & ~read_zero, bit0 & ~read_zero)):
        sys.exit("eco1_plan: the planned gates do not give the new identifier")
    print("identifier read: bit 0 now 0, bit 1 takes bit 0's old value (1 out of reset), all other reads unchanged")

    cells = [("eco1_id_decode", "sg13g2_nor4_1", 6), ("eco1_id_bit0", "sg13g2_nor2b_1", 5),
             ("eco1_id_bit1", "sg13g2_a21o_1", 7)]
    taken = set()
    with open(arguments.out, "w") as plan:
        plan.write("# generated by scripts/eco1_plan.py top from the release 1.0 final netlist and DEF\n")
        for name, master, width in cells:
            distance, x, y, orientation, fills = free_sites(components, width, near, taken)
            taken.update(fills)
            print(f"  {name} {master} at ({x / 1000:.2f}, {y / 1000:.2f}) {orientation}, "
                  f"{distance / 1000:.1f} um from the registers, in place of {' '.join(fills)}")
            plan.write(f"lappend eco_cells [list {name} {master} {x} {y} {orientation} {{{' '.join(fills)}}}]\n")
        connections = [
            ("eco1_id_decode", "A", chosen["high"]), ("eco1_id_decode", "B", chosen["address3"]),
            ("eco1_id_decode", "C", chosen["address2"]), ("eco1_id_decode", "D", chosen["not_accept"]),
            ("eco1_id_decode", "Y", "eco1_id_read"),
            ("eco1_id_bit0", "A", "eco1_id_read"), ("eco1_id_bit0", "B_N", old[0]),
            ("eco1_id_bit0", "Y", "eco1_read_data0"),
            ("eco1_id_bit1", "A1", "eco1_id_read"), ("eco1_id_bit1", "A2", old[0]), ("eco1_id_bit1", "B1", old[1]),
            ("eco1_id_bit1", "X", "eco1_read_data1"),
        ]
        for instance, pin, net in connections:
            plan.write(f"lappend eco_connections [list {instance} {pin} {{{odb_name(net)}}}]\n")
        for name, net, new in zip(data, old, ("eco1_read_data0", "eco1_read_data1")):
            plan.write(f"lappend eco_moves [list {{{odb_name(name)}}} D {{{odb_name(net)}}} {new}]\n")
    for key, net in chosen.items():
        print(f"  {key}: {net.strip()} ({len(found[key])} copies)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--to-bit", type=int, default=10)
    parser.add_argument("--bound-bit", type=int, help="the bound that the rewired zero test is held to (default: --to-bit)")
    arguments = parser.parse_args()
    if arguments.level == "slice":
        plan_slice(arguments)
    else:
        plan_top(arguments)


if __name__ == "__main__":
    main()
