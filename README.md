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

![Routed top: four slices around the spine](runs/mce_top_4_final_small.png)

**Status: signed off.** The slice gives SIGNOFF PASS (slice run 9) and the
top SIGNOFF PASS (top run 5), each recorded in `runs/signoff.csv`. The
project's own checks pass on the final layouts: flat timing across both
levels in all three modes at the slow and fast corners, the scan shift
through all 18 chains, the four-state reset simulation, the IR-drop split,
the strict antenna deck, the slice utilization, the channel width and the
TopMetal2 spacing. `signoff/pending` holds no open item.

**RTL freeze.** The RTL is frozen at commit ba0d099, the last commit that
changed `rtl/`. The first full pass called for no RTL change: the flat timing
misses of top run 3 were closed in the top's flow. A later RTL change needs a
reason from a report, a review or a failing test, and the bench's line and
branch coverage (at least 90% of each, judged by the sign-off command in CI)
stays in CI.

## Targets and results

Figures come from the sign-off command's whole runs on slice run 9 and top
run 5 (records in `runs/`; top run 5 is run 4 with one antenna diode added
by ECO), built from the flow scripts as of commit a3ce457 and the top's
antenna ECO stage, unless a row says otherwise. The SRAM macros are timed by the kit's Liberty
views.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with 5% OCV | 8.68 ns, slack >= 0 | slice +0.360 ns, top +0.208 ns (func, mbist) | slice 9, top 5 |
| hold, all corners | slack >= 0 | slice +0.028 ns, top +0.086 ns (fast) | slice 9, top 5 |
| shift mode (scan_clk 50 ns) | slack >= 0 | top setup +0.924 ns, hold +0.086 ns | top 5 |
| flat timing across both levels, three modes, extracted | slack >= 0 | setup +0.034 ns, hold +0.021 ns | own check on slice 9 and top 5 |
| throughput | 8,192 cycles a tile | 8,192 | testbench workload |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) | testbench workload |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 | testbench mbist, and gate-level at sign-off |
| slice utilization, cells and macros over the core | 52% | 52.1% | slice 9 |
| slice outline | | 2,109.6 x 850.5 um (1.794 mm2) | slice 9 |
| top outline | | 4,356.96 x 2,033.64 um (8.861 mm2) | top 5 |
| channel between slices | 40 um | 39.84 um, no logic | top 5 |
| scan chains | 1,000 flops, none across a partition | slice 4 x 630, top 466 and 404 | slice 9, top 5 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | 0 places | top 5 |
| antenna, strict deck on the merged GDS | ratio 200 | no marker (one gate at 203.4 before the ECO) | top 5 |
| static IR drop | 1.5% a level, 3% in all | slice 0.099%, top 0.248% | slice 9, top 5 |
| power, workload at 115.2 MHz | | slice 55.6 mW, top 235.5 mW with four slices | slice 9, top 5 |
| slice size | about 17,000 cells | 31,826 synthesized cells | slice 9 |
| top's own logic | about 11,000 cells | 1,670 synthesized cells | top 5 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's tests, the sign-off command's lock, design, bench and
mutation checks on both levels, the slice flow through placement with its
floorplan and scan checks and `signoff run --early`, the slice views, and the
top flow through placement with its own checks and early run. It took 13 minutes (770 s) on 8 threads from a clean clone of commit 6a3bf1d, with an empty HOME.

Other targets: `make slice-place`, `make slice-views`, `make top-stitch`,
`make signoff` (not in CI) for the whole build of both levels to GDS with
the sign-off command and the project's own checks on each, `make check-own`
for the own checks alone, and `make views` for the hand-off views. A whole
`make signoff` from a clean checkout takes about three hours on 8 threads,
most of it in the slice's detailed routing and the two sign-off runs. The
routers' results depend on the thread count. The layouts of record were made
with 8 threads up to the slice's placement and 6 from its clock tree on
(slice runs 8 and 9), and with 4 threads and 8 for routing at the top (top
run 4) and 8 for its antenna ECO (top run 5), so `make signoff THREADS=8` can give slightly different
layouts from these.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys, the IHP SG13G2 kit under
`$PDK_ROOT`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy and
pytest.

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
