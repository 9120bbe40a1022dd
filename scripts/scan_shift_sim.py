#!/usr/bin/env python3
"""Trace every scan chain of the top and its slices, then shift two patterns through all of them in Verilator."""
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

CHAIN_LIMIT = 1000
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODEL = "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SLICE = "mce_slice"
TOP = "mce_top"

# read_liberty leaves out the clock gates, whose latch it can't express
GATE_MODELS = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


class Fail(Exception):
    pass


def read_liberty(path):
    cells, cell, pin = {}, None, None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = cells.setdefault(found.group(1), {})
                pin = None
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found and cell is not None:
                pin = cell.setdefault(found.group(1), {})
                continue
            found = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if found and pin is not None:
                pin.setdefault(found.group(1), found.group(2).strip())
    return cells


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def tokens(text):
    for found in TOKEN.finditer(text):
        escaped, name, constant, number, comment, mark = found.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    modules = {}
    stream = list(tokens(pathlib.Path(path).read_text()))
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        item = stream[position]
        if (kind and item[0] != kind) or (value and item[1] != value):
            raise Fail(f"{path}: expected {value or kind}, found {item[1]!r}")
        position += 1
        return item[1]

    def peek():
        return stream[position][1]

    def range_words():
        take("mark", "[")
        high = int(take("number"))
        take("mark", ":")
        low = int(take("number"))
        take("mark", "]")
        return high, low

    def expression(module):
        if peek() == "{":
            take()
            nets = []
            while True:
                nets += expression(module)
                if peek() == ",":
                    take()
                    continue
                take("mark", "}")
                return nets
        kind, value = stream[position]
        take()
        if kind == "const":
            return [value]
        # an escaped name keeps its bit select apart, as in "\\u_ref/data [26]"
        if peek() == "[":
            take()
            high = int(take("number"))
            low = high
            if peek() == ":":
                take()
                low = int(take("number"))
            take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.bits(value)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take("name"))
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = range_words() if peek() == "[" else None
                names = [take("name")]
                while peek() == ",":
                    take()
                    names.append(take("name"))
                take("mark", ";")
                for name in names:
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
            elif word == "assign":
                left = expression(module)
                take("mark", "=")
                right = expression(module)
                take("mark", ";")
                if len(left) != len(right):
                    raise Fail(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = word
                name = take("name")
                take("mark", "(")
                pins = {}
                while peek() != ")":
                    take("mark", ".")
                    pin = take("name")
                    take("mark", "(")
                    nets = [] if peek() == ")" else expression(module)
                    take("mark", ")")
                    pins[pin] = nets
                    if peek() == ",":
                        take()
                take("mark", ")")
                take("mark", ";")
                module.instances.append((cell, name, pins))
        take()
    return modules


class Design:
    """Connectivity of each module, with pins split into bits by the declared widths."""

    def __init__(self, modules, liberty):
        self.modules = modules
        self.liberty = liberty
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.outputs = {}
        for module in modules.values():
            self.index(module)

    def pin_bits(self, cell, pin, width):
        if cell in self.modules and pin in self.modules[cell].widths:
            bits = self.modules[cell].bits(pin)
        else:
            bits = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if len(bits) != width:
            raise Fail(f"pin {pin} of {cell} has {width} bits connected, {len(bits)} declared")
        return bits

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(re.sub(r"\[\d+\]$", "", pin))
        pins = self.liberty.get(cell, {})
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin), {})).get("direction")

    def index(self, module):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[root(left)] = root(right)
        alias = {net: root(net) for net in parent}
        self.alias[module.name] = alias
        loads, drivers = {}, {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                    net = alias.get(net, net)
                    direction = self.direction(cell, bit)
                    if direction is None:
                        raise Fail(f"{module.name}: no direction for {cell}/{bit}")
                    if direction == "input":
                        loads.setdefault(net, []).append((cell, name, bit))
                    else:
                        drivers[(name, bit)] = net
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.outputs[module.name] = {alias.get(bit, bit): bit for bit in module.bits("scan_out")}

    def net(self, module, name):
        return self.alias[module].get(name, name)

    def passes(self, cell, pin):
        """(output pin, inverts) for a buffer, inverter or lockup latch entered at pin, else None."""
        pins = self.liberty.get(cell)
        if not pins:
            return None
        inputs = [name for name, data in pins.items() if data.get("direction") == "input"]
        outputs = [name for name, data in pins.items() if data.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
            if function == inputs[0]:
                return outputs[0], False
            if function == "!" + inputs[0]:
                return outputs[0], True
        if cell.startswith("sg13g2_dllrq") and pin == "D":
            return "Q", False
        return None

    def is_scan_flop(self, cell, pin):
        pins = self.liberty.get(cell, {})
        return pin == "SCD" and "SCE" in pins and "Q" in pins

    def ends(self, module, net, inverted=False, seen=None):
        """Every place where the chain leaving net goes on: flops, blocks or the module's scan outputs."""
        seen = seen if seen is not None else set()
        if net in seen:
            raise Fail(f"{module}: loop through buffers at {net}")
        seen.add(net)
        found = []
        if net in self.outputs[module]:
            found.append(("out", self.outputs[module][net], None, inverted))
        for cell, name, pin in self.loads[module].get(net, []):
            if self.is_scan_flop(cell, pin):
                found.append(("flop", name, cell, inverted))
            elif cell in self.modules and re.sub(r"\[\d+\]$", "", pin) == "scan_in":
                found.append(("block", name, (cell, pin), inverted))
            else:
                through = self.passes(cell, pin)
                if through:
                    output = self.drivers[module].get((name, through[0]))
                    if output is not None:
                        found += self.ends(module, output, inverted ^ through[1], seen)
        return found

    def trace(self, module, start, cache):
        """Flop count, inversion and end port of the chain that starts at the module's input bit start."""
        if (module, start) in cache:
            return cache[(module, start)]
        net, count, inverted, flops = self.net(module, start), 0, False, set()
        while True:
            ends = self.ends(module, net, inverted)
            if len(ends) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in ends) or "nothing"
                raise Fail(f"{module}: chain from {start} forks or stops after {count} flops at net {net} ({where})")
            kind, name, detail, inverted = ends[0]
            if kind == "out":
                cache[(module, start)] = (count, inverted, name)
                return cache[(module, start)]
            if kind == "flop":
                if name in flops:
                    raise Fail(f"{module}: chain from {start} passes {name} twice")
                flops.add(name)
                count += 1
                net = self.drivers[module].get((name, "Q"))
            else:
                block, pin = detail
                length, flip, out = self.trace(block, pin, cache)
                count += length
                inverted ^= flip
                net = self.drivers[module].get((name, out))
            if net is None:
                raise Fail(f"{module}: chain from {start} ends at an unconnected output of {name}")


def scan_flop_count(design, module, counts=None):
    counts = counts if counts is not None else {}
    if module not in counts:
        total = 0
        for cell, _, _ in design.modules[module].instances:
            if cell in design.modules:
                total += scan_flop_count(design, cell, counts)
            elif "SCD" in design.liberty.get(cell, {}):
                total += 1
        counts[module] = total
    return counts[module]


def bench(top, stimulus, observed, cycles):
    ports = []
    for name, direction in top.ports.items():
        if name in ("scan_clk", "scan_in"):
            ports.append(f".{name}({name})")
        elif name == "scan_out":
            ports.append(".scan_out(scan_out)")
        elif direction == "input":
            value = {"core_rst_n": "1'b1", "axi_aresetn": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}.get(name, "'0")
            ports.append(f".{name}({value})")
        else:
            ports.append(f".{name}()")
    width = len(top.bits("scan_in"))
    connections = ",\n    ".join(ports)
    return f"""`timescale 1ns/1ps
module scan_tb;
  logic scan_clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  logic [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [{cycles}];
  integer file;

  {TOP} dut (
    {connections}
  );

  // resets stay released from their pins, so only scan_clk moves state
  initial begin
    $readmemb("{stimulus}", pattern);
    file = $fopen("{observed}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fdisplay(file, "%b", scan_out);
      scan_in = pattern[cycle];
      #20 scan_clk = 1'b1;
      #25 scan_clk = 1'b0;
      #5;
    end
    $fdisplay(file, "%b", scan_out);
    $fclose(file);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/signoff/mce_top/layout/final.v")
    parser.add_argument("--slice-netlist", default="build/signoff/mce_slice/layout/final.v")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and simulate nothing")
    parser.add_argument("--sram", default=SRAM, help="the slice's SRAM master")
    parser.add_argument("--sram-model", default=SRAM_MODEL, help="zero-delay model of the SRAM master")
    args = parser.parse_args()
    sram, sram_model = args.sram, args.sram_model

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty_path = pathlib.Path(pdk, LIBERTY)
    for path in (args.top_netlist, args.slice_netlist, liberty_path, sram_model):
        if not pathlib.Path(path).is_file():
            raise Fail(f"missing {path}")

    # chains from the netlists
    modules = read_netlist(args.slice_netlist)
    modules.update(read_netlist(args.top_netlist))
    for name in (TOP, SLICE):
        if name not in modules:
            raise Fail(f"no module {name} in the netlists")
    liberty = read_liberty(liberty_path)
    for path in pathlib.Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib").glob(f"{sram}_typ_*.lib"):
        liberty.update(read_liberty(path))
    design = Design(modules, liberty)
    top = modules[TOP]
    chains, cache = [], {}
    for start in reversed(top.bits("scan_in")):
        length, inverted, end = design.trace(TOP, start, cache)
        chains.append((start, end, length, inverted))
    ends = [end for _, end, _, _ in chains]
    if len(set(ends)) != len(ends):
        raise Fail("two chains end at one scan output")
    longest = max(length for _, _, length, _ in chains)
    flops = scan_flop_count(design, TOP)
    on_chains = sum(length for _, _, length, _ in chains)
    print(f"{'chain':12} {'output':13} {'flops':>6} inverted")
    for start, end, length, inverted in chains:
        print(f"{start:12} {end:13} {length:6d} {'yes' if inverted else 'no'}")
    print(f"scan_shift: {len(chains)} chains, longest {longest}, {on_chains} of {flops} scan flops on chains")
    problems = [f"{start} holds {length} flops, over {CHAIN_LIMIT}" for start, _, length, _ in chains if length > CHAIN_LIMIT]
    problems += [f"{start} holds no flop" for start, _, length, _ in chains if length == 0]
    if on_chains != flops:
        problems.append(f"{flops - on_chains} scan flops are on no chain")
    if args.trace_only:
        return problems, "scan_shift: chains traced, nothing simulated"

    # cell models from the kit's Liberty
    cells = out / "cells.v"
    cells.unlink(missing_ok=True)
    yosys = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty_path}; "
                            f"write_verilog -noattr {cells}"], capture_output=True, text=True,
                           env=dict(os.environ, TMPDIR="/tmp"))
    if yosys.returncode != 0 or not cells.is_file():
        raise Fail(f"yosys could not write cell models: {yosys.stderr[-2000:]}")
    (out / "gates.v").write_text(GATE_MODELS)
    modelled = set(re.findall(r"^module\s+(\w+)", cells.read_text() + GATE_MODELS, re.M)) | {sram, SLICE, TOP}
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    if used - modelled:
        raise Fail(f"no simulation model for {', '.join(sorted(used - modelled))}")

    # patterns: alternating through every chain, then a random one, each long enough to fill the longest chain
    generator = random.Random(args.seed)
    width = len(top.bits("scan_in"))
    half = longest + 64
    words = []
    for cycle in range(2 * half):
        if cycle < half:
            words.append(["1" if cycle % 2 else "0"] * width)
        else:
            words.append([generator.choice("01") for _ in range(width)])
    cycles = len(words)
    stimulus = out / "stimulus.mem"
    observed = out / "observed.txt"
    observed.unlink(missing_ok=True)
    # the words are written MSB first, as scan_in[width-1] down to scan_in[0]
    stimulus.write_text("".join("".join(reversed(word)) + "\n" for word in words))
    (out / "scan_tb.sv").write_text(bench(top, stimulus, observed, cycles))

    # build and run
    build = out / "obj"
    shutil.rmtree(build, ignore_errors=True)
    sources = [str(cells), str(out / "gates.v"), str(pathlib.Path(sram_model).resolve()),
               str(pathlib.Path(args.slice_netlist).resolve()), str(pathlib.Path(args.top_netlist).resolve()),
               str(out / "scan_tb.sv")]
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "--timescale", "1ns/1ps", "--Mdir", str(build), "-j", str(args.threads),
               "-CFLAGS", "-O1", *sources]
    with open(out / "verilator.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode != 0:
            raise Fail(f"verilator failed, see {out}/verilator.log")
        if subprocess.run([str(build / "Vscan_tb")], stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode != 0:
            raise Fail(f"simulation failed, see {out}/verilator.log")

    # every bit that left a chain must be the one shifted in as many cycles before
    lines = observed.read_text().split() if observed.is_file() else []
    if len(lines) != cycles + 1 or any(not re.fullmatch(f"[01]{{{width}}}", line) for line in lines):
        raise Fail(f"{observed} does not hold {cycles + 1} words of {width} bits")
    seen = [list(reversed(line)) for line in lines]
    for start, end, length, inverted in chains:
        index_in = int(re.search(r"\[(\d+)\]", start).group(1))
        index_out = int(re.search(r"\[(\d+)\]", end).group(1))
        wrong = []
        for cycle in range(length, cycles + 1):
            expected = words[cycle - length][index_in]
            if inverted:
                expected = "1" if expected == "0" else "0"
            if seen[cycle][index_out] != expected:
                wrong.append(cycle)
        checked = cycles + 1 - length
        if wrong:
            problems.append(f"{start} -> {end}: {len(wrong)} of {checked} bits wrong, first in cycle {wrong[0]}")
        else:
            print(f"{start} -> {end}: {checked} bits read back after {length} cycles")
    return problems, "scan_shift: PASS"


if __name__ == "__main__":
    try:
        failures, verdict = main()
    except Fail as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(verdict)
