# Assemblage-BGU

Assemblage-BGU is the bilateral guided upsampling engine of a camera ISP. For
each frame it fits a 3x4 affine colour model to every cell of a grid of up to
16 x 9 cells with six guide bins, from a low-resolution stream of input and
output pairs, and applies the interpolated models to the full-resolution
frame (3840 x 2160 for the product) at one pixel per clock. It is one flat
partition, `bgu`, written in SystemVerilog and implemented on ASAP7 with
OpenROAD-flow-scripts and the project's own Tcl hooks at 943 ps (1.06 GHz at
SS, 0.63 V, 100 C). It holds nine SRAM macros: six `fakeram_256x128` for the
moment store and three `fakeram7_2048x39` for the coefficient grid.

![Routed block, run R17](doc/images/routed.png)

The picture is the routed block of run R17 (release 1.0), drawn by
`flow/image.py` from the final DEF: cells and fill in blue, macros in
purple, signal wires on M4 (green), M5 (orange), M6 (grey) and M7 (red),
ports in yellow. The coefficient macros stand at the west edge, the moment
macros in mirrored pairs at the north edge, and the slicer's output FIFO is
the island near the east edge. Release 1.1's routed block (run R18) is
drawn the same way in `doc/images/routed_compact.png`, and release 1.2's
(run R29), with the cells of its ECO in red, in
`doc/images/routed_range.png`, and release 1.3's (run R36) in
`doc/images/routed_fast.png`.

The project builds four configurations of the one design: `bgu`, release
1.0 at the outline frozen at RTL freeze; `bgu_compact`, release 1.1, a
derivative with the same RTL, netlist, clocks, modes, port budgets, pin
edges and layers on a die 20.6% smaller; `bgu_range`, release 1.2,
release 1.0 with a programmable output range (register `RANGE`) added by a
functional ECO on its routed database; and `bgu_fast`, release 1.3,
release 1.0's RTL, netlist, outline and pins closed with the core clock at
870 ps (1.15 GHz) instead of 943 ps.

## Release 1.3

Release 1.3 is the 1.15 GHz grade, configuration `bgu_fast`
(`flow/config_fast.mk`, `signoff/bgu_fast.toml` with the locked limits of
its name): release 1.0's RTL and synthesized netlist placed and routed
again by the whole flow with the core clock at 870 ps, on release 1.0's
outline, pins, macro places and grid. The fabric clock, the shift clocks,
the latency (14 cycles) and the throughput are release 1.0's, and every
port budget is the same share of the period. The constraints take the
period from `BGU_CLK_PERIOD`, which only the grade's configuration sets,
and the grade's design description (release 1.0's with `clk` at 0.870 ns)
is made by make under `build/fast/`, so the bench, gate-level bench and
power run at 870 ps. The grade's tree has gate clones of at most 32
registers and trunk taps of eight in `BUFx16f` (release 1.0: 64 and
twelve in `BUFx12f`), which took its latest clock pin from 355.9 to
323.4 ps at SS against the grade's bar of 348 ps. The plan came first
(`runs/r30_fast_grade_plan.rst`): on R17's database at 870 ps 756
endpoints failed by up to 68.9 ps, all of them logic that threshold and
size could speed up, and synthesis, which maps at a fixed 600 ps target,
does not run again.

Release 1.3 is commit 9065ba2, whose flow is that of 85047bd. Run R36,
`make signoff-fast` from a clean checkout of 9065ba2 on an empty build
cache, gave `SIGNOFF PASS` for `bgu_fast` in both modes at SS, TT and FF
in 1 h 58 min, and the project's own checks passed on the same database
(`runs/r36_fast_release.rst`). `make handoff-fast HANDOFF_RUN=R36`
collected its views. The way there: R34, the first clean run (faae81c),
ended `SIGNOFF FAIL` on one hold miss at FF (-1.35 ps on a coefficient
SRAM's `wd_in[30]`, an estimate) that the timing ECO had read as repaired
(`runs/r34_fast_clean_run.rst`); 85047bd fixed the ECO, and R35 ran the
ECO onward again in R34's clone and signed off
(`runs/r35_fast_eco_hold.rst`). R36 repeated R34's routed database (same
final DEF) and R35's figures value for value. Releases 1.0 to 1.2 do not
move (`runs/r33_releases_unmoved.rst`).

## Release 1.2

Release 1.2 is commit deead6c, configuration `bgu_range`
(`signoff/bgu_range.toml`, patches in `eco/range/`, make targets in
`eco/range.mk`). It adds the `RANGE` register at 0x038, captured at
`START`, and limits every sliced channel to `min(max(x, LOW), HIGH)`
after release 1.0's clamp; `ID` reads 0x42475502. Release 1.0's RTL,
bench, constraints and flow scripts are unchanged: the RTL, model and
bench changes are patches that make applies to a copy under `build/`, and
the ECO is a script (`flow/range_logic.tcl`) on release 1.0's final
database, followed by the project's timing ECO. The output range adds a
stage with registered comparisons, so the slicer latency is 15 cycles
(limit 20), because comparing inside the existing stage would have needed
about 490 ps where 351 ps were left (`runs/r25_range_eco_plan.rst`).

Run R29 is `make range-signoff` in a clean clone (`runs/r29_range_release.rst`)
followed by `make range-handoff HANDOFF_RUN=R29`; R27 before it, at
9d85cc8, passed the same way with a 56.5 ps clock-pin slew on the added
stage, which deead6c fixes by splitting the stage's leaf
(`runs/r27_range_signoff.rst`). R29 gave
`SIGNOFF PASS` for `bgu_range` in both modes at SS, TT and FF, 28 checks
passed and none pending, with the frozen check against release 1.0's final
database (ports, pins, pin order, outline and placement kept; 701 cells
added, none moved, 2,039 nets routed again, all within the goals of the ECO
plan) and `equiv` against the patched RTL's synthesis. The project's own
checks passed on the same database: scan shift through every chain with
the new lengths, the four-state reset check and the reset release check on
the patched RTL, the SRAM model check and `make check-block`. The clone had
built release 1.0 at an earlier commit, and its final database equals
R17's byte for byte; the release 1.2 steps ran in one `make range-signoff`
at deead6c in 53 minutes; R29's hold at FF is +1.96 ps on release 1.0's
`pair_tdata[41]`. Releases 1.0 and 1.1 do not move
(`runs/r28_releases_unmoved.rst`).

## Release 1.1

Release 1.1 is commit 4a5f442, configuration `bgu_compact`
(`flow/config_compact.mk`, `signoff/bgu_compact.toml`). Run R18 is `make
signoff-compact` from a clean checkout of it followed by `make
handoff-compact HANDOFF_RUN=R18` (`runs/r18_compact_signoff.rst`). It gave
`SIGNOFF PASS` for `bgu_compact` in both modes at SS, TT and FF, with 27
checks passed and none pending, at a die of 272.16 x 194.4 um (52,908 um2
against the goal of 53,305 um2), 1.4:1, 67.3% utilization at the start.
The project's own checks passed on the same database: scan shift through
every chain, the four-state reset check, the reset release check, the SRAM
model check and `make check-block`. The outline and its settings were
fixed in a floorplan record before the first compact run
(`runs/r18_compact_floorplan.rst`). R18 started on the outline expected to
win, and two other candidates ran beside it to global routing and two
iterations of detailed routing (R19 without the padding, R20 two steps
smaller); both judged worse. A fourth, D, one step smaller (R23), was
added after R18 and judged close to it, but not taken to a full run. With the configuration split, release 1.0
rebuilds its placement byte for byte and its checks print the same tables
(R21). The commits after 4a5f442 add only records, documents and the
recorded figures.

## Release 1.0

Release 1.0 is commit 6137e88. Run R17 is `make signoff`
from a clean checkout of it followed by `make handoff HANDOFF_RUN=R17`
(`runs/r17_release.rst`). The fresh clone was made at 17fc0fe and brought
to 6137e88 during `make final`, before any step that reads a file those
commits change, so every step read the files of 6137e88. It gave `SIGNOFF PASS` for `bgu` in both
modes at SS, TT and FF, with 27 checks passed and none pending. The
project's own checks passed on the same database: scan shift through every
chain, the four-state reset check, the reset release check, the SRAM model
check and `make check-block`. The block is signed off. The commits from
6137e88 to 3dedee3 add only R17's records, its picture and the documents
that quote it; release 1.1's commits change the shared make files and
checks, which R21 shows leave release 1.0 as it was.

Figures that rest on the SRAMs' typical-only Liberty views (paths through
a macro, power, IR drop) are estimates. The block is flat, so its flat
timing is each run's timing.

## Targets and results

Release 1.0 figures are from run R17 on commit 6137e88, release 1.1
figures from run R18 on commit 4a5f442 and release 1.2 figures from run
R29 on commit deead6c, unless the row says otherwise. The R29 record
compares them with R27 (9d85cc8), which signed off before the stage's
clock leaf was split. Release 1.3 figures are from run R36 on commit
9065ba2 (R35 gave the same figures), with the grade's period, bars and
budgets in place of release 1.0's where the row gives them.

| target | specification | release 1.0 (`bgu`, R17) | release 1.1 (`bgu_compact`, R18) | release 1.2 (`bgu_range`, R29) | release 1.3 (`bgu_fast`, R36) | from |
|---|---|---|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | +4.09 ps in `func` at SS (moment SRAM read data, an estimate), +102.9 ps at TT, +142.9 ps at FF; +3.19 ns in `shift` | +5.80 ps in `func` at SS (splatter weighting), +88.2 ps at TT, +128.6 ps at FF; +3.18 ns in `shift` | +4.19 ps in `func` at SS (moment SRAM read data, an estimate), +102.9 ps at TT, +142.9 ps at FF; +3.19 ns in `shift`; the new logic's worst +56.3 ps at SS (stage to FIFO head, timed on R29's sign-off extraction by the path script of the R27 record) | 870 ps for release 1.3: +2.18 ps in `func` at SS (moment SRAM read data, an estimate), +89.8 ps at TT, +121.6 ps at FF; +3.21 ns in `shift` | signoff `slack` |
| hold, SS and FF | 8 ps uncertainty | +1.79 ps at FF on `pair_tdata[41]`, +23.6 ps at SS, in both modes; 2,533 hold buffers in the flow, none in the ECO (73 threshold swaps) | +5.06 ps at FF on a scan path, +22.8 ps at SS, in both modes; 2,658 hold buffers in the flow, none in the ECO (54 threshold swaps) | +1.96 ps at FF on `pair_tdata[41]`, +23.9 ps at SS, in both modes; no hold buffers in the ECO (46 threshold swaps, 33 buffers for slew) | +0.32 ps at FF (solver into a coefficient SRAM's `wd_in`, an estimate), +21.1 ps at SS, in both modes; 3,005 hold buffers in the flow, 9 in the ECO (107 threshold swaps) | signoff `slack` |
| clock tree | project bars: insertion at most 40% of the period (377.2 ps), skew at most 10% (94.3 ps) | 290.2 / 319.1 / 355.9 ps at SS (min, mean, max), spread 65.7 ps at SS and 55.6 ps at FF | 273.2 / 307.3 / 333.8 ps at SS, spread 60.6 ps at SS and 46.1 ps at FF | 297.2 / 326.2 / 362.8 ps at SS, spread 65.6 ps at SS and 55.4 ps at FF | bars 348.0 / 87.0 ps: 270.1 / 294.3 / 323.4 ps at SS, spread 53.3 ps at SS and 40.1 ps at FF | `make check-block` |
| clocks | built tree, clock-pin slew at most 60 ps at TT, port registers within 5% of the period of their mean | worst clock pin 23.9 ps at TT; port registers within 20.5 ps of their mean at SS | worst clock pin 27.6 ps at TT; port registers within 30.0 ps of their mean at SS | worst clock pin 23.9 ps at TT (the same pin as in release 1.0); port registers within 20.6 ps of their mean at SS | worst clock pin 25.6 ps at TT; port registers within 27.2 ps of their mean (bar 43.5 ps) | signoff `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits, a buffer at every port | worst slew 317.3 ps against 320 ps at SS; every port buffered | worst slew 299.8 ps at SS; every port buffered | worst slew 317.3 ps at SS; every port buffered | passes; every port buffered | signoff `electrical` |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact, on the RTL and on the final netlist from four starts | the same on its final netlist | the same on its final netlist | the same on its final netlist at 870 ps | bench run `flat`; signoff `gatesim` |
| slice pass, clocks per pixel | at most 1.0 | 1.00, on the RTL and on the final netlist | the same on its final netlist | the same on its final netlist | the same on its final netlist at 870 ps | bench run `workload`; signoff `gatesim` |
| slicer latency without backpressure, from the `clk` edge of a pixel's transfer to that of its sliced transfer | at most 20 cycles | 14 cycles on the RTL and on the final netlist; at most 20 pixels held after a stall | 14 cycles on its final netlist | 15 cycles (the added stage) on the patched RTL and its final netlist | 14 cycles on its final netlist | bench runs `workload` and `stress`; signoff `gatesim` |
| size | 200,000 cells in the locked limits (twice the planned 100,000) | 95,076 cells as sign-off counts the synthesized netlist, 106,259 placed | the same netlist, 106,068 placed | 101,298 cells synthesized from the patched RTL, 106,960 placed | release 1.0's netlist, 109,257 placed | signoff `size`; `make check-block` |
| outline | release 1.0: frozen at RTL freeze, die at most 66,632 um2; release 1.1: die at most 53,305 um2, 1.4:1 | die 305.424 x 218.16 um (66,631 um2); 53.2% at the start, 53.3% routed | die 272.16 x 194.4 um (52,908 um2); 67.3% at the start, 67.4% routed | release 1.0's, kept by the frozen check | release 1.0's; the LEF equals R17's byte for byte (R34) | flow/config.mk, flow/config_compact.mk; signoff `goals`; `make check-block` |
| SLVT share | at most 28% of cells | 3.32%, 3,533 of 106,259 | 3.36%, 3,567 of 106,068 | 3.35%, 3,581 of 106,960 | 4.60%, 5,028 of 109,257 (LVT 30.3%) | `make check-block` |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | no signal net above M7 | no signal net above M7 | no signal net above M7 | signoff `routing`; `make check-block` |
| router rules | no violation | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens | signoff `routing` |
| static IR drop | at most 3% per rail | 0.85% on VDD, 0.78% on VSS (estimate) | 0.77% on VDD, 0.70% on VSS (estimate) | 0.85% on VDD, 0.78% on VSS (estimate) | 0.87% on VDD (estimate) | signoff `ir` |
| power on the workload | none set | 61.9 mW at TT (estimate; activity from the bench run `workload` on the final netlist) | 62.2 mW at TT (estimate) | 62.1 mW at TT (estimate) | 68.2 mW at TT at 870 ps (estimate) | signoff `power` |
| DRC, LVS, antennas | the kit's deck; no class beyond a stock block's | DRC passes; LVS passes; antenna has nothing to judge on ASAP7 | the same | the same | the same | signoff `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | the same RTL and bench | 99.8% of lines, 98.8% of branches on the patched RTL and bench | 99.8% of lines, 98.8% of branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the draw with `--seed 2` catches 24 of 30 and 18 of 20 | the same RTL and bench | 27 of 30, 20 of 20 on the patched RTL and bench | 27 of 30, 20 of 20 | signoff `mutants`; `--seed 2` on commit edcbff4 |
| equivalence, structure, crossings, gate-level bench | pass | all pass on the final netlist | all pass on its final netlist | all pass on its final netlist, `equiv` against the patched RTL's synthesis | all pass on its final netlist | signoff |
| netlist against RTL | pass | passes on the final netlist | passes on its final netlist | passes against the patched RTL | passes on its final netlist | signoff `rtl` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff HANDOFF_RUN=R17` with its manifest | `make handoff-compact HANDOFF_RUN=R18` with its manifest | `make range-handoff HANDOFF_RUN=R29`; the LEF equals release 1.0's | `make handoff-fast HANDOFF_RUN=R36` with its manifest | `make handoff` |
| scan chains | every chain shifts | 8 chains, 16,186 flops, all pass on the final netlist | 8 chains, 16,186 flops, all pass | 8 chains, 16,266 flops, all pass | 8 chains, 16,186 flops, all pass | `make check-scan-shift` |
| control outputs after reset | never unknown | pass | pass | pass, on the patched RTL and bench | pass | `make check-xprop`, also in CI |
| build time | the whole `make signoff` within about five hours | 1 h 47 min: `make final` 58 min (detailed routing 14 min 6 s at twelve threads, peak 20.1 GB), the rest 48 min | 1 h 43 min: `make final` 58 min (detailed routing 15 min 25 s at twelve threads, peak 18.6 GB), the rest 45 min | 53 min for `make range-signoff` from release 1.0's final database | 1 h 58 min for R36's `make signoff-fast` from a clean checkout (detailed routing 15 min 14 s at twelve threads, the sign-off run 23 min) | runs R17, R18, R36 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; `bgu` rows of `runs/signoff.csv` | SIGNOFF PASS, 27 checks passed; `bgu_compact` rows of `runs/signoff.csv` | SIGNOFF PASS, 28 checks passed, `frozen` and its goals among them; `bgu_range` rows of `runs/signoff.csv` | SIGNOFF PASS, 27 checks passed; `bgu_fast` rows of `runs/signoff.csv` (R35's rows, which R36 wrote again unchanged) | `make signoff`, `make signoff-compact` |

## RTL freeze

The RTL was frozen at commit f72a77e with the outline of `flow/config.mk`:
die 305.424 x 218.16 um (66,631 um2), core 301.104 x 213.84 um
(64,388 um2), 1.4:1, 53.2% utilization at the start. The outline never
grows, and the locked limits hold it as a goal (die area at most
66,632 um2). Commit c89cf1c changed the RTL after the freeze, for reasons
from run R05 and the design review (rows R7 and R8 of
`doc/design_review.rst`): every clock gate takes the ungated clock, and the
port gates' copy of the core reset has a synchronizer of its own.

## What is closed and what is open

Closed:

* release 1.3: R36, one `make signoff-fast` from a clean checkout of
  9065ba2, gave `SIGNOFF PASS` for `bgu_fast` at 870 ps with the own
  checks passing (run records R34 to R36). The plan came first
  (`runs/r30_fast_grade_plan.rst`), R32 found the router error in the
  repair after global routing and the ECO's lost wires
  (`runs/r32_fast_first_run.rst`), `check-block` takes the grade's SDC and
  period and fails R17's database at the grade's insertion bar (`make
  check-block-grade-fail`), and releases 1.0 to 1.2 are shown unmoved
  (`runs/r33_releases_unmoved.rst`);

* the specification with its bit-exact arithmetic, the interface
  specification, the integration notes and the design review table
  (`doc/`);
* the reference model and its cases, the full RTL at six guide bins, and a
  self-checking testbench that passes bit-exactly, with coverage and
  mutants in CI;
* constraints for `func` and `shift`, the synthesis script, the floorplan,
  pins, power grid, scan swap and stitching, placement, the clock-gate
  clones, our own clock trunk with balanced leaves and chains stitched
  again by leaf, the repair after the tree and after global routing, the
  timing ECO stage and the views (`flow/`);
* sign-off: `make signoff` from a clean checkout of release 1.0 (R17)
  gave `SIGNOFF PASS` in 1 h 47 min, and the own checks passed
  (`runs/r17_release.rst`);
* release 1.2: `make range-signoff` at deead6c (R29) gave `SIGNOFF PASS`
  for `bgu_range` with the frozen check and its goals, and the own checks
  passed (run record R29). The ECO plan came first
  (`runs/r25_range_eco_plan.rst`), a first full pass found the faults fixed
  before R27 (`runs/r26_range_eco_trial.rst`), and releases 1.0 and 1.1
  are shown unmoved (`runs/r28_releases_unmoved.rst`). R27 at 9d85cc8 had
  passed the same way with a 56.5 ps clock-pin slew on the added stage,
  which deead6c removes by splitting the stage's leaf (run records R27 and
  R29);
* ECO routing against held wires: the 31 corner-spacing violations of R14
  came from the way held wires were copied (the router lengthens a special
  box as a wire segment); each is now held shortened by half its width,
  which routed R14's case with none (`runs/r24_eco_route_spacing.rst`),
  and held nets keep their route guides for a second ECO round;
* release 1.1: `make signoff-compact` from a clean checkout of 4a5f442
  (R18) gave `SIGNOFF PASS` for `bgu_compact` in 1 h 43 min at a die of
  52,908 um2, and the own checks passed (`runs/r18_compact_signoff.rst`).
  Its outline was chosen after the floorplan record and three candidates:
  A (R18) closed; B, A without the cell padding, met setup by -12.99 ps at
  global routing and left 31% more violations after two routing iterations
  (R19); C, two steps smaller, stopped in global routing with congestion
  (R20);
* the two configurations side by side: each has its own flow and sign-off
  configuration, build folders and make targets, each check takes its
  outline and utilization bands from the configuration file itself, each
  configuration's checks reject the other's database, and release 1.0
  rebuilds its placement byte for byte with the split configuration
  (`runs/r21_release10_unmoved.rst`);
* the flow's final-report IR drop (5.45% for release 1.0) against
  sign-off's 0.85%: the same supply sources, three times the current from
  the default activity (`runs/r22_flow_ir_drop.rst`);
* timing on the routed block: R17 meets setup, hold and slew at SS, TT and
  FF in both modes on sign-off's extraction;
* routing and DRC after the ECO: the ECO repairs by threshold swaps, which
  change no wire, so the router's clean result stands (R16 and R17);
  R14's buffer ECO had left 31 corner-spacing violations against held
  wires, whose cause is fixed (R24), and release 1.2's ECO routed 2,075
  and then 180 nets against held wires with none (R29);
* the clock tree at its causes: our own trunk (R08, spread from 292.8 to
  95.7 ps against the stock builder), and in R12 the clock nets that were
  routed on M2 and M3, the dummy loads that held leaf buffers away from
  their registers and the builder's non-default rule. Routed, R17's tree
  meets both of the project's bars (355.9 ps latest, 65.7 ps spread at SS)
  and every clock item of sign-off;
* detailed routing time: without the non-default rule it fell from
  2 h 57 min to 37 min 49 s at twelve threads, and its peak memory from
  42.8 to 20.0 GB, with about the same violations in each iteration
  (`runs/r13_routed.rst`);
* the timing ECO as a stage (`make eco`): on sign-off's parasitics and
  with the constraints read after them, as sign-off reads them, it repairs
  setup, slew and hold by threshold swaps first (73 in R17, the capturing
  flip-flop included for hold), then by buffers with detailed routing of
  the changed nets alone where the swaps leave a miss (none in R17);
* the block's Liberty against sign-off: it equals the block's timing
  without the OCV derate and the clock uncertainty, which the top applies;
  R12's 47 ps are 27 ps of derate and 18 ps of the clock port's driver
  (`runs/r16_clean_signoff.rst`);
* the `rtl` mismatch diagnosed and fixed in synthesis
  (`runs/r09_rtl_register_names.rst`);
* CI through global placement in about 20 minutes (`runs/r10_ci_time.rst`);
* the project's own checks, each shown failing on a bad input
  (`scripts/`, `tb/`): scan shift through every chain, the four-state reset
  check, the block check, the release of the two core reset synchronizers
  one edge apart in both orders (design review row R8), and the SRAM models'
  overwriting write (row 9).

Open (`signoff/pending` is empty; each item below is written down with
its reason):

* release 1.3's margins are thin: setup +2.18 ps at SS on the moment
  SRAMs' read data and hold +0.32 ps at FF on a coefficient SRAM's write
  data, both through the SRAMs' typical views (estimates);
* the reset release check runs its bench at 0.943 ns for every
  configuration, the grade's included, because its script is a locked
  file that takes no period; it checks the release order of the reset
  synchronizers in RTL, which the period does not change;

* the margins are thin: in release 1.0 setup +4.09 ps at SS on the moment
  SRAMs' read data (an estimate on their typical view) and hold +1.79 ps
  at FF on one input path (`pair_tdata[41]`); in release 1.1 setup
  +5.80 ps at SS and hold +5.06 ps at FF; in release 1.2 (R29) setup
  +4.19 ps at SS on the same SRAM path and hold +1.96 ps at FF on the same
  input path, and +6.98 ps of hold at FF on a scan input of the new stage;
* a smaller die is not signed off: D (51,739 um2, one step under release
  1.1) passed global routing with setup -1.36 ps at SS and left 2,114
  violations after two routing iterations against A's 1,874, and needs a
  full run of its own (R23); C (50,583 um2) stopped in global routing
  (R20);
* the flow's own IR analysis at the workload's power gives 1.17% at TT
  against sign-off's 0.85%; the rest of that gap is not explained (R22);
* release 1.2's hold margin at FF is +1.96 ps on release 1.0's thin input
  path `pair_tdata[41]` (R29), under the timing ECO's 5 ps target, which
  the ECO did not see on the functional step's extraction;
* release 1.2's bench cannot see two of its faults at the ports: a captured
  range that a core reset does not return to 0..1023 (every `START`
  captures it again) and the other clamp order (only a scan shift can load
  `LOW` > `HIGH` into the captured copy). `equiv` proves both against the
  patched RTL, and the mutant of the captured `HIGH`'s reset value
  (`bgu_cdc.sv:139`) survives its draws;
* the stage's scan runs start up to 140 um from their chain's flop in three
  of the seven chains; stitching them only into the chains near the stage
  needed 91 flop moves and 182 more changed nets, so it was not taken (R26);
* the cell count is twice the plan's first estimate
  (`runs/r01_first_synthesis.rst`);
* three mutants of the default draw cannot be seen at the ports: the
  slicer's clock gate held open, and a coefficient SRAM's chip enable held
  high (two mutants). The bench may not reach inside the design;
* the draw with `--seed 2` catches 24 of 30 over all modules, under the bar
  of 26 (18 of 20 in control logic passes). No port shows the eight
  survivors, or none within a short run:
  * `bgu_slice_apply.sv:67`, bit 2 of the green channel's sum stuck at 0.
    The rounding constant adds only bit 9, so bits 0 to 8 never reach the
    rounded result;
  * `bgu_recip.sv:111`, bit 1 of a carry row of the Newton product stuck
    at 1. It moves the reciprocal by one unit only when the product's low
    15 bits lie within 4 of a carry (one pivot in 8,000 at most), and the
    13-bit coefficients almost never show that unit;
  * `bgu_solver.sv:800`, bit 3 of a first-level sum row of the multiplier
    stuck at 1, which adds 8 to every product. A result moves only when the
    product's bits below its rounding point lie within 8 of a carry, which
    no run reached;
  * `bgu_clock_gate.sv:9`, the test enable of the low-resolution gate stuck
    at 1. The splatter, the moment store and the solver are then clocked in
    the slice pass too, where they are idle, so only power changes;
  * `bgu_coef_store.sv:17`, the coefficient SRAMs' chip enable held high.
    The extra reads are never used;
  * `bgu_sram_moment.sv:11`, the write enable of moment SRAM 1 held high.
    Every read then also writes the sum register into the word it reads,
    but the read returns the old word, and each such word is written again
    or its cell is untouched before it is read next;
  * `bgu_cdc.sv:145`, the capture of `CH` inverted. The core reads `CH`
    three `clk` edges after the capture, and the fabric value cannot change
    by then, because configuration writes are refused while busy;
  * `bgu_splat_front.sv:205`, the column counter not cleared at the start
    of the low-resolution pass. It is already 0 then.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `bgu` |
| `tb/` | the self-checking testbench and the project's own models of both SRAM macros |
| `model/` | the bit-exact reference model, the case generator and the model's tests |
| `tests/cases/` | test cases written by `model/cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration (`common.mk` shared, `config.mk` for release 1.0, `config_compact.mk` for release 1.1, `config_fast.mk` for release 1.3), synthesis script, floorplan, pin, power-grid, clock, scan and ECO hooks, and release 1.2's functional ECO (`range_logic.tcl`) |
| `scripts/` | the project's own checks: floorplan and scan targets, block targets, scan shift and four-state simulations |
| `signoff/` | sign-off configuration of each release (`bgu.toml`, `bgu_compact.toml`, `bgu_range.toml`, `bgu_fast.toml`, sharing `bgu_common.toml`) and the specification's locked limits |
| `eco/` | release 1.2's patches to the RTL, model, bench and reset check (`eco/range/`) and its make targets (`eco/range.mk`) |
| `doc/` | specification, interface, units, integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off
tool; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts
(`FLOW_HOME`), KLayout, Python 3 with pytest, and the ASAP7 kit that ORFS
carries.

## Test command

    make ci

`.ci/run` installs pytest and calls it. It runs the model's tests, `signoff
run signoff/bgu.toml --only lock,design,bench,coverage,mutants` and the
four-state reset check, the reset release check and the SRAM model check,
each with its failure test, beside the flow through global placement of
release 1.0, the derivative and the grade with its log check; the
derivative and the grade place release 1.0's synthesized netlist. For release 1.2 it applies the patches in
`eco/range/` to a copy (a patch that does not apply stops it) and runs the
copy's model tests and `signoff run signoff/bgu_range.toml --only
lock,design,bench,mutants` (`make range-function`). On each globally placed database it then runs
the floorplan and scan check (`scripts/check_floorplan.tcl`, also shown
failing on two bad databases and a bad configuration), the cross test
(`make check-config-cross`: the other configuration's checks must reject
the database) and `signoff run --early`, and on release 1.0's the block
check's failure test. The grade gets the floorplan check, the cross test
and `--early` on its own globally placed database. On a clean clone of
commit 1585d57 `.ci/run` passed in 15.7 minutes, beside a sign-off build's
timing ECO; earlier times are in the runs table.

`make signoff` rebuilds everything outside CI: the flow to GDS (placement
at six threads, the clock tree and routing at twelve, both fixed so that
the results repeat), sign-off's extraction of that database, which the
timing ECO on the routed database reads (`make eco`: threshold swaps
first, then buffers with detailed routing of the changed nets alone where
a miss is left), the views of the ECO database
(LEF, and Liberty for each corner written in a session of its own), `signoff
run --record` on every check of the ECO database, and the own checks
(`check-scan-shift`, `check-xprop`, `check-reset-release`,
`check-sram-models`, `check-block`). `make handoff HANDOFF_RUN=...` then
collects the hand-off views with a manifest, and refuses a sign-off run
that failed. `make signoff-compact` and `make handoff-compact` do the same
for release 1.1, in `build/flow-compact/`, `build/signoff/bgu_compact/` and
`build/handoff-compact/`; `make signoff` and `make handoff` keep building
release 1.0. `make range-signoff` builds release 1.2: release 1.0's final
database where it is missing, the patched copy and its synthesis
(`range-source`, `range-synth`), the functional ECO with its routing
(`range-logic`), the equivalence check on its netlist (`range-equiv`),
sign-off's extraction and the timing ECO (`range-timing`), the views, the
sign-off run of `bgu_range` with `--record`, the own checks on the patched
RTL and bench, and the picture; `make range-handoff HANDOFF_RUN=...`
collects its views into `build/handoff-range/`. `make signoff-fast` and
`make handoff-fast` build release 1.3 in the same way as `make signoff`,
in `build/flow-fast/`, `build/signoff/bgu_fast/` and
`build/handoff-fast/`, with the grade's design description made under
`build/fast/`.
