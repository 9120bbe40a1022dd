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

![Placed top: four slices around the spine](runs/mce_top_2_placement.png)

**Status: not signed off.** Both levels are synthesized and placed at the
full size and the core clock of 8.68 ns. Clock trees, routing, GDS and the
sign-off runs are the next work. The open items stand in `signoff/pending`
and `tb/pending`.

## Targets and results

Figures at placement are estimates: ideal clocks, placement parasitics, slow
corner only. Each figure names the run that gave it (records in `runs/`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at the slow corner | 8.68 ns, WNS >= 0 | slice WNS -0.12 ns, top +0.56 ns at placement | mce_slice 3, mce_top 2 |
| throughput | 8,192 cycles a tile | 8,192 | testbench workload |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) | testbench workload |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 | testbench mbist |
| slice utilization | 52% | 47.4% at placement, before tree and repair | mce_slice 3 |
| channel between slices | 40 um | 39.84 um | mce_top 2 |
| scan chains | 1,000 flops, none across a partition | slice 4 x about 630, top 466 and 404 | mce_slice 3, mce_top 2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | 0 violations | mce_top 2 |
| static IR drop | 1.5% a level, 3% in all | not measured yet | |
| flat timing, three modes, extracted | no negative slack | not run yet | |
| slice size | about 17,000 cells | 26,400 cells without buffers (32,570 with) | mce_slice 3 |
| top's own logic | about 11,000 cells | 1,670 | mce_top 2 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's tests, the sign-off command's lock, design, bench and
mutation checks on both levels, the slice flow through placement with its
floorplan and scan checks and `signoff run --early`, the slice views, and the
top flow through placement with its own checks and early run. It takes about
15 minutes on 8 threads.

Other targets: `make slice-place`, `make slice-views`, `make top-stitch`,
and `make signoff` (not in CI) for the whole build and sign-off of both
levels.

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
