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

![Block after the clock tree and global routing, run R06c](doc/images/global_route.png)

The picture is run R06c after the clock tree and global routing (cells
only, no wires), drawn by `flow/image.py` from the database's DEF: the
coefficient macros at the west edge, the moment macros in mirrored pairs at
the north edge, the slicer's output FIFO as the island near the east edge.

## Targets and results

The block is not signed off. Run R06c has passed the clock tree and global
routing (no overflow), and its detailed routing was stopped in its second
iteration for the landing, so no GDS and no full `signoff run` on a routed
database exist yet. Timing below is from the flow's own estimates; figures that rest
on the SRAMs' typical-only Liberty views are estimates too. The block is
flat, so its flat timing is the run's timing.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | WNS -3.9 ps after the tree's repair (placement parasitics); -142.8 ps, TNS -4.85 ns on global-route parasitics | run R06c, commit db59ed3 |
| hold, SS and FF | 8 ps uncertainty | WNS -56 ps at SS after the tree's repair (169 endpoints); -91 ps at FF on global-route parasitics | run R06c |
| clock tree | project bars: insertion at most 40% of the period, skew at most 10% | clk insertion 413 / 515 / 620 ps at SS (min, mean, max), skew 207 ps; nine in ten registers within 500 to 537 ps; hclk 137 ps, 2 ps | `make check-block` on the R06c tree |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact | bench run `flat`, commit c89cf1c |
| slice pass, clocks per pixel | at most 1.0 | 1.00 | bench run `workload`, commit c89cf1c |
| slicer latency without backpressure | at most 20 cycles | 14 cycles; at most 20 pixels held after a stall | bench runs `workload` and `stress`, commit c89cf1c |
| size | 100,000 cells in the locked limits (1.5 times allowed) | 100,860 cells synthesized; signoff `size` passes | run R06c |
| outline | 1.4:1, 53% at the first synthesis | die 305.424 x 218.16 um; 53.2% at the start, 53.8% after the tree | flow/config.mk; `make check-block` |
| SLVT share | at most 28% of cells | 0.60% (667 of 110,463) after the tree | `make check-block`, run R06c |
| signal layers | M1 to M7, M8 and M9 power | routing on M2 to M7, upper clock tree on M5 to M7; global route 0 overflow | run R06c |
| static IR drop | at most 3% per rail | not run | |
| coverage | 90% of lines and branches | 99.8% of lines, 98.8% of branches | signoff `coverage`, commit c89cf1c |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (default draw) | signoff `mutants`, commit c89cf1c |
| equivalence, structure, crossings | pass | all pass | signoff on the R06c tree database |
| scan chains | every chain shifts | 8 chains, 16,199 flops, all pass | `make check-scan-shift` on the R05a tree database |
| control outputs after reset | never unknown | pass | `make check-xprop`, commit f72a77e |
| sign-off | SIGNOFF PASS | not run on a routed database; the open items stand in `signoff/pending` | |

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
  self-checking testbench of twelve runs that passes bit-exactly, with
  coverage and mutants in CI;
* constraints for `func` and `shift`, the synthesis script, the floorplan,
  pins, power grid, scan swap and stitching, placement, the clock-gate
  merge and clone hooks, and the clock tree with the SRAM clock pins behind
  buffers of their own (`flow/`);
* one level of clock gating: 108 synthesized gates moved onto the ungated
  clock, every gate split into clones of at most 64 registers within 40 um,
  and the tree built without insertion-delay balancing (`runs/r06`);
* clock-domain crossings: `signoff` crossings passes on the R06c tree;
* the project's own checks: scan shift through every chain on a netlist,
  the four-state reset check in Icarus, and the block check of outline,
  utilization, SLVT share, skew and insertion delay, each shown failing on
  a bad input (`scripts/`).

Open (each in `signoff/pending` with its figure):

* detailed routing of R06c was stopped for the landing in its second
  iteration (25,031 violations after the first pass, 2,690 after the
  first repair iteration, about two hours in); fill, GDS, the hand-off
  views and the full `signoff run` in both modes and corners are not done
  (`make signoff` is written but has not completed once);
* timing: on global-route parasitics R06c misses setup by 142.8 ps (TNS
  -4.85 ns) and hold by 91 ps at FF. The stock repair after global routing
  stalled (`runs/r06`), so these go to a scripted repair of the routed
  database, which is not written yet;
* the clock tree is still deeper and wider than the project's own bars
  (insertion 413 to 620 ps at SS against 377 ps, skew 207 ps against 94 ps
  on the R06c tree). Nine in ten registers arrive within 37 ps of each
  other; the spread is in a few groups and in the ungated registers;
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
  no bench check covers them; a second draw (`--seed 2`) reached 22 of 30
  before commit c89cf1c and has not been repeated;
* no bench run forces the two core reset synchronizers to release on
  different edges (design review row R8);
* CI takes about an hour, over the 20-minute aim.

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
run signoff/bgu.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check and its failure test, the flow through detailed
placement with its log check and the floorplan and scan check
(`scripts/check_floorplan.tcl`, also shown failing on a bad database and a
bad configuration), the block check's failure test, and `signoff run
--early` on the placed database.

`make signoff` rebuilds everything outside CI: the flow to GDS (placement
at six threads, the clock tree and routing at twelve, both fixed so that
the results repeat), the views
(LEF, Liberty for each corner, netlist, SPEF), `signoff run` on every
check, and the own checks (`check-scan-shift`, `check-xprop`,
`check-block`).
