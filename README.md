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

![Routed top of top run 6: four slices around the spine](runs/mce_top_6_final_small.png)

**Status: release 1.0.** The run of record is one `make signoff` from a
clean checkout of commit 93dec7a with an empty `build` folder: slice run 10
and top run 6, recorded in `runs/record_1_clean_checkout.rst`. It gives
SIGNOFF PASS on `mce_slice` (30 checks) and `mce_top` (31 checks) against
the specification's limits and outline goals, every own check passes, and
`signoff run --release` passes on both levels. Release 1.0 is the commit
that adds this paragraph. No commit after 93dec7a changes the RTL, the
constraints, the designs, the sign-off configurations or a layout stage, so
its layouts and views are those of the run of record. `signoff/pending`
holds no open item.

**RTL freeze.** The RTL is frozen at commit ba0d099, the last commit that
changed `rtl/`. A later RTL change needs a reason from a report, a review or
a failing test, and the bench's line and branch coverage (at least 90% of
each, judged by the sign-off command in CI) stays in CI.

## Targets and results

Every figure comes from the run of record (slice run 10, top run 6, commit
93dec7a) unless its row names another run. The SRAM macros are timed by the
kit's Liberty views.

| target | limit | measured |
| --- | --- | --- |
| core clock, setup, slow corner with 5% OCV | 8.68 ns, slack >= 0 | slice +0.360 ns; top +0.221 ns (func, mbist), set by the scan inputs, +0.523 ns on functional paths |
| hold, all corners | slack >= 0 | slice +0.028 ns; top +0.033 ns (`axi_clk_out` in shift), +0.100 ns in func |
| shift mode (scan_clk 50 ns) | slack >= 0 | top setup +0.657 ns, hold +0.033 ns |
| flat timing across both levels, three modes, extracted | slack >= 0 | setup +0.040 ns, hold +0.021 ns |
| throughput | 8,192 cycles a tile | 8,192 (testbench workload) |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 (testbench, and gate-level at sign-off) |
| slice outline (goal) | 1,800,000 um2 | 2,109.6 x 850.5 um, 1,794,215 um2 |
| top outline (goal) | 8,890,000 um2 | 4,356.96 x 2,033.64 um, 8,860,488 um2, aspect ratio 2.14 |
| slice utilization, cells and macros over the core | 52% | 52.2% |
| channel between slices | 40 um | 39.84 um, no logic |
| scan chains | 1,000 flops, none across a partition | slice 4 x 630 or 631, top 466 and 404; all 18 shifted |
| MBIST and scan shift at speed, final netlist with back-annotated delays | MBIST as in RTL, every chain read back | `mbist_fault` (bit 7 and mask f7f) and the scan shift of 18 chains pass at slow and fast; the full `mbist` run (three MBIST runs around two tiles) was stopped at its 2 h limit at both corners, a listed miss (`runs/atspeed_1_record.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | 0 places |
| antenna, strict deck on the merged GDS | ratio 200 | no marker |
| static IR drop | 1.5% a level, 3% in all | slice 0.099%, top 0.248% |
| power, workload at 115.2 MHz | | slice 55.6 mW, top 235.4 mW with four slices |
| size | about 17,000 cells a slice, 11,000 for the top's own logic | 31,826 and 1,670 synthesized cells |

**Planned size corrected.** At kernel length 16 the slice synthesizes to
about 31,800 cells and the top's own logic to about 1,700, against
estimates of 17,000 and 11,000, so the block is about 129,000 synthesized
cells rather than 79,000. The four 16 x 16 products of the correlation and
the four 16 x 12 products of the rotation serve one voxel a cycle and make
most of the slice, while the top's own logic is mostly its 870 spine and
register flops. Kernel length 8 gives a larger slice, because kernels then
come every 8 cycles and a second angle unit is needed.

## Closed and open

Closed in the run of record: the layout thread count is pinned in the
Makefile; the top is built on the views of the slice that its GDS merges;
every repair and report session of the top's flow loads one corner, as
sign-off does; both abstracts give their pins' antenna gate and diffusion
areas; the unit proofs run in CI; metal density was run once on filled
copies of both levels (`runs/density_1_filled_copies.rst`, where Activ and
Metal1 to Metal3 stay under the kit's minimum density, which is no limit
for a block); the hand-off views are complete (`doc/handoff.rst`).

Open, each with its reason where it is described:

- The rtl check proves every compare point of the slice but the 34 Horner
  registers of the sine and cosine unit, which rest on 64 random runs of
  20,000 cycles. No setting of the project's synthesis closed the gap
  (`doc/checks.rst`, Equivalence with the RTL).
- Two mutants survive that no test of the specification can catch, and two
  more are argued equivalent by simulation, not by proof
  (`doc/testbench.rst`).
- The CORDIC proof did not reproduce, within its 900 s limit, the failure
  that an earlier hand run reported on a changed ATAN entry
  (`doc/testbench.rst`).
- The bench's full `mbist` run on the back-annotated netlist, about 32,000
  cycles at a few cycles a second in Icarus, was stopped at its 2 h limit at
  both corners without a verdict, so it stands as failed. Its first MBIST run
  finished in 5,144 cycles with no error, and both `mbist_fault` runs pass
  (`runs/atspeed_1_record.rst`).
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

It runs the model's tests, the unit proofs, the sign-off command's lock,
design, bench and mutation checks on both levels, the slice flow through
placement with its floorplan and scan checks and `signoff run --early`, the
slice views, and the top flow through placement with its own checks and
early run. It took 709 s on 8 threads from a clean clone of commit 17af150,
with an empty HOME.

`make signoff` builds both levels from their sources to GDS, runs the
sign-off command on each, the project's own checks and the hand-off views
with their checks; it took 77 minutes with THREADS=6 in the run of record.
Every layout stage runs at `LAYOUT_THREADS`, fixed at 8 in the Makefile,
because the placers' and routers' results follow the thread count; THREADS
sets only the sign-off runs and the checks. `make release` then runs the
release bars of both levels. Other targets: `make check-own` (the own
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
| `flow/` | synthesis configuration and Tcl stages of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
