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

![Routed top: four slices around the spine](runs/mce_top_3_final_small.png)

**Status: not signed off.** The slice gives SIGNOFF PASS (slice run 6,
recorded in `runs/signoff.csv`). The top is routed and its timing passes in
every mode and corner, but antenna (four output-buffer nets) and one diode
pin's slew are open, and its whole run with DRC has not finished yet. Flat
timing across both levels misses by 2 ps of setup and 22 ps of hold on the
slice reset. The open items, with their figures, stand in `signoff/pending`.
The RTL is not frozen yet, since the slice reset path calls for one more
register stage.

## Targets and results

Figures come from the sign-off command's runs on the routed databases of
slice run 6 and top run 3 (records in `runs/`), built from the flow scripts
of commits 26d759c (slice) and ac75704 (top), unless a row says otherwise. The SRAM macros are timed by the kit's Liberty
views.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup, slow corner with 5% OCV | 8.68 ns, slack >= 0 | slice +0.447 ns, top +0.718 ns (func, mbist) | slice 6, top 3 |
| hold, slow and fast corners | slack >= 0 | slice +0.034 ns, top +0.023 ns | slice 6, top 3 |
| shift mode (scan_clk 50 ns) | slack >= 0 | top setup +1.440 ns, hold +0.030 ns | top 3 |
| throughput | 8,192 cycles a tile | 8,192 | testbench workload |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) | testbench workload |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 | testbench mbist |
| slice utilization | 52% | 49.3% | slice 6 |
| channel between slices | 40 um | 39.84 um, no logic | top 3 |
| scan chains | 1,000 flops, none across a partition | slice 4 x about 630, top 466 and 404 | CI placement, top 2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for 50 um | 0 places | top 3 |
| static IR drop | 1.5% a level, 3% in all | slice 0.088%, top 0.25% | slice 6, top 3 |
| flat timing, three modes, extracted | no negative slack | setup -0.002 ns, hold -0.022 ns (slice reset) | own check |
| slice size | about 17,000 cells | 26,394 cells without buffers (32,570 with) | slice 6 |
| top's own logic | about 11,000 cells | 1,670 | top 2 |

The slice's routed database was synthesized from the RTL before the SRAM
wrapper was given `keep_hierarchy`; the sign-off command's RTL comparison
passes between that layout and the current RTL. A rebuild from this commit
gives the wrapper's registers apart.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's tests, the sign-off command's lock, design, bench and
mutation checks on both levels, the slice flow through placement with its
floorplan and scan checks and `signoff run --early`, the slice views, and the
top flow through placement with its own checks and early run. It took 13 minutes on 8 threads from a clean clone of commit a7eafc7.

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
