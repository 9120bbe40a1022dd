# Gauze-MCE

Gauze-MCE is the motion-compensated compounding engine of a cardiac
volumetric ultrasound ASIC, in IHP SG13G2 at 115.2 MHz. It takes the partial
volumes of the delay-and-sum beamformer, one per diverging-wave emission,
four 16-bit I/Q voxels a cycle, estimates the phase between each emission and
the previous corrected one by lag-one autocorrelation over 16-voxel depth
kernels, rotates the voxels by that phase and sums 16 emissions into one
compounded volume for the scan converter. The top, `mce_top`, holds the
distributor, sequencer, collector, AXI4-Lite register file, MBIST controller
and clocking; it instantiates four hardened `mce_slice` partitions with three
two-port 512x32 SRAMs each.

![Routed top of the 120 MHz grade (release 1.2), merged with the slices' cells and SRAMs](runs/mce_top_120mhz_final_small.png)

**Status: release 1.1; release 1.2 is not declared.** Release 1.2 adds a 120 MHz speed grade: the
release 1.1 function with core_clk at 8.333 ns and the AXI4-Lite clock at
16.666 ns, laid out anew in release 1.0's outline, pin positions, pin order
and macro placement, so that it drops into the same chip floorplan. Its
levels are `mce_slice_120mhz` and `mce_top_120mhz`. They run release 1.0's
stage scripts in a make of their own (`flow/grade_120mhz.mk`), whose only
different inputs are the core period, the build folders and the release
1.1 sources; the constraints take the period from one place
(`constraints/grade.tcl`). No RTL change was needed. The run of record is one `make signoff THREADS=4`
in a clean clone of commit 672f32e with an empty build folder and an empty
HOME (`runs/grade_120_record.rst`). In 6,342 s it built and signed off all
six levels, each with the release bars, and all six give SIGNOFF PASS:
`mce_slice` and `mce_top` (release 1.0, byte for byte as before),
`mce_slice_eco1` and `mce_top_eco1` (release 1.1), `mce_slice_120mhz` and
`mce_top_120mhz` (the grade). Every own check passes on the three releases
but one: the strict antenna deck on the grade's merged GDS marks one gate
of the slice at a ratio of 200.2 against 200, which OpenROAD's checker and
sign-off read as 199.48 and pass. The make run therefore ended with a
failure status, and release 1.2 is not declared until that gate is mended,
which needs a new slice, top and run of record.

**Release 1.1** widens the slice's zero test to [-1024, 1023] and reads ID
0x4D434502, by ECOs on the routed release 1.0 layouts made by scripted
stages in `eco/eco1` (`runs/eco_1_release_1_1.rst`). **Release 1.0** is
the run of record of commit 93dec7a (`runs/record_1_clean_checkout.rst`).
Every `make signoff` rebuilds both: release 1.0's layouts are
`build/mce_slice` and `build/mce_top`, release 1.1's `build/mce_slice_eco1`
and `build/mce_top_eco1`, and the grade's `build/mce_slice_120mhz` and
`build/mce_top_120mhz`, each with its sign-off run under `build/signoff` and
its hand-off views (`build/views`, `build/views_eco1`,
`build/views_120mhz`). To build one release alone: `make slice-gds
slice-views top-gds` then `make slice-signoff top-signoff` (1.0), `make
eco1` then `make slice-eco1-signoff top-eco1-signoff` (1.1), `make
slice-120mhz top-120mhz` then `make slice-120mhz-signoff
top-120mhz-signoff` (1.2).

**RTL freeze.** The RTL is frozen at commit ba0d099, the last commit that
changed `rtl/`. Release 1.1's RTL, model and bench changes are patches in
`eco/eco1`, which `make eco1-source` applies to a copy in `build/eco1/src`.
The bench's line and branch coverage (at least 90% of each, judged by the
sign-off command in CI) stays in CI for both releases.

## Targets and results

Release 1.1's figures come from its run of record (commits 8ec6a35 and
b845a22, `runs/eco_1_release_1_1.rst`), the grade's from the run of record of
release 1.2 (commit 672f32e, `runs/grade_120_record.rst`), unless a cell
names another run. The flat figures of release 1.1 are those of the
corrected flat check (`runs/grade_120_trace.rst`). The SRAM macros are timed
by the kit's Liberty views.

| target | limit | release 1.1, 115.2 MHz | release 1.2, 120 MHz |
| --- | --- | --- | --- |
| core clock period | | 8.68 ns | 8.333 ns |
| setup, slow corner with 5% OCV | slack >= 0 | slice +0.361 ns; top +0.221 ns (func, mbist, scan inputs into a slice) | slice +0.279 ns (rotator); top +0.174 ns (same path) |
| hold, all corners | slack >= 0 | slice +0.028 ns; top +0.033 ns (`axi_clk_out` in shift) | slice +0.084 ns; top +0.058 ns (same) |
| shift mode (scan_clk 50 ns) | slack >= 0 | top setup +0.656 ns | top setup +0.443 ns (reset bound of one core period) |
| flat timing across both levels, three modes, extracted | slack >= 0 | setup +0.111 ns, hold +0.033 ns | setup +0.010 ns, hold +0.058 ns |
| throughput | 8,192 cycles a tile | 8,192 (71.1 us) | 8,192 (68.3 us) |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) | 50 |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 | 5,144 |
| slice outline (goal) | 1,800,000 um2 | 2,109.6 x 850.5 um, 1,794,215 um2 | the same, pins and macros equal (`make floorplan-120mhz`) |
| top outline (goal) | 8,890,000 um2 | 4,356.96 x 2,033.64 um, 8,860,488 um2 | the same, pins and slices equal |
| slice utilization | 52% | 52.2% | 52.7% |
| channel between slices | 40 um | 39.84 um, no logic | 39.84 um, no logic |
| scan chains | 1,000 flops | slice 4 x 630 or 631, top 466 and 404; all 18 shifted | 18 chains of 10,954 flops, longest 631; all shifted |
| MBIST and scan shift at speed, final netlist with back-annotated delays | MBIST as in RTL, every chain read back | all pass at slow and fast, 0 timing-check violations | both `mbist_fault` runs, the shift of 18 chains and the full `mbist` run at 8.333 ns (three MBIST runs around two tiles, about 32,800 cycles) pass at slow and fast, 0 violations after reset (`runs/grade_120_record.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um | 0 places | 0 places |
| antenna, strict deck on the merged GDS | ratio 200 | no marker | 12 markers on one slice gate, ratio 200.2 (miss) |
| static IR drop | 1.5% a level, 3% in all | slice 0.099%, top 0.248% | slice 0.090%, top 0.260% |
| power, workload | | slice 55.6 mW, top 235.4 mW | slice 58.3 mW, top 246.7 mW |
| size, synthesized cells | | 32,235 and 1,663 | 32,235 and 1,663; slice 34,061 placed cells |

**Planned size corrected.** At kernel length 16 the slice synthesizes to
about 31,800 cells and the top's own logic to about 1,700, against
estimates of 17,000 and 11,000, so the block is about 129,000 synthesized
cells rather than 79,000. The four 16 x 16 products of the correlation and
the four 16 x 12 products of the rotation serve one voxel a cycle and make
most of the slice, while the top's own logic is mostly its 870 spine and
register flops. Kernel length 8 gives a larger slice, because kernels then
come every 8 cycles and a second angle unit is needed.

## Closed and open

Closed in release 1.2: the 120 MHz grade, signed off at both levels in
release 1.0's outline, pins and macro placement, with every own check of
release 1.1 run on it; one set of SDC by mode for both grades, whose
release 1.0 effective constraints are unchanged in every mode; the flat
check's 0.32 ns against the slice's sign-off, traced to the Liberty files
it read (the kit's, with capacitance ranges, against the flow platform's),
and the check now reads sign-off's Liberty and the top's effective
constraints (`runs/grade_120_trace.rst`); the forecast by path class, with
the AXI-clocked paths read from release 1.0 (`runs/grade_120_forecast.rst`);
two closure stages that mend only what misses and leave releases 1.0 and
1.1 unchanged (`runs/grade_120_closure.rst`); the make targets of the
release 1.1 at-speed runs, which did nothing as pattern rules of phony
targets and now run.

Open, each with its reason where it is described:

- The grade's slice has one gate (`place14328`, input A, net
  `align_data_q[0][88]`) at a cumulative antenna ratio of 200.2 in the
  kit's strict deck against 200; OpenROAD's checker reads 199.48. The slice
  flow keeps no margin below the checker's limit, and a 10% margin like the
  top's would change release 1.0's slice, which has six gates in that band.
  Release 1.2 is not declared until a diode is placed there and the grade is
  signed off again (`runs/grade_120_record.rst`).
- The slice's Liberty view is optimistic at the slow corner on the scan
  inputs: the flat check reads +0.111 ns on `scan_in[1]` into a slice where
  the top's sign-off reads +0.221 ns, and the whole 0.110 ns lies in the
  view's setup arc (`runs/grade_120_trace.rst`). The flat check, which
  times the slice's netlist, passes at both grades; the cause in
  `write_timing_model` was not found.
- The grade's smallest margins are small: flat setup +0.010 ns (a slice's
  reset recovery from the top's reset register) and +0.002 ns for a slice
  pin against its budget in one placement (`make handoff-placements`).
- The flow's own extraction leaves out the 12% of capacitance that sign-off
  adds at the slow corner, and its multi-corner sessions read slack
  differently from sign-off; the top's timing ECO stage covers setup at the
  slow corner after routing, and nothing covers the earlier stages.
- The release 1.0 at-speed records were made with cell models that gave
  some arcs no delay, and were not rerun.
- The top's release 1.1 ECO reroutes five neighbours of its new cells; the
  router has no way to hold them.
- The rtl check proves every compare point of the slice but the Horner
  registers of the sine and cosine unit, which rest on random runs
  (`doc/checks.rst`, Equivalence with the RTL).
- Two mutants survive that no test of the specification can catch, and two
  more are argued equivalent by simulation, not by proof
  (`doc/testbench.rst`).
- The CORDIC proof did not reproduce, within its 900 s limit, the failure
  that an earlier hand run reported on a changed ATAN entry.
- The at-speed runs use Icarus Verilog, which does not execute the cell
  models' timing checks; the project's own checkers stand in for them.
- The routers' results depend on the thread count, which is why it is
  pinned. A build at another count is not a run of record.
- Density fill is left to the chip.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's tests, the unit proofs, the at-speed checker and
cell-path tests, the sign-off command's lock, design, bench, coverage and
mutation checks on both levels of releases 1.0 and 1.1 (release 1.1's on the
patched copy that `make eco1-source` writes), the lock, design and bench
checks of both grade levels, the slice flow through placement with its
floorplan and scan checks and `signoff run --early`, the slice views, and
the top flow through placement with its own checks and early run. A clean
clone of commit 672f32e with an empty HOME passed `.ci/run` in 2,594 s on 8
threads, at lowered priority beside the run of record; release 1.1's clean
clone had taken 1,160 s on an idle machine.

`make signoff` builds both levels of release 1.0 from their sources to GDS,
applies the two ECOs of release 1.1 to their final databases, builds both
levels of the 120 MHz grade, runs the sign-off command with the release
bars on all six levels, the project's own checks on releases 1.0, 1.1 and
the grade, the hand-off views of all three with their checks and the
grade's layout picture; it took 6,342 s (106 minutes) with THREADS=4 in the run of
record of release 1.2. Every layout stage runs at `LAYOUT_THREADS`, fixed at
8 in the Makefile, because the placers' and routers' results follow the
thread count; THREADS sets only the sign-off runs and the checks. `make
release` runs the release bars of all six levels again on the layouts left.
Other targets: `make slice-120mhz`, `make top-120mhz`, `make
checks-120mhz` (the own checks on the grade), `make floorplan-120mhz`,
`make views-120mhz`, `make atspeed-120mhz` (the grade's at-speed runs,
hours), `make eco1`, `make eco1-checks`, `make views-eco1`, `make
atspeed-eco1`, `make eco1-cases-on-base`, `make check-own`, `make views`
and `make handoff-checks` (`doc/handoff.rst`), `make risks`, `make proofs`,
`make density`, `make atspeed` (release 1.0), and the stage targets of each
level (`make slice-place`, `make top-stitch` and so on). The own checks are
described in `doc/checks.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys, the IHP SG13G2 kit under
`$PDK_ROOT`, Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3
with numpy and pytest.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, macro model, unit benches |
| `model/` | bit-exact Python reference model, its tests and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC of each level by mode, and the grade's period with the figures derived from it |
| `flow/` | synthesis configuration and Tcl stages of each level, the grade's make rules |
| `eco/` | release 1.1: RTL, model and bench patches, ECO plans and stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
