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

![Routed block, run R07](doc/images/routed.png)

The picture is the routed block of run R07, drawn by `flow/image.py` from
the final DEF: cells and fill in blue, macros in purple, signal wires on M4
(green), M5 (orange, mostly the clock tree), M6 (grey) and M7 (red), ports in
yellow. The coefficient macros stand at the west edge, the moment macros in
mirrored pairs at the north edge, and the slicer's output FIFO is the
island near the east edge.

## Targets and results

The block is not signed off. The last sign-off run is that of run R07
(scripts of commit 4a8b83a, RTL of c89cf1c): routed with no violation, a
GDS, and the whole `signoff run` in both modes at SS, TT and FF with
extracted parasitics, ending SIGNOFF OPEN. Run R08 (scripts of commit
75511b3, same RTL) rebuilt the clock tree at its cause and reached global
routing with setup and hold met there; its detailed routing was stopped
after 100 minutes, in iteration 1. Run R11 (commit 4585c47) added the
synthesis that keeps every flop's name and the reviewed tree, and reached
global routing. No routed database or sign-off run exists for either yet.
Figures that rest on the SRAMs' typical-only Liberty views (paths through a
macro, power, IR drop) are estimates. The block is flat, so its flat
timing is each run's timing.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | R07 met in `func` and `shift` at SS, TT and FF (+5.6 ps); on global-route parasitics R08 -0.02 ps and R11 -18.3 ps | signoff `slack`, run R07; flow logs, runs R08 and R11 |
| hold, SS and FF | 8 ps uncertainty | R07 missed on splatter scan inputs: -9.1 ps at SS, -33.1 ps at TT, -48.0 ps at FF (66 endpoints); on global-route parasitics R08 +8.4 ps after 2,258 hold buffers and R11 +9.5 ps after 2,418 (R07: 9,111) | signoff `slack`, run R07; flow logs, runs R08 and R11 |
| clock tree | project bars: insertion at most 40% of the period (377.2 ps), skew at most 10% (94.3 ps) | R07 routed: 326.6 / 426.3 / 537.3 ps at SS (min, mean, max), skew 210.7 ps. R08 on placement parasitics: 297.3 / 348.1 / 393.1 ps, skew 95.7 ps at SS and 63.2 ps at FF. The committed tree on R11's placement (e7): 325.7 / 346.6 / 385.5 ps, skew 59.8 ps at SS and 55.1 ps at FF; the timed-path skew row reads 124.5 ps at SS, because it counts the clock gates' own checks (design review R10) | `make check-block`, runs R07, R08 and R11 |
| clocks | built tree, clock-pin slew at most 60 ps at TT, port registers within 5% of the period of their mean | R07: 6 of 16,209 clock pins over 60 ps (worst 156.6 ps), one port register 81.5 ps early at SS; not yet measured on R08 | signoff `clocks`, run R07 |
| slew, capacitance, fanout | Liberty and SDC limits, a buffer at every port | R07: scan-enable root 348.5 ps against 320 ps, eight `scan_out` ports unbuffered. R08 buffers the scan outputs when stitching and has no slew or capacitance miss on global-route parasitics | signoff `electrical`, run R07; flow log, run R08 |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact | bench run `flat`, commit c89cf1c |
| slice pass, clocks per pixel | at most 1.0 | 1.00 | bench run `workload`, commit c89cf1c |
| slicer latency without backpressure | at most 20 cycles | 14 cycles; at most 20 pixels held after a stall | bench runs `workload` and `stress`, commit c89cf1c |
| size | 200,000 cells in the locked limits (twice the planned 100,000) | 100,860 cells synthesized, 114,057 placed in R07 | signoff `size`, run R07 |
| outline | frozen at RTL freeze, die area at most 66,632 um2 | die 305.424 x 218.16 um (66,631 um2); 53.2% at the start, 54.2% routed | flow/config.mk; `make check-block`, run R07 |
| SLVT share | at most 28% of cells | R07 0.71%; R08 4.13% (the tree in SLVT) | `make check-block`, runs R07 and R08 |
| signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7, clock trunk on M5 to M7; R07's detailed routing ends with 0 violations | run R07; signoff `routing` |
| static IR drop | at most 3% per rail | 0.58% on VDD, 0.53% on VSS (estimate, 61.2 mW on the workload) | signoff `ir` and `power`, run R07 |
| DRC, LVS, antennas | the kit's deck; no class beyond a stock block's | DRC: nothing outside the 20 rule classes that stock blocks break too; LVS passes; antenna has nothing to judge on ASAP7 and the flow found no violation | signoff `drc`, `lvs`, `antenna`, run R07 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage`, run R07 (RTL of c89cf1c) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; the draw with `--seed 2` catches 24 of 30 and 18 of 20 | signoff `mutants`, run R07; `--seed 2` on commit edcbff4 |
| equivalence, structure, crossings, gate-level bench | pass | all pass on R07's final netlist | signoff, run R07 |
| netlist against RTL | pass | R07 fails: synthesis put RTL names on other bits. With the synthesis of commit 50815ba every item passes, on the synthesized netlist (R09) and on R11's clock-tree database (23 of 49,839 points on 20,000 random cycles, the rest proved) | signoff `rtl`, runs R07, R09 and R11 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for R07 (`make views`); `make handoff` collects them with a manifest | run R07 |
| scan chains | every chain shifts | 8 chains, 16,199 flops, all pass on R07's final netlist | `make check-scan-shift`, run R07 |
| control outputs after reset | never unknown | pass | `make check-xprop`, RTL of c89cf1c |
| sign-off | SIGNOFF PASS | R07: SIGNOFF OPEN, 24 checks pass, rtl, slack, clocks, electrical and sdc open; the sdc rows are gone since the locked limits gave `hresetn` its budget | `signoff run`, run R07 |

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
  merge and clone hooks, our own clock trunk with balanced leaves and
  chains stitched again by leaf, the repair after the tree and after global
  routing, and the timing ECO stage (`flow/`);
* the clock tree at its cause (run R08): insertion at SS from 345.7 /
  456.5 / 638.4 ps with the stock tree builder to 297.3 / 348.1 / 393.1 ps,
  and the spread from 292.8 to 95.7 ps, on one placement and before repair
  (`runs/r08_clock_tree.rst`). Hold then needed 1,364 buffers after the
  tree and 894 after global routing, against 9,111 in R07;
* the `rtl` mismatch diagnosed: synthesis widened two solver arrays and
  recoded the state registers under other bits' RTL names; the synthesis
  script now keeps every name (`runs/r09_rtl_register_names.rst`);
* CI through global placement in 19.7 minutes (`runs/r10_ci_time.rst`);
* the first routed database and GDS (run R07), with `signoff` passing
  placement, macros, grid, routing, DRC, LVS, parasitics, corners, power,
  IR, equivalence, structure, crossings and the gate-level bench;
* the project's own checks, each shown failing on a bad input
  (`scripts/`, `tb/`): scan shift through every chain, the four-state reset
  check, the block check, the release of the two core reset synchronizers
  one edge apart in both orders (design review row R8), and the SRAM models'
  overwriting write (row 9).

Open (each in `signoff/pending` with its figure, or below):

* no routed database, sign-off run or ECO exists for R08 or R11; `make
  signoff` has not run from a clean checkout in one piece, and the ECO
  stage has not been shown converging. The next run is that one;
* detailed routing is still slow: R08 began with 21,326 violations after
  iteration 0 (52 minutes at twelve threads), mostly on M2 (6,501
  end-of-line keep-outs, 5,059 rechecks, 1,569 shorts), against 25,629 for
  R07, although pin access fell from about 13 minutes to 2. The padding and
  the layer adjustments did not reach the cause (`runs/r08_clock_tree.rst`);
* the tree's review found four faults in R08 (design review R9 to R12).
  The builder's clock-net repair rebuffered the trunk's root net unevenly
  (now off, with a repeater on each root arm), and the early coefficient
  SRAMs now get delay chains ahead of their clock buffers. On R11's
  placement the tree then spreads 59.8 ps at SS and 55.1 ps at FF, but its
  latest pin is 385.5 ps at SS against 377.2 ps on placement parasitics
  (`runs/r11_fixed_synthesis.rst`). Merging small gate clones made the
  spread worse and was taken out again. The timed-path skew row of the
  block check counts the clock gates' own checks and reads 124.5 ps (open);
* the new synthesis costs setup: R11 reached -18.3 ps after the repair at
  global routing, where R08 reached -0.02 ps, on the moment-SRAM read
  paths;
* R07's sign-off misses (hold on scan inputs, clock-pin slew, one port
  register, the scan-enable root and the scan outputs) stand in
  `signoff/pending` until a routed run replaces them;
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
minutes on an otherwise idle machine.

`make signoff` rebuilds everything outside CI: the flow to GDS (placement
at six threads, the clock tree and routing at twelve, both fixed so that
the results repeat; detailed routing alone takes about three hours), the
timing ECO on the routed database (`make eco`), the views of the ECO
database (LEF, Liberty for each corner, netlist, SPEF), `signoff run` on
every check, and the own checks (`check-scan-shift`, `check-xprop`,
`check-reset-release`, `check-sram-models`, `check-block`). `make handoff
HANDOFF_RUN=...` then collects the hand-off views with a manifest.
