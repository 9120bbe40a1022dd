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

**Status: release 1.3.** Release 1.3 hands over the 120 MHz grade of
release 1.2 again, with timing views that a chip can time against without
being kinder than the block's netlist. No layout changed: the final DEF and
the netlists of all six levels equal those of release 1.2's run of record
byte for byte. Every input pin of both levels has a transition budget by
corner, and the views time their check arcs at the budget's edges. The
slice views are written in context, from the transitions that the built top
gives each slice pin, with output arcs over clk's transition; the grade's
top is signed off on them. The top views come as a max and min pair by
corner, and the parent check holds every port class to 5 ps against the
top's sign-off and flat timing with no allowance
(`runs/release_13_views.rst`).
The run of record of release 1.3 is one `make signoff THREADS=4` in a
clean clone of commit 8df349d with an empty build folder and an empty HOME.
In 6,405 s it built and signed off all six levels with the release bars,
and all six give SIGNOFF PASS. Every own check passes on the three
releases, the new transition budget check and the grade's parent check at
5 ps included, and make ended with success.

**Releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1.** Every delivered release had
two faults at its reset interfaces: a core reset during an MBIST run
lowered BIST_EN at all 12 macros in the cycle after a BIST operation,
against the macro datasheet's guard rule, and BVALID and RVALID could stay
high at up to two `axi_clk_out` edges with `axi_aresetn` low, against AXI4.
These releases mend both by one ECO (`eco/reset`) on the routed databases
of releases 1.0, 1.1 and 1.2 that the same make run builds: in each collar
two flops without reset hold BIST_EN for two idle cycles after the enable
(12 cells a slice), and the AXI reset pin gates both valids beside their
pins (13 or 14 cells in the top). Release 1.3.1 is release 1.2.1 with the
views of release 1.3 (Gauze-MCE specification, section Releases 1.0.1 to
1.3.1). The new reset cases fail on the RTL of releases 1.0 and 1.1 and
pass with the mend (`make reset-cases-on-base`). All six levels give SIGNOFF
PASS with `--record`, without the release bars, on layouts that keep every
cell, pin and the outline of their base in place (`runs/reset_1_releases.rst`). The
grade's reset path from pin to pin leaves +0.023 ns against its 0.533 ns,
now the grade top's worst setup. Their hand-off views are built (`make
views-reset`, `views-eco1_reset`, `views-120mhz_reset`), and the slice
budgets at the four placements and the parent check pass on all three.
On the sign-off netlists of releases 1.0.1 and 1.2.1 with back-annotated
delays, both `mbist_fault` runs and the shift of all 18 chains pass at slow
and fast (`make atspeed-reset`, `make atspeed-120mhz_reset`). There is no
run of record of these releases yet.

**Release 1.4, in progress.** Release 1.4 is a pin-compatible low-power
derivative of release 1.1 (`mce_slice_low_power`, `mce_top_low_power`),
whose three arrays a slice are each split into two single-port 256-word
banks, 24 RM_IHPSG13_1P_256x32_c2_bm_bist in all, behind a banked wrapper
with a one-entry write buffer (Gauze-MCE specification, section Release 1.4
derivative). Its RTL, bench and model changes are files and patches in
`lowpower/` on the release 1.1 sources, the wrapper's port schedule is
proved by SBY for every request sequence that the specification allows, and
both levels are laid out in release 1.0's outline with the grade's stage
scripts at 8.68 ns. Its own RTL carries the same reset mends. Slice run 7, with one diode added by
ECO beside a bank's address pin for the strict antenna deck, gives SIGNOFF
PASS without the release bars at 46.19 mW against its goal of 50.0 mW. Top
run 7, with a delay cell added by ECO in front of the pickup register of
`u_slice0/vout_data[46]`, gives SIGNOFF PASS on the slice views in context,
with the block at 198.29 mW against 212.0 mW (`runs/lowpower_8_reset_mends.rst`,
`runs/lowpower_9_budget_eco.rst`). Its hand-off views carry the AXI reset
arc late and early, and their parent check passes. The release is not
declared: the check of the slice's port budgets at its four placements
fails on 15 east-slice maxima at slow (the top's hold repair, aimed at the
slice's output budget from placement estimates, overshoots there), and no
run of record has been made.

**Release 1.2** adds the 120 MHz speed grade: the
release 1.1 function with core_clk at 8.333 ns and the AXI4-Lite clock at
16.666 ns, laid out anew in release 1.0's outline, pin positions, pin order
and macro placement, so that it drops into the same chip floorplan. Its
levels are `mce_slice_120mhz` and `mce_top_120mhz`. They run release 1.0's
stage scripts in a make of their own (`flow/grade_120mhz.mk`), whose inputs
differ only in the core period, the build folders, the release 1.1 sources
and three stage settings that releases 1.0 and 1.1 leave unset: sign-off's
capacitance scale by corner in every estimate and extraction, a 10% antenna
margin in the slice, and slice views whose check arcs carry the derates.
The constraints take the period from one place (`constraints/grade.tcl`).
No RTL change was needed. Its run of record is one `make signoff THREADS=4`
in a clean clone of commit 52da2c3 with an empty build folder and an empty
HOME (`runs/grade_120_record.rst`). In 6,219 s it built and signed off all
six levels, each with the release bars, and all six gave SIGNOFF PASS. The
gate-level runs on the grade's final netlist pass at both corners. The
earlier run of record of release 1.2 (commit 672f32e, 6,342 s) stands as a
failed run: the strict antenna deck marked one slice gate at 200.2 against
200.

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
top-120mhz-signoff` and `make views-120mhz` (1.2 and 1.3; the top's
sign-off builds the slice views in context first).

**Reset faults of releases 1.0 to 1.3 as delivered.** A chip that keeps
one of the delivered layouts keeps both faults, so it must not assert
`core_rst_n` while MBIST_STATUS reads running, and its master must ignore
BVALID and RVALID while it is in reset. Neither restores the rule that it
works around, and a new chip takes a mended release (Gauze-MCE integration
notes, section Resets).

**RTL freeze.** The RTL is frozen at commit ba0d099, the last commit that
changed `rtl/`. Release 1.1's RTL, model and bench changes are patches in
`eco/eco1`, which `make eco1-source` applies to a copy in `build/eco1/src`,
and the reset mends' RTL and bench changes are patches in `eco/reset`, which
`make reset-source` applies to copies of releases 1.0 and 1.1 in
`build/reset/src` and `build/eco1_reset/src`.
The bench's line and branch coverage (at least 90% of each, judged by the
sign-off command in CI) stays in CI for both releases.

## Targets and results

Release 1.1's figures come from its run of record (commits 8ec6a35 and
b845a22, `runs/eco_1_release_1_1.rst`), the grade's from the run of record of
release 1.2 (commit 52da2c3, `runs/grade_120_record.rst`) and, where a cell
names release 1.3, from that release's run of record (commit 8df349d,
`runs/release_13_views.rst`), whose layouts are release 1.2's byte for byte.
Release 1.1's flat figures come from the flat check run again on the sign-off
folders of its run of record (`runs/grade_120_trace.rst`). Standard cells are
timed with the sign-off command's Liberty, the ORFS platform's sg13g2_stdcell
revision 0.1.3, and the SRAM macros with the kit's Liberty views. On the
kit's revision 0.1.4, release 1.1 gives flat setup +0.040 ns and hold +0.021
ns (run of record, commits 8ec6a35 and b845a22,
`runs/eco_1_release_1_1.rst`), and release 1.0 the same (run of record,
commit 93dec7a, `runs/record_1_clean_checkout.rst`). No other release was
timed on it, though the at-speed runs of every release take their
back-annotated delays from it.

| target | limit | release 1.1, 115.2 MHz | releases 1.2 and 1.3, 120 MHz |
| --- | --- | --- | --- |
| core clock period | | 8.68 ns | 8.333 ns |
| setup, slow corner with 5% OCV | slack >= 0 | slice +0.361 ns; top +0.221 ns (func, mbist, scan inputs into a slice) | slice +0.442 ns; top +0.395 ns in 1.2 (same path, through the derated slice view), +0.425 ns in 1.3 (through the slice view in context) |
| hold, all corners | slack >= 0 | slice +0.028 ns; top +0.033 ns (`axi_clk_out` in shift) | slice +0.065 ns; top +0.057 ns (shift, fast) |
| shift mode (scan_clk 50 ns) | slack >= 0 | top setup +0.656 ns | top setup +0.871 ns |
| flat timing across both levels, three modes, extracted | slack >= 0 | setup +0.111 ns, hold +0.033 ns | setup +0.442 ns, hold +0.057 ns |
| throughput | 8,192 cycles a tile | 8,192 (71.1 us) | 8,192 (68.3 us) |
| latency, last emission, gap-free | 60 cycles | 50 (slice 46, top 4) | 50 |
| MBIST March C- over 12 macros | 8,000 cycles | 5,144 | 5,144 |
| slice outline (goal) | 1,800,000 um2 | 2,109.6 x 850.5 um, 1,794,215 um2 | the same, pins and macros equal (`make floorplan-120mhz`) |
| top outline (goal) | 8,890,000 um2 | 4,356.96 x 2,033.64 um, 8,860,488 um2 | the same, pins and slices equal |
| slice utilization | 52% | 52.2% | 52.9% |
| channel between slices | 40 um | 39.84 um, no logic | 39.84 um, no logic |
| scan chains | 1,000 flops | slice 4 x 630 or 631, top 466 and 404; all 18 shifted | 18 chains of 10,954 flops, longest 631; all shifted |
| MBIST and scan shift at speed, final netlist with back-annotated delays | MBIST as in RTL, every chain read back | all pass at slow and fast, 0 timing-check violations | both `mbist_fault` runs, the shift of 18 chains and the full `mbist` run at 8.333 ns (three MBIST runs around two tiles, about 32,800 cycles) pass at slow and fast, 0 violations after reset (`runs/grade_120_record.rst`) |
| hand-off views in a parent, against sign-off and flat timing | kinder by a few ps at most | 5 ps on every port class but scan (0.176 ns setup, 0.202 ns hold) and AXI4-Lite handshake hold (0.166 ns), at slow | 1.2: 5 ps on every port class but scan (0.103 ns setup, 0.079 ns hold) and AXI4-Lite handshake hold (0.171 ns), at slow; 1.3: 1.5 ps at most on every port class at every corner, no allowance (`runs/release_13_views.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um | 0 places | 0 places |
| antenna, strict deck on the merged GDS | ratio 200 | no marker | no marker; no slice gate above 176.4 in OpenROAD's checker |
| static IR drop | 1.5% a level, 3% in all | slice 0.099%, top 0.248% | slice 0.084%, top 0.262% |
| power, workload | | slice 55.6 mW, top 235.4 mW | slice 58.7 mW, top 248.8 mW |
| size, synthesized cells | | 32,235 and 1,663 | 32,235 and 1,663; slice 34,273 placed cells |

**Planned size corrected.** At kernel length 16 the slice synthesizes to
about 31,800 cells and the top's own logic to about 1,700, against
estimates of 17,000 and 11,000, so the block is about 129,000 synthesized
cells rather than 79,000. The four 16 x 16 products of the correlation and
the four 16 x 12 products of the rotation serve one voxel a cycle and make
most of the slice, while the top's own logic is mostly its 870 spine and
register flops. Kernel length 8 gives a larger slice, because kernels then
come every 8 cycles and a second angle unit is needed.

### Releases 1.0.1 to 1.3.1, figures

From the sign-off runs of `runs/reset_1_releases.rst`, none of them a run of
record. Release 1.3.1's views are release 1.2.1's layouts with release 1.3's
view flow.

| target | limit | 1.0.1 | 1.1.1 | 1.2.1 and 1.3.1 (120 MHz) |
| --- | --- | --- | --- | --- |
| setup, slow corner with 5% OCV | slack >= 0 | slice +0.357 ns, top +0.218 ns | slice +0.357 ns, top +0.218 ns | slice +0.442 ns, top +0.023 ns (axi_aresetn to s_axi_rvalid) |
| hold, all corners | slack >= 0 | slice +0.036 ns, top +0.037 ns | slice +0.036 ns, top +0.032 ns | slice +0.065 ns, top +0.058 ns |
| AXI reset pin to BVALID and RVALID | one core period less 7.8 ns | 0.523 ns of 0.88 ns | 0.523 ns of 0.88 ns | 0.510 ns of 0.533 ns |
| cells added by the ECO | | slice 12, top 13 | slice 12, top 13 | slice 12, top 14 |
| slice utilization | 52% | 52.2% | 52.2% | 53.0% |
| static IR drop | 1.5% a level | slice 0.099%, top 0.248% | slice 0.099%, top 0.248% | slice 0.084%, top 0.262% |
| power, workload | | slice 55.67 mW, top 235.56 mW | slice 55.67 mW, top 235.56 mW | slice 58.79 mW, top 249.00 mW |
| MBIST core reset and AXI reset cases | fail before, pass after | pass (RTL and sign-off gatesim) | pass | pass at 8.333 ns |
| MBIST and scan shift at speed, final netlist with back-annotated delays | MBIST as in RTL, every chain read back | both `mbist_fault` runs and the shift of 18 chains pass at slow and fast | not run | the same as 1.0.1, at 8.333 ns |

The project's own checks pass on all three mended layouts (`make
reset-checks`): flat timing across both levels in three modes (setup
+0.108, +0.108 and +0.023 ns, hold +0.037, +0.032 and +0.058 ns), the IR
split, the scan shift of 18 chains of 10,978 flops (longest 636), the
four-state check, the slice's floorplan and chains, TopMetal2 spacing, the
channel and the strict antenna deck on the merged GDS (no marker).

### Release 1.4 derivative, figures so far

Each figure names its run: slice run 7 and top run 7 with the budget ECO
(`runs/lowpower_8_reset_mends.rst`, `runs/lowpower_9_budget_eco.rst`), with
the reset mends, unless it names top run 6
(`runs/lowpower_7_clock_leaves.rst`). None is from a run of record.

| target | limit | derivative |
| --- | --- | --- |
| workload power, slice | 50.0 mW | 46.19 mW (slice run 7; release 1.1 55.63 mW) |
| workload power, block | 212.0 mW | 198.28 mW (top run 7; release 1.1 235.4 mW) |
| setup and hold, top sign-off | slack >= 0 | +0.270 and +0.103 ns (top run 7, slice views in context) |
| AXI reset pin to BVALID and RVALID | 0.88 ns (one core period less the output budget) | 0.478 and 0.471 ns, slack +0.402 and +0.409 ns (top run 7, `make pin-gates-lowpower`) |
| antenna, strict deck on the merged GDS | ratio 200 (220 may stand) | no marker (top run 7, after the slice's ECO diode; 243.3 before it) |
| static IR drop, top | 1.5% | 0.2135% (top run 7) |
| slice port budgets at the four placements in the top | within the budget | not met: at slow, 15 maxima of the east slices' vout_data over 2.2 ns, up to 2.807 ns; every minimum holds (top run 7 with the budget ECO; top run 6: 120 maxima, up to 2.811 ns) |
| hand-off views in a parent | 5 ps, no allowance | pass, the AXI reset arc late and early (top run 7 with the budget ECO) |
| setup and hold, slice sign-off | slack >= 0 | +0.461 and +0.053 ns (slice run 7) |
| slice utilization | 42% to 47% | 46.1% (slice run 7) |
| static IR drop, slice | 1.5% | 0.117% (slice run 7) |
| MBIST March C- over 24 banks | 8,000 cycles | 2,584 (bench) |
| latency and throughput | 60 cycles, 8,192 cycles a tile | 50 and 8,192 (bench) |
| write buffer use | none gap-free | 0 waits on the workload, 4,452 on the gaps run (`make lowpower-bank-checks`) |

## Closed and open

Closed in release 1.3: transition budgets for every input pin of both
levels, by corner, in the integration notes, with a check of every slice
pin in the built top (`make check-transitions-120mhz`); slice views in
context, whose check arcs take the budget's edges and whose output arcs
follow clk's transition, and the grade's top signed off on them; top views
as a max and min pair; a parent check that reads the pair, compares its
files and fails a port class with a check in flat timing and none in the
parent, with no class allowance for the grade; the pending item of release
1.2's views (`runs/release_13_views.rst`).

Closed in release 1.2: the 120 MHz grade, signed off at both levels in
release 1.0's outline, pins and macro placement, with every own check of
release 1.1 run on it; one set of SDC by mode for both grades, whose
release 1.0 effective constraints are unchanged in every mode; the flat
check's 0.32 ns against the slice's sign-off, traced to the Liberty files
it read (`runs/grade_120_trace.rst`); the forecast by path class
(`runs/grade_120_forecast.rst`); two closure stages that mend only what
misses (`runs/grade_120_closure.rst`); the grade slice's antenna margin of
10%, which left no gate above 176.4 and no marker of the strict deck
(`runs/grade_120_antenna_margin.rst`); sign-off's capacitance scale in every
stage of the grade's flow, after which the flow's worst setup equals
sign-off's within 2 ps on the slice and exactly on the top
(`runs/grade_120_capacitance.rst`); timing views whose check arcs carry the
5% derates, top views at sign-off's input transitions, and a parent check
that judges the sign of each difference against sign-off and flat timing
at 5 ps (`runs/grade_120_view_trace.rst`); hand-off folders that hold each
mode and corner's effective SDC from sign-off and read no file outside
themselves (`doc/integration.rst`, Files read by the chip).

Closed in releases 1.0.1 to 1.3.1: the two reset faults of every delivered
release, mended by one ECO on each release's routed databases, with tests
that fail on the delivered RTL and pass on the mended one, and six levels
signed off with their bases' limits (`runs/reset_1_releases.rst`).

Open, each with its reason where it is described:

- Releases 1.0.1 to 1.3.1: no run of record. With back-annotated delays
  only the two `mbist_fault` runs and the scan shift were run, on releases
  1.0.1 and 1.2.1; the full `mbist` run and the reset cases were not, and
  release 1.1.1 had none. Sign-off's gatesim runs every bench case on each
  netlist without delays. The grade's reset path leaves +0.023 ns at slow.

- Release 1.4: the slice's port budgets at its four placements in the
  derivative's top (`make views-lowpower`) fail at slow on 15 outputs of
  the east slices over their 2.2 ns maximum (up to 2.807 ns), in each mode
  (top run 6: 120 maxima, up to 2.811 ns). The top's hold stage repairs each
  slice output to the slice's output budget, but from placement estimates
  that put the east pickup registers' clocks far later than sign-off does,
  so it adds more delay than needed. A hold ECO on the routed top with
  sign-off's parasitics, which takes delay out, is the next attempt
  (`runs/lowpower_7_clock_leaves.rst`). The one minimum that read under its
  budget on top run 7 holds since the budget ECO
  (`runs/lowpower_9_budget_eco.rst`).
- Release 1.4: no run of record yet. On the sign-off netlists of slice
  run 7 (after its ECO) and top run 7 before the budget ECO, with
  back-annotated delays, the two `mbist_fault` runs (bank 15 and the mask
  ff7fff) pass at slow and fast, with no timing-check violation after the
  resets are released, and the shift of all 18 chains (1,512 cycles at
  50 ns) passes at both corners; they were not run again after the budget
  ECO. In the shift runs the timed bank model reports at all 24 banks that
  its pin checks never armed, which was not traced. The full `mbist` run
  stopped at its 5,400 s limit at both corners on run 6 without the bench's
  verdict, after its first MBIST run had reported 2,584 cycles, and was not
  run on run 7; it is a listed miss until it runs to its end (the grade's
  took longer than that). The reset cases run without delays only, in
  sign-off's gatesim check on both netlists.
- Release 1.4: the logic that the banks add (the wrappers' registers, the
  wider clock tree and the spread floorplan's repair buffers) costs 5.0 mW
  a slice against its budget of 0.2 mW; the smaller clock leaves, not a
  smaller wrapper, pay for it (`runs/lowpower_3_slice_run.rst`,
  `runs/lowpower_7_clock_leaves.rst`).
- Release 1.4: one mutant of the derivative's slice survives the bench (a
  write buffer kept full after it drains) and is caught only by the
  wrapper's proof (`doc/testbench.rst`).
- The release 1.3 views are pessimistic where a budget's edge lies far from
  the edge in place: a parent's slacks are up to 0.069 ns below the top's
  sign-off on the stream ports and 0.27 ns on the AXI4-Lite ports at slow,
  and the top's sign-off through the slice views is up to 0.095 ns below
  flat timing on hold at the stream inputs. The smallest edges cannot be
  carried in Liberty, so a chip must hold them itself.
- The slice views in context are exact only within their budget, which is
  measured in this top. A chip that places the slice itself must hold its
  pins within the same transitions (`mce_slice_transitions.csv`).
- Releases 1.0, 1.1 and 1.2 keep the views their chips were closed on,
  which are kinder than flat timing at the scan ports and the AXI4-Lite
  handshake outputs; their integration notes give the optimism by port
  class, and a new chip takes release 1.3's views.
- The slice stages read their SDC before the SPEF, so their port budgets
  count from a register chosen without wire parasitics; on the slice this
  moved the worst setup by less than 10 ps, and changing it would move
  release 1.0's hold ECO.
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
checks of both grade levels and of the tops of releases 1.0.1 and 1.1.1 (on
the copies that `make reset-source` writes), the slice flow through placement with its
floorplan and scan checks and `signoff run --early`, the slice views, and
the top flow through placement with its own checks and early run, and for
the derivative its lock, design, bench, coverage and mutation checks on
both levels, the wrapper's proof with its two wrong copies, the wrapper
checks around the bench, and its slice through placement with the
floorplan, scan and bank supply checks and `signoff run --early`. These run
in four lanes side by side. A clean clone of commit 71e2262 with an empty
HOME passed `.ci/run` in 1,243 s on an otherwise idle machine, one of
59af8ed in 1,265 s, and one of b424fef in 1,821 s beside three sign-off runs
and the ECO layouts of the mended releases; one of f9b2dd8 had passed in 1,365 s beside two gate-level
simulations, one of
commit 2c6b999 had passed in 1,277 s on an otherwise idle machine, and one of
667c0cc in 1,434 s at lowered priority beside two slice layouts and a
sign-off run of the derivative; a clean clone of 8df349d, before the
derivative, had taken 1,404 s beside the run of record of release 1.3.

`make signoff` builds both levels of release 1.0 from their sources to GDS,
applies the two ECOs of release 1.1 to their final databases, builds both
levels of the 120 MHz grade and the derivative, applies the reset ECO to the
final databases of releases 1.0, 1.1 and 1.2, runs the sign-off command with
the release bars on every level, the project's own checks on every release,
the hand-off views of every release with their checks and the grade's layout
picture. Before the derivative and the mended releases, with THREADS=4 it took 6,405 s in the run of
record of release 1.3 (commit 8df349d), 6,219 s in that of release 1.2
(commit 52da2c3) and 6,342 s in the failed run of commit 672f32e. Every layout stage runs at `LAYOUT_THREADS`, fixed at
8 in the Makefile, because the placers' and routers' results follow the
thread count; THREADS sets only the sign-off runs and the checks. `make
release` runs the release bars of the delivered and mended levels again on
the layouts left.
Other targets: `make slice-120mhz`, `make top-120mhz`, `make
checks-120mhz` (the own checks on the grade), `make floorplan-120mhz`,
`make views-120mhz`, `make slice-120mhz-context`, `make
check-transitions-120mhz`, `make transition-budget-120mhz` (writes the
slice's transition budget from the top's sign-off), `make atspeed-120mhz` (the grade's at-speed runs,
hours), `make eco1`, `make eco1-checks`, `make views-eco1`, `make
atspeed-eco1`, `make eco1-cases-on-base`, `make check-own`, `make views`
and `make handoff-checks` (`doc/handoff.rst`), `make risks`, `make proofs`,
`make density`, `make atspeed` (release 1.0), `make reset-source`, `make
slice-reset top-reset` and `make slice-reset-signoff top-reset-signoff`
(release 1.0.1, likewise with `eco1_reset` for 1.1.1 and `120mhz_reset` for
1.2.1), `make reset-checks`, `make views-reset` (and the other two), `make
transition-budget-120mhz_reset`, `make reset-cases-on-base`, and the stage targets of each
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
| `eco/` | release 1.1 (`eco1`) and the reset mends of releases 1.0.1 to 1.3.1 (`reset`): RTL, model and bench patches, ECO plans and stages |
| `lowpower/` | release 1.4 derivative: the banked wrapper, its proof, the RTL and bench patches, the single-port models and the wrapper checks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
