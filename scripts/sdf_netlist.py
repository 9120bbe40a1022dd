"""Netlist copy and per-cell SDF files that carry one SDF into an Icarus run of the top with its four slices."""
import re

import scan_shift_sim
import sdf_checks

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d+'[bB][01xXzZ]+$")
SLICE = "mce_slice"
TOP = "mce_top"


class Fail(Exception):
    pass


def escape(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def net_text(module, bit):
    if CONSTANT.match(bit):
        return bit
    found = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if found and found.group(1) in module.widths:
        return f"{escape(found.group(1))}[{found.group(2)}]"
    return escape(bit)


def pick_value(values, pick):
    numbers = [float(value) for value in values if value != ""]
    return pick(numbers) if numbers else None


def write_module(module, name, out, rewired, wires, instance_types):
    """Verilog of one module, with the load pins in rewired taking the delayed wires instead of their nets."""
    lines = [f"module {name} ({', '.join(escape(port) for port in module.ports)});"]
    for port, direction in module.ports.items():
        width = module.widths.get(port)
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{escape(port)};")
    declared = set(module.ports)
    for vector, (high, low) in module.widths.items():
        if vector not in declared:
            lines.append(f"  wire [{high}:{low}] {escape(vector)};")
            declared.add(vector)
    scalars = set()

    def use(bit):
        if CONSTANT.match(bit):
            return
        found = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if found and found.group(1) in module.widths:
            return
        if bit not in declared:
            scalars.add(bit)

    for left, right in module.assigns:
        use(left)
        use(right)
    for _, _, pins in module.instances:
        for bits in pins.values():
            for bit in bits:
                use(bit)
    lines += [f"  wire {escape(bit)};" for bit in sorted(scalars)]
    for wire, source, rise, fall in wires:
        lines.append(f"  wire {wire};")
        lines.append(f"  assign #({rise:.4f}, {fall:.4f}) {wire} = {net_text(module, source)};")
    for left, right in module.assigns:
        lines.append(f"  assign {net_text(module, left)} = {net_text(module, right)};")
    for cell, instance, pins in module.instances:
        connections = []
        for pin, bits in pins.items():
            texts = [rewired.get((instance, pin, index), net_text(module, bit)) for index, bit in enumerate(bits)]
            if not texts:
                connections.append(f".{pin}()")
            elif len(texts) == 1:
                connections.append(f".{pin}({texts[0]})")
            else:
                connections.append(f".{pin}({{{', '.join(texts)}}})")
        lines.append(f"  {instance_types.get(instance, cell)} {escape(instance)} ({', '.join(connections)});")
    lines.append("endmodule")
    out.write("\n".join(lines) + "\n\n")


def build(modules, liberty, cells, interconnects, pick, netlist_path, sdf_dir, annotate_path, root, source):
    """Netlist copy, per-cell SDF files and the module that loads them. Returns report lines and problems.

    The SDF reader of Icarus searches a scope's whole member list for every cell and interconnect, which takes hours on
    a slice, cannot cross the slice boundary and ignores COND. So each cell is annotated from a file of its own with the
    cell as the scope, and every interconnect becomes a delayed copy of the net at its load pin, in a netlist copy where
    each slice instance has a module of its own."""
    design = scan_shift_sim.Design(modules, liberty)
    top = modules[TOP]
    slices = {name: cell for cell, name, _ in top.instances if cell == SLICE}
    if sorted(slices) != [f"u_slice{index}" for index in range(4)]:
        raise Fail(f"expected u_slice0 to u_slice3 in {TOP}, found {sorted(slices)}")
    owners = {TOP: top}
    owners.update({name: modules[SLICE] for name in slices})

    instance_index = {owner: {name: (cell, pins) for cell, name, pins in module.instances}
                      for owner, module in owners.items()}

    def locate(parts):
        """(owner, instance, pin bit) of a flat SDF pin, or None for a port of the top."""
        if len(parts) == 1:
            return None
        if len(parts) == 2:
            return TOP, parts[0], parts[1]
        if len(parts) == 3 and parts[0] in slices:
            return parts[0], parts[1], parts[2]
        raise Fail(f"unexpected SDF pin {'/'.join(parts)}")

    rewired = {owner: {} for owner in owners}
    wires = {owner: [] for owner in owners}
    skipped, problems = [], []
    count = 0
    for (source_pin, sink_pin), values in interconnects.items():
        sink = locate(sdf_checks.split_path(sink_pin))
        if sink is None:
            skipped.append(f"{source_pin} -> {sink_pin}")
            continue
        owner, instance, pin_bit = sink
        if instance not in instance_index[owner]:
            problems.append(f"no instance {instance} in {owner} for the interconnect to {sink_pin}")
            continue
        cell, pins = instance_index[owner][instance]
        base = re.sub(r"\[\d+\]$", "", pin_bit)
        if base not in pins:
            problems.append(f"{sink_pin} is not connected in the netlist")
            continue
        names = design.pin_bits(cell, base, len(pins[base]))
        if pin_bit not in names:
            problems.append(f"no pin bit {pin_bit} on {instance}")
            continue
        position = names.index(pin_bit)
        net = pins[base][position]
        rise, fall = pick_value(values[0], pick), pick_value(values[1], pick)
        if rise is None or fall is None:
            problems.append(f"interconnect to {sink_pin} has no delay")
            continue
        count += 1
        wire = f"atspeed_wire_{count}"
        rewired[owner][(instance, base, position)] = wire
        wires[owner].append((wire, net, rise, fall))

    with open(netlist_path, "w") as out:
        out.write(f"// generated by scripts/atspeed_sim.py from {source}, do not edit\n")
        out.write("// the top and a module for each slice instance, with the interconnect delays at the load pins\n\n")
        for name in sorted(slices):
            write_module(modules[SLICE], f"{SLICE}_{name}", out, rewired[name], wires[name], {})
        write_module(top, TOP, out, rewired[TOP], wires[TOP], {name: f"{SLICE}_{name}" for name in slices})

    # one SDF a cell, its COND variants folded into the worst of the corner
    sdf_dir.mkdir(parents=True, exist_ok=True)
    calls = []
    folded = 0
    for name, (celltype, _, paths, _) in sorted(cells.items()):
        if celltype == sdf_checks.SRAM:
            continue
        parts = sdf_checks.split_path(name)
        entries = []
        for (source_pin, sink_pin), variants in sorted(paths.items()):
            folded += len(variants) - 1
            rise = [pick_value(vals, pick) for vals, _ in variants]
            fall = [pick_value(vals, pick) for _, vals in variants]
            rise = [value for value in rise if value is not None]
            fall = [value for value in fall if value is not None]
            rise_text = f"({pick(rise):.4f})" if rise else "()"
            fall_text = f"({pick(fall):.4f})" if fall else "()"
            entries.append(f"(IOPATH {source_pin} {sink_pin} {rise_text} {fall_text})")
        if not entries:
            continue
        index = len(calls) + 1
        path = sdf_dir / f"{index}.sdf"
        path.write_text(f'(DELAYFILE (SDFVERSION "3.0") (DESIGN "{TOP}") (DIVIDER /) (TIMESCALE 1ns)\n'
                        f' (CELL (CELLTYPE "{celltype}") (INSTANCE)\n  (DELAY (ABSOLUTE\n   '
                        + "\n   ".join(entries) + "))))\n")
        scope = ".".join([root] + [escape(part) for part in parts])
        calls.append(f'    $sdf_annotate("{path}", {scope});')
    annotate_path.write_text(f"// generated by scripts/atspeed_sim.py from {source}, do not edit\n"
                             "module atspeed_annotate;\n  initial begin\n" + "\n".join(calls) +
                             f'\n    $display("ATSPEED SDF annotated {len(calls)} cells");\n  end\nendmodule\n')
    report = [f"netlist copy: {count} interconnects as delayed wires at their load pins",
              f"cells: {len(calls)} annotated one by one, {folded} conditional arcs folded into the "
              f"{'latest' if pick is max else 'earliest'} of their pin pair"]
    for line in skipped:
        report.append(f"interconnect {line} ends at a port of the top, which the bench reads without it")
    return report, problems
