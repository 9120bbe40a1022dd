#!/usr/bin/env python3
"""Every IOPATH of the at-speed cell-model copy shows its SDF delay, in every input state that moves the output."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import atspeed_sim  # noqa: E402

# the scan flops of the netlist
FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
TOLERANCE_NS = 0.0002


class Fail(Exception):
    pass


def conditional_cells(pdk):
    """Cell types of the kit with an if or ifnone path, and their inputs and outputs."""
    text = pathlib.Path(pdk, atspeed_sim.CELL_MODELS[1]).read_text()
    cells = {}
    for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
        specify = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, re.S)
        if not specify or not re.search(r"\bifnone\b|\bif\s*\(", specify.group(1)):
            continue
        pins = {direction: [pin for line in re.findall(rf"^\s*{direction}\s+([^;]+);", body, re.M)
                            for pin in re.split(r"\s*,\s*", line.strip())] for direction in ("input", "output")}
        cells[name] = (pins["input"], pins["output"])
    return cells


def delays(index, inputs, outputs):
    """Rise and fall in ns for each pin pair, distinct within a cell and in whole ps."""
    return {(source, sink): (0.101 + 0.012 * position + 0.003 * other + 0.001 * index,
                             0.157 + 0.012 * position + 0.003 * other + 0.001 * index)
            for position, source in enumerate(inputs) for other, sink in enumerate(outputs)}


def sdf_file(path, cell, arcs):
    # the form that scripts/sdf_netlist.py writes for every cell of a run
    entries = [f"(IOPATH {source} {sink} ({rise:.4f}) ({fall:.4f}))" for (source, sink), (rise, fall) in arcs.items()]
    path.write_text(f'(DELAYFILE (SDFVERSION "3.0") (DESIGN "paths_test") (DIVIDER /) (TIMESCALE 1ns)\n'
                    f' (CELL (CELLTYPE "{cell}") (INSTANCE)\n  (DELAY (ABSOLUTE\n   '
                    + "\n   ".join(entries) + "))))\n")


def gate_block(index, cell, inputs, output, arcs, sdf):
    """Every input toggled both ways in every state of the others, the output's delay compared with the SDF."""
    count = len(inputs)
    names = ", ".join(f'"{pin}"' for pin in inputs)
    ordered = ", ".join(f"in_{index}[{bit}]" for bit in range(count))
    lines = [f"  logic [{count - 1}:0] in_{index};",
             f"  wire out_{index};",
             f"  realtime changed_{index};",
             f"  string inputs_{index} [{count}] = '{{{names}}};",
             f"  int moved_{index} [{count}] = '{{{', '.join('0' * count)}}};",
             f"  {cell} cell_{index} ("
             + ", ".join([f".{pin}(in_{index}[{bit}])" for bit, pin in enumerate(inputs)] + [f".{output}(out_{index})"])
             + ");",
             f"  always @(out_{index}) changed_{index} = $realtime;",
             f"  initial begin : sweep_{index}",
             f"    real rise [{count}];",
             f"    real fall [{count}];",
             "    logic previous;",
             "    realtime start;",
             f'    $sdf_annotate("{sdf}", cell_{index});']
    for (source, _), (rise, fall) in arcs.items():
        lines.append(f"    rise[{inputs.index(source)}] = {rise:.4f};")
        lines.append(f"    fall[{inputs.index(source)}] = {fall:.4f};")
    lines += ["    #1;",
              f"    for (int source = 0; source < {count}; source++)",
              f"      for (int state = 0; state < {2 ** count}; state++)",
              "        if (!state[source])",
              "          for (int step = 0; step < 2; step++) begin",
              f"            if (step == 0) in_{index} = state;",
              "            #5;",
              f"            previous = out_{index};",
              "            start = $realtime;",
              f"            in_{index}[source] = ~in_{index}[source];",
              "            #5;",
              f"            if (out_{index} !== previous) begin",
              f"              moved_{index}[source]++;",
              f'              check($sformatf("{cell} %s to {output} with {" ".join(inputs)} now %b, '
              f'{output} %b to %b",',
              f"                              inputs_{index}[source], {{{ordered}}}, previous, out_{index}),",
              f"                    changed_{index} - start, out_{index} === 1'b1 ? rise[source] : fall[source]);",
              "            end",
              "          end",
              f"    for (int source = 0; source < {count}; source++)",
              f"      if (moved_{index}[source] == 0)",
              f'        problem($sformatf("{cell} %s never moved {output}", inputs_{index}[source]));',
              "    done++;",
              "  end"]
    return lines


def flop_block(index, cell, sdf, arcs):
    """Scan flop: capture of D and SCD, the reset, and SCE at x with D and SCD equal, where only ifnone applies."""
    clock_rise, clock_fall = arcs[("CLK", "Q")]
    reset_fall = arcs[("RESET_B", "Q")][1]
    return f"""  logic clock_{index} = 1'b0, data_{index} = 1'b0, scan_data_{index} = 1'b0, scan_enable_{index} = 1'b0;
  logic reset_n_{index} = 1'b0;
  wire q_{index};
  realtime q_changed_{index};
  {cell} cell_{index} (.Q(q_{index}), .CLK(clock_{index}), .D(data_{index}), .RESET_B(reset_n_{index}),
    .SCD(scan_data_{index}), .SCE(scan_enable_{index}));
  always @(q_{index}) q_changed_{index} = $realtime;

  task automatic capture_{index}(input logic d, input logic scd, input logic sce, input string state);
    realtime start;
    logic previous;
    data_{index} = d;
    scan_data_{index} = scd;
    scan_enable_{index} = sce;
    #5;
    previous = q_{index};
    start = $realtime;
    clock_{index} = 1'b1;
    #5;
    if (q_{index} === previous)
      problem($sformatf("{cell} CLK to Q with %s: Q stays %b", state, q_{index}));
    else
      check($sformatf("{cell} CLK to Q with %s", state), q_changed_{index} - start,
            q_{index} === 1'b1 ? {clock_rise:.4f} : {clock_fall:.4f});
    #5 clock_{index} = 1'b0;
  endtask

  initial begin : steps_{index}
    realtime start;
    $sdf_annotate("{sdf}", cell_{index});
    #5 reset_n_{index} = 1'b1;
    #5;
    capture_{index}(1'b1, 1'b0, 1'b0, "SCE 0, D 1");
    capture_{index}(1'b0, 1'b1, 1'b0, "SCE 0, D 0");
    capture_{index}(1'b0, 1'b1, 1'b1, "SCE 1, SCD 1");
    capture_{index}(1'b1, 1'b0, 1'b1, "SCE 1, SCD 0");
    capture_{index}(1'b1, 1'b1, 1'bx, "SCE x, D and SCD 1");
    capture_{index}(1'b0, 1'b0, 1'bx, "SCE x, D and SCD 0");
    capture_{index}(1'b1, 1'b1, 1'b0, "SCE 0, D 1");
    #5;
    start = $realtime;
    reset_n_{index} = 1'b0;
    #5;
    check("{cell} RESET_B to Q", q_changed_{index} - start, {reset_fall:.4f});
    done++;
  end
"""


def bench(cells, out):
    lines = ["`timescale 1ns/1ps", "module atspeed_paths_test;", "  int checked = 0;", "  int failed = 0;",
             "  int done = 0;", "",
             "  task automatic problem(input string text);",
             "    failed++;",
             "    if (failed <= 40)",
             '      $display("MISS %s", text);',
             "  endtask", "",
             "  task automatic check(input string what, input real measured, input real expected);",
             "    checked++;",
             f"    if (measured < expected - {TOLERANCE_NS} || measured > expected + {TOLERANCE_NS})",
             '      problem($sformatf("%s: %0.4f ns, SDF %0.4f ns", what, measured, expected));',
             "  endtask", ""]
    total = 0
    for index, (cell, (inputs, outputs)) in enumerate(sorted(cells.items())):
        if cell.startswith("sg13g2_sdf"):
            continue
        if len(outputs) != 1:
            raise Fail(f"{cell} has {len(outputs)} outputs, the sweep handles one")
        arcs = delays(index, inputs, outputs)
        sdf = out / f"{cell}.sdf"
        sdf_file(sdf, cell, arcs)
        lines += gate_block(index, cell, inputs, outputs[0], arcs, sdf) + [""]
        total += 1
    for index, cell in enumerate(FLOPS, start=len(cells)):
        arcs = {("CLK", "Q"): (0.198 + 0.002 * index, 0.187), ("RESET_B", "Q"): (0.242, 0.231 + 0.002 * index)}
        sdf = out / f"{cell}.sdf"
        sdf_file(sdf, cell, arcs)
        lines.append(flop_block(index, cell, sdf, arcs))
        total += 1
    lines += ["  initial begin",
              f"    wait (done == {total});",
              '    $display("atspeed_paths_test: %0d delays measured on %0d cell types, %0d misses", '
              f"checked, {total}, failed);",
              "    if (checked > 0 && failed == 0)",
              '      $display("atspeed_paths_test: PASS");',
              "    else",
              '      $display("atspeed_paths_test: FAIL");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    path = out / "atspeed_paths_test.sv"
    path.write_text("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", help="a cell-model copy to test instead of the one atspeed_sim.py writes")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    models = pathlib.Path(args.models).resolve() if args.models else atspeed_sim.cell_models(pdk, out)
    if not models.is_file():
        raise Fail(f"missing {models}")
    cells = conditional_cells(pdk)
    if any(cell not in cells for cell in FLOPS) or len(cells) < 17:
        raise Fail(f"{len(cells)} cell types of the kit have conditional paths, expected at least 17 with "
                   f"{' and '.join(FLOPS)}")
    test = bench(cells, out)

    image = out / "test.vvp"
    image.unlink(missing_ok=True)
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-gspecify", "-Tmin", "-o", image, models, test],
                                  capture_output=True, text=True)
    except OSError as error:
        raise Fail(f"iverilog cannot run: {error}")
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    dropped = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "sorry:" in line]
    if compiled.returncode != 0 or not image.is_file():
        raise Fail(f"iverilog failed, see {out}/compile.log")
    run = subprocess.run(["vvp", "-n", image, "-sdf-warn"], capture_output=True, text=True, timeout=600)
    log = run.stdout + run.stderr
    (out / "test.log").write_text(log)
    print("\n".join(line for line in log.splitlines() if re.match(r"(MISS|SDF|atspeed_paths_test)", line)))
    problems = []
    if dropped:
        problems.append(f"{len(dropped)} paths dropped by iverilog, such as: {dropped[0]}")
    if re.search(r"^SDF (WARNING|ERROR)", log, re.M):
        problems.append("the SDF did not annotate without warnings")
    if run.returncode != 0 or not re.search(r"^atspeed_paths_test: PASS$", log, re.M):
        problems.append("measured delays differ from the SDF, or the bench did not finish")
    if problems:
        raise Fail("; ".join(problems))
    print("atspeed_paths_test: every measured delay equals its IOPATH")


if __name__ == "__main__":
    try:
        main()
    except (Fail, atspeed_sim.Fail) as error:
        print(f"FAIL {error}")
        sys.exit(1)
