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

The block is not signed off. Run R07 (the scripts of commit 4a8b83a, on
the RTL of c89cf1c) is routed with no violation, has a GDS, and has
been through the whole `signoff run` on its routed database and GDS in
both modes and at SS, TT and FF with extracted parasitics. Hold misses on
one class of scan paths, the clock-pin slew and two port registers break
the clock rules, and one scan-enable net and the scan outputs break the
electrical rules; each stands in `signoff/pending` with its figure. The
block is flat, so its flat timing is this run's timing. Figures that rest
on the SRAMs' typical-only Liberty views (paths through a macro, power, IR
drop) are estimates.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | met in `func` and `shift` at SS, TT and FF | signoff `slack`, run R07 |
| hold, SS and FF | 8 ps uncertainty | missed on splatter scan inputs: -9.1 ps at SS (1 endpoint), -33.1 ps at TT (14), -48.0 ps at FF (66) | signoff `slack`, run R07 |
| clocks | built tree, clock-pin slew at most 60 ps at TT, port registers within 5% of the period of their mean | 6 of 16,209 clock pins over 60 ps (worst 156.6 ps); one port register 81.5 ps early at SS | signoff `clocks`, run R07 |
| clock tree | project bars: insertion at most 40% of the period, skew at most 10% | clk insertion 326.6 / 426.3 / 537.3 ps at SS (min, mean, max), skew 210.7 ps at SS and 154.0 ps at FF; hclk 115.5 ps, 3.5 ps | `make check-block`, run R07 |
| slew, capacitance, fanout | Liberty and SDC limits, a buffer at every port | one pin at 348.5 ps against 320 ps (scan-enable root); the eight `scan_out` ports unbuffered | signoff `electrical`, run R07 |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact | bench run `flat`, commit c89cf1c |
| slice pass, clocks per pixel | at most 1.0 | 1.00 | bench run `workload`, commit c89cf1c |
| slicer latency without backpressure | at most 20 cycles | 14 cycles; at most 20 pixels held after a stall | bench runs `workload` and `stress`, commit c89cf1c |
| size | 100,000 cells in the locked limits (1.5 times allowed) | 100,860 cells synthesized, 114,057 placed (buffers and clock tree included) | signoff `size`, run R07 |
| outline | 1.4:1, 53% at the first synthesis | die 305.424 x 218.16 um; 53.2% at the start, 54.2% routed | flow/config.mk; `make check-block`, run R07 |
| SLVT share | at most 28% of cells | 0.71% (808 of 114,057) | `make check-block`, run R07 |
| signal layers | M1 to M7, M8 and M9 power | signals on M2 to M7, clock tree on M5 to M7; detailed routing ends with 0 violations | run R07; signoff `routing` |
| static IR drop | at most 3% per rail | 0.58% on VDD, 0.53% on VSS (estimate, 61.2 mW on the workload) | signoff `ir` and `power`, run R07 |
| DRC, LVS, antennas | the kit's deck; no class beyond a stock block's | DRC: 258 rules, nothing outside the 20 rule classes that stock blocks break too (73,065 markers there, not judged), on 137 of the die's 682 windows; LVS passes (metal and vias traced to the cells' pins; the kit has no LVS deck); signoff's antenna check has nothing to judge on ASAP7, and the flow's check after routing found no violation | signoff `drc`, `lvs`, `antenna`, run R07 |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage`, run R07 (on the RTL of c89cf1c) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff `mutants`, run R07 |
| equivalence, structure, crossings, gate-level bench | pass | all pass on the final netlist | signoff, run R07 |
| netlist against RTL | pass | open: 151 solver registers differ over random cycles, 535 undecided, and the six moment-SRAM clock pins unmatched (they hang on cloned gates); all items passed on R05a before the gate hooks | signoff `rtl`, run R07 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written (`make views`, Liberty at SS and FF in sessions of their own) | run R07 |
| scan chains | every chain shifts | 8 chains, 16,199 flops, all pass on the final netlist | `make check-scan-shift`, run R07 |
| control outputs after reset | never unknown | pass | `make check-xprop`, RTL of c89cf1c |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, rtl, slack, clocks, electrical and sdc open, every miss in `signoff/pending`; record passes against `runs/signoff.csv` | `signoff run`, run R07 (second run, with the pending list of this commit) |

## RTL freeze

The RTL was frozen at commit f72a77e with the outline of `flow/config.mk`:
die 305.424 x 218.16 um (66,631 um2), core 301.104 x 213.84 um
(64,388 um2), 1.4:1, 53.2% utilization at the start. The outline never
grows. Commit c89cf1c changed the RTL after the freeze, for reasons from run
R05 and the design review (rows R7 and R8 of `doc/design_review.rst`): every
clock gate takes the ungated clock, and the port gates' copy of the core
reset has a synchronizer of its own. The locked limits do not hold the
outline.

## What is closed and what is open

Closed:

* the specification with its bit-exact arithmetic, the interface
  specification and the design review table (`doc/`);
* the reference model and its cases, the full RTL at six guide bins, and a
  self-checking testbench that passes bit-exactly, with coverage and
  mutants in CI;
* constraints for `func` and `shift`, the synthesis script, the floorplan,
  pins, power grid, scan swap and stitching, placement, the clock-gate
  merge and clone hooks, the clock tree with the SRAM clock pins behind
  buffers of their own, and the repair after global routing (`flow/`);
* the first routed database and GDS (run R07): detailed routing with no
  violation, setup met in both modes at every corner, static IR drop under
  0.6% (estimate), and `signoff` passing placement, macros, grid, routing,
  DRC, LVS, parasitics, corners, power, IR, equivalence, structure,
  crossings, the gate-level bench and the record of its figures;
* the project's own checks: scan shift through every chain on the final
  netlist, the four-state reset check in Icarus, and the block check of
  outline, utilization, SLVT share, skew and insertion delay, each shown
  failing on a bad input (`scripts/`).

Open (each in `signoff/pending` with its figure):

* hold misses on the splatter's scan inputs, -48.0 ps at FF on 66
  endpoints. The capturing registers sit at the end of long leaf nets of
  the tree, and the repair after global routing stopped at its buffer
  bound. `make eco` (`flow/eco_timing.tcl`) repairs the routed database with
  the sign-off run's parasitics and also buffers the scan outputs and the
  scan-enable root. Its first round closed hold in the flow's timing but
  was stopped in detailed routing for the landing, so no ECO database
  exists yet and `make signoff` does not include it (`runs/r07_first_routed.rst`);
* the clock tree is still deeper and wider than the project's own bars
  (insertion up to 537 ps at SS against 377 ps, skew 211 ps against
  94 ps), six leaf nets break the 60 ps clock-pin slew at TT, and the port
  gates' own reset synchronizer is clocked 81.5 ps ahead of the port
  registers' mean;
* the scan outputs have no port buffer and the scan-enable root net is
  28 ps over its slew limit in the routed base database;
* `signoff` `rtl` does not match the final netlist to the RTL on part of
  the solver and on the moment SRAMs' clock pins, although the final
  netlist is proved equal to the synthesized one and the gate-level bench
  passes on it; the cause is not yet analysed;
* the locked limits give `hresetn` no port budget. AHB-Lite releases it on
  an `hclk` edge and the address-phase registers use it as a synchronous
  reset, so the SDC gives it the AHB-Lite input budget of 1.25 ns, which the
  `sdc` check rejects for want of a limit. The item stands in
  `signoff/pending` as a limit that misstates the specification, for the
  whole run and for CI's early run;
* the cell count is twice the plan's estimate (`runs/r01_first_synthesis.rst`);
* three mutants survive the default draw and cannot be seen at the ports:
  the slicer's clock gate held open, and a coefficient SRAM's chip enable
  held high (two mutants). The bench may not reach inside the design, so
  no bench check covers them;
* the second draw (`--seed 2`) on the RTL of c89cf1c catches 24 of 30 over
  all modules, under the bar of 26, and 17 of 20 in control logic. No
  port shows the nine survivors, or none within a short run:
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
    never happens for the products with 1,024 and was not reached by any
    run;
  * `bgu_clock_gate.sv:9`, the test enable of the low-resolution gate stuck
    at 1. The splatter, the moment store and the solver are then clocked in
    the slice pass too, where they are idle, so only power changes;
  * `bgu_coef_store.sv:17`, the coefficient SRAMs' chip enable held high.
    The extra reads are never used;
  * `bgu_sram_moment.sv:11`, the write enable of moment SRAM 1 held high.
    Every read then also writes the sum register into the word it reads,
    but the read returns the old word, and each such word is written again
    (splatter reads) or its cell is untouched (solver reads) before it is
    read next;
  * `bgu_cdc.sv:145`, the capture of `CH` inverted, so the core copy
    follows the fabric register except at the request's rise. The core
    reads `CH` only at the start of the low-resolution pass, three `clk`
    edges after the capture. At the specified clock periods the fabric
    value cannot change before then, because configuration writes are
    refused while busy and a fabric reset clears the configuration one
    `hclk` cycle after the rest;
  * `bgu_splat_front.sv:205`, the column counter not cleared at the start
    of the low-resolution pass. It is already 0 then, after reset and
    after the last pair of every frame;
  * `bgu_ahb_regs.sv:367`, read data loaded for a refused read that waited
    for the internal reset after `hresetn`. The specification does not say
    what `hrdata` holds during an ERROR response, so the bench does not
    check it there;
* the reset release check (`tb/reset_release.sh`) runs the bench's core
  reset test with either core reset synchronizer released one edge after
  the other (design review row R8). It passes in both orders and fails on
  the fault `tests/cases/faults/pair_ready_reset_high.sed`, but no make
  target runs it yet, so neither CI nor `make signoff` includes it;
* `make signoff` has not run from a clean checkout in one piece (R07 was
  built stage by stage, see its record).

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
| `doc/` | specification, interface, units and the design review |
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
four-state reset check with its failure test beside the flow through
global placement with its log check. On the globally placed database it
then runs the floorplan and scan check (`scripts/check_floorplan.tcl`,
also shown failing on two bad databases and a bad configuration), the
block check's failure test and `signoff run --early`. CI took 19.7 minutes
in run R10, measured while two other flows shared the machine.

`make signoff` rebuilds everything outside CI: the flow to GDS (placement
at six threads, the clock tree and routing at twelve, both fixed so that
the results repeat; detailed routing alone takes about three hours), the views
(LEF, Liberty for each corner, netlist, SPEF), `signoff run` on every
check, and the own checks (`check-scan-shift`, `check-xprop`,
`check-block`).
