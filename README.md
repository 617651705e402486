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

![Routed block, run R14](doc/images/routed.png)

The picture is the routed block of run R14 after the timing ECO, drawn by
`flow/image.py` from the final DEF: cells and fill in blue, macros in
purple, signal wires on M4 (green), M5 (orange), M6 (grey) and M7 (red),
ports in yellow. The coefficient macros stand at the west edge, the moment
macros in mirrored pairs at the north edge, and the slicer's output FIFO is
the island near the east edge.

## Targets and results

The block is not signed off. Run R14 is `make signoff` from a clean
checkout of commit f3983ad, with commits 31327b3, 5a28e59 and d442f33
pulled in before the first step that reads what they change
(`runs/r14_clean_signoff.rst`). It reached the sign-off run in 2 h 52 min
and ended `SIGNOFF OPEN`: 25 checks pass, and `routing` and `drc` stay
open on 31 corner-spacing violations that the timing ECO's reroute left
against held wires (10 DRC markers at the same places); the routing had
none before the ECO. Setup, hold, slew and every clock item are met at
SS, TT and FF in both modes. Figures that rest on the SRAMs' typical-only
Liberty views (paths through a macro, power, IR drop) are estimates. The
block is flat, so its flat timing is each run's timing.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | R14: +9.9 ps in `func` at SS, +102.9 ps at TT, +142.9 ps at FF, +3.19 ns in `shift` (before the ECO: -6.6 ps on one endpoint, R13) | signoff `slack`, run R14 |
| hold, SS and FF | 8 ps uncertainty | R14: +1.7 ps at FF on a coefficient SRAM's write data (an estimate), +23.6 ps at SS, in both modes; 2,533 hold buffers in the flow and 65 in the ECO (R07: 9,111) | signoff `slack`, run R14 |
| clock tree | project bars: insertion at most 40% of the period (377.2 ps), skew at most 10% (94.3 ps) | R14 routed: 290.2 / 319.1 / 355.9 ps at SS (min, mean, max), spread 65.7 ps at SS and 55.6 ps at FF (R12: 411.7 ps latest, 136.7 ps spread) | `make check-block`, run R14 |
| clocks | built tree, clock-pin slew at most 60 ps at TT, port registers within 5% of the period of their mean | R14: worst clock pin 23.9 ps at TT; port registers within 20.5 ps of their mean at SS, 19.0 ps at FF | signoff `clocks`, run R14 |
| slew, capacitance, fanout | Liberty and SDC limits, a buffer at every port | R14: worst slew 306.4 ps against 320 ps at SS; every port buffered, no capacitance miss | signoff `electrical`, run R14 |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact, on the RTL and on R14's final netlist from four starts | bench run `flat`; signoff `gatesim`, run R14 |
| slice pass, clocks per pixel | at most 1.0 | 1.00, on the RTL and on R14's final netlist | bench run `workload`; signoff `gatesim`, run R14 |
| slicer latency without backpressure | at most 20 cycles | 14 cycles on the RTL and on R14's final netlist; at most 20 pixels held after a stall | bench runs `workload` and `stress`; signoff `gatesim`, run R14 |
| size | 200,000 cells in the locked limits (twice the planned 100,000) | 95,076 cells as sign-off counts the synthesized netlist, 106,325 placed | signoff `size` and `placement`, run R14 |
| outline | frozen at RTL freeze, die area at most 66,632 um2 | die 305.424 x 218.16 um (66,631 um2); 53.2% at the start, 53.3% routed | flow/config.mk; `make check-block`, run R14 |
| SLVT share | at most 28% of cells | 3.32%, 3,534 of 106,325 (the tree in SLVT) | `make check-block`, run R14 |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7 | signoff `routing`, `make check-block`, run R14 |
| router rules | no violation | R14: 31 corner-spacing violations after the ECO (M2 13, M3 18), each between a net that the ECO routed and a held wire; 0 before the ECO (R13) | signoff `routing`, runs R13 and R14 |
| static IR drop | at most 3% per rail | 0.85% on VDD, 0.78% on VSS (estimate) | signoff `ir`, run R14 |
| power on the workload | none set | 61.9 mW at TT, 9.4 mW of it in the clock tree and 38.8 mW the stated macro power (estimate; activity from the bench run `workload` on the final netlist, 100% of pins annotated) | signoff `power`, run R14 |
| DRC, LVS, antennas | the kit's deck; no class beyond a stock block's | R14: 10 corner-to-corner spacing markers (M2.S.6 5, M3.S.6 5) at the ECO's violations, none before the ECO (R13); LVS passes; antenna has nothing to judge on ASAP7 | signoff `drc`, `lvs`, `antenna`, runs R13 and R14 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage`, run R14 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the draw with `--seed 2` catches 24 of 30 and 18 of 20 | signoff `mutants`, run R14; `--seed 2` on commit edcbff4 |
| equivalence, structure, crossings, gate-level bench | pass | all pass on R14's final netlist | signoff, run R14 |
| netlist against RTL | pass | passes on R14's final netlist | signoff `rtl`, run R14 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by R14 (`make views`, one corner a session, without input driving cells) and collected by `make handoff HANDOFF_RUN=R14` with its manifest | run R14 |
| scan chains | every chain shifts | 8 chains, 16,186 flops, all pass on R14's final netlist | `make check-scan-shift`, run R14 |
| control outputs after reset | never unknown | pass | `make check-xprop` in CI |
| build time | the whole `make signoff` within about five hours | R14: 3 h 50 min in all, 2 h 52 min of it to the start of the sign-off run, on a shared machine; detailed routing 37 min 49 s at twelve threads alone (R13), peak 20.0 GB (R12: 2 h 57 min, 42.8 GB) | runs R13 and R14 |
| sign-off | SIGNOFF PASS | R14: SIGNOFF OPEN, 25 checks pass, `routing` and `drc` open on the ECO's corner-spacing violations; figures recorded in `runs/signoff.csv` | `make signoff`, run R14 |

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
* timing on the routed block: R14 meets setup, hold and slew at SS, TT
  and FF in both modes on sign-off's extraction, and passes placement,
  macros, grid, LVS, parasitics, corners, crossings, equivalence,
  structure, the check against the RTL, the gate-level bench with both
  measurements, power, IR and the constraint checks
  (`runs/r14_clean_signoff.rst`);
* `make signoff` in one piece from a clean checkout (R14), which rebuilt
  R11's placement and R13's routing bit for bit and reached the sign-off
  run in 2 h 52 min on a shared machine;
* the clock tree at its causes: our own trunk (R08, spread from 292.8 to
  95.7 ps against the stock builder), and in R12 the clock nets that were
  routed on M2 and M3, the dummy loads that held leaf buffers away from
  their registers and the builder's non-default rule. Routed, R14's tree
  meets both of the project's bars (355.9 ps latest, 65.7 ps spread at SS)
  and every clock item of sign-off;
* detailed routing time: without the non-default rule it fell from
  2 h 57 min to 37 min 49 s at twelve threads, and its peak memory from
  42.8 to 20.0 GB, with about the same violations in each iteration
  (`runs/r13_routed.rst`);
* the timing ECO as a stage (`make eco`): repair on sign-off's parasitics,
  which it reads exactly, then detailed routing of the changed nets alone
  with every other wire held; on R13 it routed 292 nets in 8 minutes at
  four threads and left every held wire as it was;
* the `rtl` mismatch diagnosed and fixed in synthesis
  (`runs/r09_rtl_register_names.rst`);
* CI through global placement in about 20 minutes (`runs/r10_ci_time.rst`);
* the project's own checks, each shown failing on a bad input
  (`scripts/`, `tb/`): scan shift through every chain, the four-state reset
  check, the block check, the release of the two core reset synchronizers
  one edge apart in both orders (design review row R8), and the SRAM models'
  overwriting write (row 9).

Open (each in `signoff/pending` with its figure, or below):

* the ECO's reroute leaves router-rule violations against held wires: 31
  corner-spacing violations on M2 and M3 in R14, and 10 DRC markers at the
  same places. The router does not check corner spacing against the
  special wiring that holds the unchanged nets. Since commit a664fea the
  ECO repairs by threshold swaps first, which change no wire: on R15's
  rebuilt base, 66 swaps took setup from -6.57 to +4.09 ps and hold from
  -3.77 to +0.24 ps at the ECO's reading of sign-off's parasitics (func
  mode), with no net routed again (`runs/r15_threshold_swap_eco.rst`).
  No sign-off run and no `make signoff` in one piece has been made with
  it yet, so both rows stay in `signoff/pending` with R14's figures;
* the block's Liberty reads about 47 ps optimistic against a timing run on
  sign-off's parasitics, both for the clock to output of `sliced_tvalid`
  and for the setup of `pixel_tdata[0]` at SS; the cause is not separated
  (`runs/r12_routed.rst`);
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
| `flow/` | ORFS configuration, synthesis script, floorplan, pin, power-grid and scan hooks |
| `scripts/` | the project's own checks: floorplan and scan targets, block targets, scan shift and four-state simulations |
| `signoff/` | sign-off configuration and the specification's locked limits |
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
each with its failure test, beside the flow through global placement with
its log check. On the globally placed database it
then runs the floorplan and scan check (`scripts/check_floorplan.tcl`,
also shown failing on two bad databases and a bad configuration), the
block check's failure test and `signoff run --early`. CI took 19.7 minutes
in run R10, measured while two other flows shared the machine. `.ci/run`
on a clean clone of commit a58bfe3, with the reset release and SRAM model
checks added and the package installation included, passed in 23.9
minutes on an otherwise idle machine, on a clean clone of commit 664af00
in 24.9 minutes, with an ECO round running beside it for part of the
time, and on a clean clone of commit 82a9448 in 20.8 minutes, beside
R14's sign-off run.

`make signoff` rebuilds everything outside CI: the flow to GDS (placement
at six threads, the clock tree and routing at twelve, both fixed so that
the results repeat), sign-off's extraction of that database, which the
timing ECO on the routed database reads (`make eco`: repair, then
detailed routing of the changed nets alone), the views of the ECO database
(LEF, and Liberty for each corner written in a session of its own), `signoff
run --record` on every check of the ECO database, and the own checks
(`check-scan-shift`, `check-xprop`, `check-reset-release`,
`check-sram-models`, `check-block`). `make handoff HANDOFF_RUN=...` then
collects the hand-off views with a manifest, and refuses a sign-off run
that failed.
