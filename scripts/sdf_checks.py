"""SDF of the top read against the netlists: what it leaves out, and the timing checkers and macro figures for Icarus."""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_sim  # noqa: E402

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_PORTS = "AB"
FLOPS = re.compile(r"sg13g2_sdfrbpq_\d+$")
GATES = re.compile(r"sg13g2_slgcp_\d+$")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Fail(Exception):
    pass


def split_path(text):
    """SDF instance path to its unescaped parts."""
    parts, part, escaped = [], "", False
    for char in text:
        if escaped:
            part += char
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "/":
            parts.append(part)
            part = ""
        else:
            part += char
    parts.append(part)
    return parts


def verilog_path(root, parts):
    names = [part if SIMPLE.match(part) else f"\\{part} " for part in parts]
    return ".".join([root] + names)


def sexpr(text):
    stack, current = [], []
    for token in re.findall(r"\(|\)|[^\s()]+", text):
        if token == "(":
            stack.append(current)
            current = []
        elif token == ")":
            done = current
            current = stack.pop()
            current.append(done)
        else:
            current.append(token)
    if stack:
        raise Fail(f"unbalanced SDF line: {text.strip()}")
    return current


def values(item):
    numbers = [float(value) for value in item[0].split(":") if value] if item else []
    if not numbers:
        raise Fail(f"SDF value without a number: {item}")
    return numbers


def port(spec):
    """Pin of a port spec, without its edge and condition."""
    if isinstance(spec, str):
        return spec, None
    if spec[0] == "COND":
        return port(spec[-1])
    if spec[0] in ("posedge", "negedge"):
        return spec[1], spec[0]
    raise Fail(f"unreadable SDF port {spec}")


def read_sdf(path):
    """Cells by instance: (cell type, {(from, to): [rise values, fall values]}, [(check, data, edge, clock, values)]),
    and the interconnects as (from, to) pairs."""
    cells, interconnects = {}, {}
    cell = None
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                cell = [stripped.split('"')[1], None, {}, []]
                continue
            if stripped.startswith("(INSTANCE"):
                name = stripped[len("(INSTANCE"):].rstrip(")").strip()
                if cell is None:
                    raise Fail(f"{path}: INSTANCE outside a CELL")
                cell[1] = name
                cells[name] = cell
                continue
            if stripped.startswith("(TIMINGCHECK"):
                section = "check"
                continue
            if stripped.startswith("(DELAY"):
                section = "delay"
                continue
            if pending:
                stripped = pending + " " + stripped
                pending = ""
            if stripped.startswith("(COND") and "IOPATH" not in stripped:
                pending = stripped
                continue
            if "(INTERCONNECT" in stripped:
                found = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?\s*\)$", stripped)
                if not found:
                    raise Fail(f"{path}: unreadable line {stripped}")
                rise = found.group(3).split(":")
                fall = found.group(4).split(":") if found.group(4) is not None else rise
                interconnects[(found.group(1), found.group(2))] = (rise, fall)
            elif "(IOPATH" in stripped:
                found = re.search(r"\(IOPATH\s+(\S+)\s+(\S+)\s+\(([^)]*)\)\s*(?:\(([^)]*)\))?\s*\)", stripped)
                if not found:
                    raise Fail(f"{path}: unreadable line {stripped}")
                key = (found.group(1), found.group(2))
                rise = found.group(3).split(":")
                fall = found.group(4).split(":") if found.group(4) is not None else rise
                cell[2].setdefault(key, []).append((rise, fall))
            elif section == "check" and re.match(r"\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|SETUPHOLD|RECREM|PERIOD)\b",
                                                 stripped):
                item = sexpr(stripped)[0]
                kind = item[0]
                if kind in ("SETUPHOLD", "RECREM", "PERIOD"):
                    raise Fail(f"{path}: {kind} is not handled ({stripped})")
                if kind == "WIDTH":
                    pin, edge = port(item[1])
                    cell[3].append((kind, pin, edge, None, values(item[2])))
                else:
                    data, edge = port(item[1])
                    clock, _ = port(item[2])
                    cell[3].append((kind, data, edge, clock, values(item[3])))
    return cells, interconnects


def liberty_arcs(path):
    """Cells of a Liberty file that have at least one timing group."""
    text = pathlib.Path(path).read_text()
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
    timed = set()
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if re.search(r"\btiming\s*\(", text[start:end]):
            timed.add(name)
    return timed


def flat_connections(modules, liberty):
    """Leaf cells by flat name, and every flat net's drivers and loads as SDF pin names."""
    design = scan_shift_sim.Design(modules, liberty)
    top = modules["mce_top"]
    leaves = {}
    nets = {}

    def add(net, name, direction):
        entry = nets.setdefault(net, ([], []))
        (entry[0] if direction == "driver" else entry[1]).append(name)

    for name, direction in top.ports.items():
        for bit in top.bits(name):
            add(("top", design.net("mce_top", bit)), bit, "driver" if direction == "input" else "load")

    slices = []
    for cell, name, pins in top.instances:
        if cell in modules:
            slices.append((cell, name, pins))
            continue
        leaves[name] = cell
        for pin, connected in pins.items():
            for bit, net in zip(design.pin_bits(cell, pin, len(connected)), connected):
                if re.fullmatch(r"\d+'[bB][01xXzZ]+", net):
                    continue
                direction = design.direction(cell, bit)
                add(("top", design.net("mce_top", net)), f"{name}/{bit}", "load" if direction == "input" else "driver")

    for cell, instance, pins in slices:
        block = modules[cell]
        outside = {}
        for pin, connected in pins.items():
            for bit, net in zip(design.pin_bits(cell, pin, len(connected)), connected):
                outside[design.net(cell, bit)] = None if re.fullmatch(r"\d+'[bB][01xXzZ]+", net) else \
                    ("top", design.net("mce_top", net))

        def flat(net):
            net = design.net(cell, net)
            if net in outside:
                return outside[net] or ("const", instance, net)
            return (instance, net)

        for leaf_cell, name, leaf_pins in block.instances:
            if leaf_cell in modules:
                raise Fail(f"{cell} holds a block {name}")
            leaves[f"{instance}/{name}"] = leaf_cell
            for pin, connected in leaf_pins.items():
                for bit, net in zip(design.pin_bits(leaf_cell, pin, len(connected)), connected):
                    if re.fullmatch(r"\d+'[bB][01xXzZ]+", net):
                        continue
                    direction = design.direction(leaf_cell, bit)
                    add(flat(net), f"{instance}/{name}/{bit}", "load" if direction == "input" else "driver")
    return leaves, nets


def coverage(cells, interconnects, leaves, nets, timed):
    """Lines on what the SDF leaves out, and the problems among them."""
    lines, problems = [], []
    annotated = {"/".join(split_path(name)) for name in cells}
    missing = {}
    for name, cell in leaves.items():
        if name not in annotated:
            missing.setdefault(cell, []).append(name)
    for cell, names in sorted(missing.items()):
        reason = "no timing arc in its Liberty view" if cell not in timed else "has timing arcs"
        lines.append(f"cell {cell}: {len(names)} instances without an SDF entry ({reason}), such as {names[0]}")
        if cell in timed:
            problems.append(f"{len(names)} instances of {cell} have no SDF entry, such as {names[0]}")
    wires = {("/".join(split_path(source)), "/".join(split_path(sink))) for source, sink in interconnects}
    pairs = expected = 0
    undriven, multiple, absent = [], [], []
    for net, (drivers, loads) in nets.items():
        if not loads:
            continue
        if not drivers:
            undriven.append((net, loads))
            continue
        if len(drivers) > 1:
            multiple.append((net, drivers))
            continue
        for load in loads:
            expected += 1
            if (drivers[0], load) in wires:
                pairs += 1
            else:
                absent.append((drivers[0], load))
    lines.append(f"interconnect: {pairs} of {expected} driver-to-load connections annotated")
    for net, loads in undriven:
        lines.append(f"net {net[-1]} in {net[0]}: {len(loads)} loads and no driver, such as {loads[0]}")
        problems.append(f"net {net[-1]} in {net[0]} has loads and no driver")
    for net, drivers in multiple:
        problems.append(f"net {net[-1]} in {net[0]} has {len(drivers)} drivers")
    for source, sink in absent[:20]:
        lines.append(f"no interconnect from {source} to {sink}")
    if absent:
        problems.append(f"{len(absent)} connections have no INTERCONNECT entry, such as {absent[0][0]} to {absent[0][1]}")
    return lines, problems


def checkers(cells, root, pick):
    """Verilog of the checker instances and the macro parameters."""
    body = []
    counts = {"flop": 0, "gate": 0, "macro": 0}
    for name, (cell, _, paths, checks) in sorted(cells.items(), key=lambda item: item[0]):
        parts = split_path(name)
        path = verilog_path(root, parts)
        flat = "/".join(parts)

        def limit(kind, pin, edge=None):
            found = [max(vals) for check, data, data_edge, _, vals in checks
                     if check == kind and data == pin and (edge is None or data_edge == edge)]
            return max(found) if found else 0.0

        if FLOPS.match(cell):
            counts["flop"] += 1
            settings = {
                "SETUP_D": limit("SETUP", "D"), "HOLD_D": limit("HOLD", "D"),
                "SETUP_SCD": limit("SETUP", "SCD"), "HOLD_SCD": limit("HOLD", "SCD"),
                "SETUP_SCE": limit("SETUP", "SCE"), "HOLD_SCE": limit("HOLD", "SCE"),
                "RECOVERY": limit("RECOVERY", "RESET_B"), "REMOVAL": limit("REMOVAL", "RESET_B"),
                "HIGH": limit("WIDTH", "CLK", "posedge"), "LOW": limit("WIDTH", "CLK", "negedge"),
                "RESET_LOW": limit("WIDTH", "RESET_B", "negedge"),
            }
            if settings["SETUP_D"] <= 0.0 or settings["HIGH"] <= 0.0:
                raise Fail(f"{flat}: no setup or width limit in the SDF")
            pins = ("CLK", "D", "SCD", "SCE", "RESET_B")
            module = "atspeed_flop_check"
        elif GATES.match(cell):
            counts["gate"] += 1
            settings = {
                "SETUP_GATE": limit("SETUP", "GATE"), "HOLD_GATE": limit("HOLD", "GATE"),
                "SETUP_SCE": limit("SETUP", "SCE"), "HOLD_SCE": limit("HOLD", "SCE"),
                "HIGH": limit("WIDTH", "CLK", "posedge"), "LOW": limit("WIDTH", "CLK", "negedge"),
            }
            pins = ("CLK", "GATE", "SCE")
            module = "atspeed_gate_check"
        elif cell == SRAM:
            counts["macro"] += 1
            settings = {}
            for side in SRAM_PORTS:
                rise = [pick(float(value) for value in vals if value) for (source, sink), entries in paths.items()
                        if source == f"{side}_CLK" and sink.startswith(f"{side}_DOUT") for vals, _ in entries]
                fall = [pick(float(value) for value in vals if value) for (source, sink), entries in paths.items()
                        if source == f"{side}_CLK" and sink.startswith(f"{side}_DOUT") for _, vals in entries]
                if len(rise) != 32 or len(fall) != 32:
                    raise Fail(f"{flat}: {len(rise)} clock-to-output arcs of port {side}, expected 32")
                # the slow SDF gives the latest output and the fast one the earliest
                chosen = max if pick is max else min
                settings[f"{side}_CLOCK_TO_RISE"] = chosen(rise)
                settings[f"{side}_CLOCK_TO_FALL"] = chosen(fall)
                for group in ("MEN", "WEN", "REN", "ADDR", "DIN", "BM"):
                    for kind in ("SETUP", "HOLD"):
                        found = [max(vals) for check, data, _, _, vals in checks if check == kind and
                                 re.fullmatch(rf"{side}_(BIST_)?{group}(\[\d+\])?", data)]
                        if not found:
                            raise Fail(f"{flat}: no {kind} limit for {side}_{group}")
                        settings[f"{side}_{kind}_{group}"] = max(found)
                widths = [max(vals) for check, pin, _, _, vals in checks
                          if check == "WIDTH" and re.fullmatch(rf"{side}_(BIST_)?CLK", pin)]
                settings[f"{side}_WIDTH_HIGH"] = max(widths) if widths else 0.0
            for key, value in settings.items():
                body.append(f"  defparam {path}.{key} = {value:.4f};")
            continue
        else:
            if checks:
                raise Fail(f"{flat}: {cell} has timing checks and no checker")
            continue
        parameters = ", ".join(f".{key}({value:.4f})" for key, value in settings.items())
        ports = ", ".join(f".{pin}({path}.{pin})" for pin in pins)
        body.append(f'  {module} #(.NAME("{flat}"), {parameters}) check_{sum(counts.values())} ({ports});')
    return body, counts


def write_checks(path, body, counts, sdf, arm=""):
    """Checker module; arm is the wait that ends with the bench's resets released, or nothing to check from time 0."""
    total = counts["flop"] + counts["gate"]
    text = [f"// generated by scripts/sdf_checks.py from {sdf}, do not edit", "module atspeed_checks;",
            "  import atspeed_check_pkg::*;", "", "  initial begin"]
    text += [f"    {arm};"] if arm else []
    text += ["    arm();", "  end"]
    text += body
    text += ["  final",
             f'    $display("ATSPEED CHECKS {total} cells checked ({counts["flop"]} flops, {counts["gate"]} clock gates), '
             f'{counts["macro"]} timed macros, %0d violations, %0d before the resets were released", '
             'atspeed_check_pkg::violations, atspeed_check_pkg::early);',
             "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(text))
