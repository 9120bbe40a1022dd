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

![Routed top of release 1.1: four slices around the spine](runs/mce_top_eco1_final_small.png)

**Status: release 1.1.** Release 1.1 widens the slice's zero test to
[-1024, 1023] and reads ID 0x4D434502. Both changes are ECOs on the routed
release 1.0 layouts, made by scripted stages in `eco/eco1` on the final
databases that the same `make signoff` builds, so the frozen RTL and flow
still rebuild release 1.0 exactly. The slice change is metal-only; the top
adds three cells in sites that held fill (`runs/eco_1_release_1_1.rst`).
The run of record is one `make signoff THREADS=6` in a clean clone with an
empty build folder and an empty HOME, started at commit 8ec6a35 and brought to commit
b845a22 before the ECO levels' sign-off (the two commits between add only
documents and the ECO levels' rows of `runs/signoff.csv`). It ended with
exit 0 in 6,457 s (108 minutes) and gives SIGNOFF PASS on all four levels:
`mce_slice` (30 checks) and `mce_top` (31), which equal release 1.0's run
of record byte for byte, and `mce_slice_eco1` (31) and `mce_top_eco1` (32),
against the same limits. Every own check passes on both releases, and
`signoff run --release` passes on all four afterwards, on the same
layouts. Release 1.1 is the commit that adds this paragraph.

**Release 1.0** is the run of record of commit 93dec7a (slice run 10 and top
run 6, `runs/record_1_clean_checkout.rst`). It is rebuilt by every `make
signoff` as the start of the ECOs: its layouts are `build/mce_slice` and
`build/mce_top`, its sign-off runs `build/signoff/mce_slice` and
`build/signoff/mce_top`, and its hand-off views `build/views`. To build
release 1.0 alone, run `make slice-gds slice-views top-gds` and then `make
slice-signoff top-signoff`; the ECO targets are separate (`make eco1`,
`make slice-eco1-signoff top-eco1-signoff`).

**RTL freeze.** The RTL is frozen at commit ba0d099, the last commit that
changed `rtl/`. Release 1.1's RTL, model and bench changes are patches in
`eco/eco1`, which `make eco1-source` applies to a copy in `build/eco1/src`.
The bench's line and branch coverage (at least 90% of each, judged by the
sign-off command in CI) stays in CI for both releases.

## Targets and results

Every figure comes from the run of record of release 1.1 (the four levels
of one `make signoff`, commits 8ec6a35 and b845a22, `runs/eco_1_release_1_1.rst`) unless its row names another run;
release 1.0's figure follows where it differs. The SRAM macros are timed
by the kit's Liberty views.

| target | limit | measured |
| --- | --- | --- |
| core clock, setup, slow corner with 5% OCV | 8.68 ns, slack >= 0 | slice +0.361 ns (1.0: +0.360); top +0.221 ns (func, mbist), set by the scan inputs, +0.523 ns on functional paths in 1.0 (`runs/risk_3_functional_margin.rst`) |
| hold, all corners | slack >= 0 | slice +0.028 ns; top +0.033 ns (`axi_clk_out` in shift), +0.100 ns in func |
| shift mode (scan_clk 50 ns) | slack >= 0 | top setup +0.656 ns (1.0: +0.657), hold +0.033 ns |
| flat timing across both levels, three modes, extracted | slack >= 0 | setup +0.040 ns, hold +0.021 ns, as in 1.0 (shift setup +0.468 against +0.469 ns) |
| ECO, slice: metal only | no cell added, removed or moved | 0 added, removed, moved or resized, base layers unchanged, 9 nets rerouted (goal at most 9) |
| ECO, top: cells in free sites | no start cell moved | 3 added in fill sites, 0 removed, moved or resized, 14 nets rerouted (goal at most 14) |
| equivalence of each ECO netlist with the resynthesized patched RTL | proved | both levels, sign-off `equiv` |
| throughput | 8,192 cycles a tile | 8,192 (testbench workload) |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 (testbench, and gate-level at sign-off) |
| slice outline (goal) | 1,800,000 um2 | 2,109.6 x 850.5 um, 1,794,215 um2 |
| top outline (goal) | 8,890,000 um2 | 4,356.96 x 2,033.64 um, 8,860,488 um2, aspect ratio 2.14 |
| slice utilization, cells and macros over the core | 52% | 52.2% |
| channel between slices | 40 um | 39.84 um, no logic |
| scan chains | 1,000 flops, none across a partition | slice 4 x 630 or 631, top 466 and 404; all 18 shifted |
| MBIST and scan shift at speed, final netlist with back-annotated delays | MBIST as in RTL, every chain read back | both `mbist_fault` runs, the full `mbist` run (three MBIST runs around two tiles) and the scan shift of 18 chains pass at slow and fast on the release 1.1 netlist, 0 timing-check violations (`runs/eco_1_release_1_1.rst`); release 1.0: the full `mbist` run stopped at its 2 h limit |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | 0 places |
| antenna, strict deck on the merged GDS | ratio 200 | no marker |
| static IR drop | 1.5% a level, 3% in all | slice 0.099%, top 0.248% |
| power, workload at 115.2 MHz | | slice 55.6 mW, top 235.4 mW with four slices |
| size | about 17,000 cells a slice, 11,000 for the top's own logic | 32,235 and 1,663 synthesized cells (1.0: 31,826 and 1,670) |

**Planned size corrected.** At kernel length 16 the slice synthesizes to
about 31,800 cells and the top's own logic to about 1,700, against
estimates of 17,000 and 11,000, so the block is about 129,000 synthesized
cells rather than 79,000. The four 16 x 16 products of the correlation and
the four 16 x 12 products of the rotation serve one voxel a cycle and make
most of the slice, while the top's own logic is mostly its 870 spine and
register flops. Kernel length 8 gives a larger slice, because kernels then
come every 8 cycles and a second angle unit is needed.

## Closed and open

Closed in release 1.1: the zero bound and the identifier, by ECO on the
release 1.0 layouts, with the frozen RTL and flow untouched; the slice
change is metal-only and routes exactly its nine planned nets; the top's
three cells take fill sites and move nothing; both ECO netlists are proved
equivalent to the resynthesized patched RTL; the new bench cases fail on
the release 1.0 RTL and pass on 1.1 (`runs/eco_1_tests.rst`); the two
causes that 1.0 left open are traced (`runs/trace_1_open_causes.rst`), and
the first, zero-delay arcs in the at-speed cell models, is fixed with a
test in CI (`runs/atspeed_2_model_paths.rst`); the second, Metal3 coupling
on a BIST return net, is no defect.

Open, each with its reason where it is described:

- The release 1.0 at-speed records were made with cell models that gave
  some arcs no delay, and were not rerun; release 1.1's were made with the
  corrected models.
- The run of record of release 1.1 was started at commit 8ec6a35 and its
  clone was brought to b845a22 before the ECO levels' sign-off; the two
  commits between add only documents and the ECO levels' rows of
  `runs/signoff.csv`, which the sign-off command's record check reads.
- The top's ECO reroutes five neighbours of its new cells besides its nine
  planned nets, three of which crossed the new cells' sites; the router has
  no way to hold them.
- The rtl check proves every compare point of the slice but the 34 Horner
  registers of the sine and cosine unit, which rest on 64 random runs of
  20,000 cycles. No setting of the project's synthesis closed the gap
  (`doc/checks.rst`, Equivalence with the RTL).
- Two mutants survive that no test of the specification can catch, and two
  more are argued equivalent by simulation, not by proof
  (`doc/testbench.rst`). The patched bench catches the same share.
- The CORDIC proof did not reproduce, within its 900 s limit, the failure
  that an earlier hand run reported on a changed ATAN entry
  (`doc/testbench.rst`).
- The at-speed runs use Icarus Verilog, which does not execute the cell
  models' timing checks; the project's own checkers stand in for them, with
  the SDF's limits (`doc/checks.rst`, At-speed gate-level runs).
- The routers' results depend on the thread count, which is why it is
  pinned. A build at another count is not a run of record.
- Density fill is left to the chip, and the block's own fill reaches the
  minimum only on Metal4 and above.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's tests, the unit proofs, the at-speed checker and
cell-path tests, the sign-off command's lock, design, bench, coverage and
mutation checks on both levels of both releases (release 1.1's on the
patched copy that `make eco1-source` writes), the slice flow through
placement with its floorplan and scan checks and `signoff run --early`, the
slice views, and the top flow through placement with its own checks and
early run. A clean clone of commit 6f616b8 with an empty HOME passed `.ci/run` in
1,160 s on 8 threads.

`make signoff` builds both levels of release 1.0 from their sources to GDS,
applies the two ECOs of release 1.1 to their final databases, runs the
sign-off command on all four levels, the project's own checks on both
releases and the hand-off views of both with their checks; it took
108 minutes with THREADS=6 in the run of record of release 1.1.
Every layout stage runs at `LAYOUT_THREADS`, fixed at 8 in the Makefile,
because the placers' and routers' results follow the thread count; THREADS
sets only the sign-off runs and the checks. `make release` then runs the
release bars of all four levels. Other targets: `make eco1` (the ECO
levels' layouts and views), `make eco1-checks` (the own checks on release
1.1), `make views-eco1`, `make atspeed-eco1` (the at-speed runs on release
1.1), `make eco1-cases-on-base` (the new bench cases against the release
1.0 RTL, which must fail), `make check-own` (the own
checks), `make views` and `make handoff-checks` (the hand-off views,
`doc/handoff.rst`), `make risks` (timing records of test logic on the
memory paths, the BIST bus and the functional margin), `make proofs`,
`make density`, `make atspeed` (MBIST and scan shift on the final netlist
with back-annotated delays, hours), and the stage targets of each level (`make slice-place`,
`make top-stitch` and so on). The own checks are described in
`doc/checks.rst`.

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
| `constraints/` | SDC of each level by mode |
| `flow/` | synthesis configuration and Tcl stages of each level (release 1.0) |
| `eco/` | release 1.1: RTL, model and bench patches, ECO plans and stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
