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

![Routed block, run R12](doc/images/routed.png)

The picture is the routed block of run R12, drawn by `flow/image.py` from
the final DEF: cells and fill in blue, macros in purple, signal wires on M4
(green), M5 (orange), M6 (grey) and M7 (red), ports in yellow. The
coefficient macros stand at the west edge, the moment macros in mirrored
pairs at the north edge, and the slicer's output FIFO is the island near
the east edge.

## Targets and results

The block is not signed off. The latest routed database is run R12
(commit 8c8af51 from the clock tree on, on R11's synthesis and placement,
which the same scripts give): detailed routing ended with no violation
after 2 h 57 min at twelve threads (peak 42.8 GB), and the whole `signoff
run` on it ended SIGNOFF FAIL. 25 checks pass. Setup, hold and slew miss by
less than 9 ps and ten clock pins exceed the clock-pin slew limit, all open
on the pending list, and `record` fails because the main figures have
moved since they were recorded on R07. Its clock tree was routed with the
clock nets on M2 and M3 among the signals, because the database does not
keep the clock layers; run R13 (commit 78a6343) rebuilt the tree with that and
three other faults fixed, and met setup and hold at global routing with
the tree within the project's bars there. R13 has not been routed. Figures
that rest on the SRAMs' typical-only Liberty views (paths through a macro,
power, IR drop) are estimates. The block is flat, so its flat timing is
each run's timing.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | R12 routed: -8.7 ps on one endpoint in `func` at SS, met at TT and FF and in `shift`. R13 at global routing: +0.04 ps | signoff `slack`, run R12; flow log, run R13 |
| hold, SS and FF | 8 ps uncertainty | R12 routed: -3.8 ps at FF on four write-data pins of one coefficient SRAM (an estimate), met elsewhere, after 2,591 hold buffers (R07: 9,111). R13 at global routing: +9.6 ps after 2,533 | signoff `slack`, run R12; flow log, run R13 |
| clock tree | project bars: insertion at most 40% of the period (377.2 ps), skew at most 10% (94.3 ps) | R12 routed: 275.0 / 304.5 / 411.7 ps at SS (min, mean, max), spread 136.7 ps at SS and 120.3 ps at FF, the tail on one leaf buffer 24 um from its registers. R13 on global-route parasitics: 324.0 / 349.5 / 376.2 ps, spread 52.2 ps at SS and 46.4 ps at FF | `make check-block`, runs R12 and R13 |
| clocks | built tree, clock-pin slew at most 60 ps at TT, port registers within 5% of the period of their mean | R12: port registers within the bar at every corner; 10 of 16,196 clock pins over 60 ps at TT (worst 175.4 ps, the same leaf net) | signoff `clocks`, run R12 |
| slew, capacitance, fanout | Liberty and SDC limits, a buffer at every port | R12: eight pins up to 5.2 ps over the 320 ps slew limit at SS; every port buffered, no capacitance miss | signoff `electrical`, run R12 |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact, on the RTL and on R12's final netlist from four starts | bench run `flat`; signoff `gatesim`, run R12 |
| slice pass, clocks per pixel | at most 1.0 | 1.00, on the RTL and on R12's final netlist | bench run `workload`; signoff `gatesim`, run R12 |
| slicer latency without backpressure | at most 20 cycles | 14 cycles on the RTL and on R12's final netlist; at most 20 pixels held after a stall | bench runs `workload` and `stress`; signoff `gatesim`, run R12 |
| size | 200,000 cells in the locked limits (twice the planned 100,000) | 95,076 cells as sign-off counts the synthesized netlist, 107,724 routed | signoff `size` and `make check-block`, run R12 |
| outline | frozen at RTL freeze, die area at most 66,632 um2 | die 305.424 x 218.16 um (66,631 um2); 53.2% at the start, 53.5% routed | flow/config.mk; `make check-block`, run R12 |
| SLVT share | at most 28% of cells | 4.20% (the tree in SLVT) | `make check-block`, run R12 |
| signal layers | M1 to M7, M8 and M9 power | no signal net above M7; detailed routing ends with 0 violations | signoff `routing`, `make check-block`, run R12 |
| static IR drop | at most 3% per rail | 0.85% on VDD, 0.77% on VSS (estimate) | signoff `ir`, run R12 |
| power on the workload | none set | 62.7 mW at TT, 10.2 mW of it in the clock tree and 38.8 mW the stated macro power (estimate; activity from the bench run `workload` on the final netlist) | signoff `power`, run R12 |
| DRC, LVS, antennas | the kit's deck; no class beyond a stock block's | no violation outside the classes that stock blocks break too; LVS passes; antenna has nothing to judge on ASAP7 | signoff `drc`, `lvs`, `antenna`, run R12 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage`, run R12 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the draw with `--seed 2` catches 24 of 30 and 18 of 20 | signoff `mutants`, run R12; `--seed 2` on commit edcbff4 |
| equivalence, structure, crossings, gate-level bench | pass | all pass on R12's final netlist | signoff, run R12 |
| netlist against RTL | pass | passes on R12's final netlist | signoff `rtl`, run R12 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for R12 (`make views`, one corner a session, without input driving cells); `make handoff` found every file of R12 and refused it, because the sign-off run failed | run R12 |
| scan chains | every chain shifts | 8 chains, 16,186 flops, all pass on R12's final netlist | `make check-scan-shift`, run R12 |
| control outputs after reset | never unknown | pass | `make check-xprop` in CI |
| sign-off | SIGNOFF PASS | R12: SIGNOFF FAIL, 25 checks pass; `slack`, `clocks` and `electrical` open (figures above), `record` failed (power 62.7 against 61.2 mW, wire length 630,714 against 556,420 um, cell area, hold slack and endpoint count moved since R07, and were not recorded again) | `signoff run`, run R12 |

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
* a routed database with no router violation and the whole sign-off run on
  it (run R12, `runs/r12_routed.rst`): placement, macros, grid, routing,
  LVS, parasitics, corners, crossings, equivalence, structure, the
  gate-level bench with both measurements, power, IR and the constraint
  checks pass, and setup, hold and slew miss by less than 9 ps;
* the clock tree at its causes: our own trunk (R08, spread from 292.8 to
  95.7 ps against the stock builder), and in R12 the clock nets that were
  routed on M2 and M3, the dummy loads that held leaf buffers away from
  their registers and the non-default rule that global routing counted as
  200 tracks. With those fixed, R13's tree meets both of the project's bars
  at SS on global-route parasitics (376.2 ps latest, 52.2 ps spread), and
  setup and hold are met there;
* the `rtl` mismatch diagnosed and fixed in synthesis
  (`runs/r09_rtl_register_names.rst`);
* CI through global placement in about 20 minutes (`runs/r10_ci_time.rst`);
* the project's own checks, each shown failing on a bad input
  (`scripts/`, `tb/`): scan shift through every chain, the four-state reset
  check, the block check, the release of the two core reset synchronizers
  one edge apart in both orders (design review row R8), and the SRAM models'
  overwriting write (row 9).

Open (each in `signoff/pending` with its figure, or below):

* R12 misses setup by 8.7 ps on one endpoint, hold by 3.8 ps at FF on four
  SRAM write-data pins and the slew limit by up to 5.2 ps on eight pins.
  These are the ECO stage's work (`make eco`). On R12 it read sign-off's
  slacks exactly and repaired them with one threshold swap, one slew
  buffer and 64 hold buffers, but its detailed routing then worked over the
  whole block (20% of iteration 0 after 11 minutes, as slow as the base
  routing) instead of the 134 changed nets, and it was stopped; a second
  round with the untouched nets' guides cleared was no faster. The ECO
  stage needs a reroute limited to the changed nets, and no ECO database
  or sign-off run on one exists (`runs/r12_routed.rst`);
* R12's tree misses the project's bars on its routed parasitics
  (411.7 ps latest, 136.7 ps spread at SS) and ten clock pins exceed 60 ps
  at TT. The cause is found and fixed in R13, which has not been routed;
* `make signoff` has not yet run from a clean checkout in one piece. R12
  started from R11's placement, which the same scripts give, and detailed
  routing alone took 2 h 57 min at twelve threads with a peak of 42.8 GB,
  so the whole build takes well over the five hours aimed at. The
  router's violations after the first iterations lie evenly over the core,
  mostly M2 end-of-line keep-outs; their cause is not found;
* insertion delay and skew of R13 are judged on global-route estimates
  only; on placement parasitics its latest pin reads 381.2 ps;
* sign-off's `record` check fails on R12, because the main figures (power,
  wire length, cell area, hold slack, endpoints) have moved since R07 and
  `runs/signoff.csv` has not been recorded again; it is to be recorded from
  the run that signs off;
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
minutes on an otherwise idle machine, and on a clean clone of commit
664af00 in 24.9 minutes, with an ECO round running beside it for part of
the time.

`make signoff` rebuilds everything outside CI: the flow to GDS (placement
at six threads, the clock tree and routing at twelve, both fixed so that
the results repeat; detailed routing alone took 2 h 57 min in run R12), a
whole `signoff run` on that database, whose parasitics the timing ECO on
the routed database then reads (`make eco`), the views of the ECO database
(LEF, and Liberty for each corner written in a session of its own), `signoff
run` on every check of the ECO database, and the own checks
(`check-scan-shift`, `check-xprop`, `check-reset-release`,
`check-sram-models`, `check-block`). `make handoff HANDOFF_RUN=...` then
collects the hand-off views with a manifest, and refuses a sign-off run
that failed.
