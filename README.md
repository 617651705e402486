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

![Placed block, run R04](doc/images/placed.png)

The picture is the placed block of run R04 (commit 916b582): the coefficient
macros at the west edge, the moment macros in mirrored pairs at the north
edge, the standard cells between them.

## Targets and results

The block is not signed off. It has been carried through placement only: no
clock tree, routing, GDS or full `signoff run` exists yet, so every figure
below that depends on layout is a placement estimate, and figures that rest
on the SRAMs' typical-only Liberty views are estimates too.

| target | specification | result | from |
|---|---|---|---|
| core clock at SS, setup | 943 ps, 5% OCV, 28 ps uncertainty | placed WNS -14.5 ps, TNS -17.2 ps, three endpoints (ideal clocks, before timing repair; macro paths are estimates) | run R04, commit 916b582 |
| hold, SS and FF | 8 ps uncertainty | not measured (no clock tree yet) | |
| flat 240x60 frame, clocks per pair | at most 5.0 | 5.00, bit-exact | bench run `flat`, commit 916b582 |
| slice pass, clocks per pixel | at most 1.0 | 1.00 | bench run `workload`, commit 916b582 |
| slicer latency without backpressure | at most 20 cycles | 14 cycles; at most 20 pixels held after a stall | bench runs `workload` and `stress`, commit 916b582 |
| size | about 50,000 cells planned; 100,000 in the locked limits | 101,079 cells synthesized at six guide bins | run R04 |
| outline | 1.4:1, 53% at the first synthesis | 305.424 x 218.16 um die; 52.2% placed | flow/config.mk; run R04 |
| SLVT share | at most 28% of cells | one cell of 106,720 placed (before timing repair) | run R04 |
| signal layers | M1 to M7, M8 and M9 power | routing limited to M2 to M7; not routed yet | flow/config.mk |
| static IR drop | at most 3% per rail | not run | |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw) | `signoff run --only lock,design,bench,mutants`, commit 916b582 |
| sign-off | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed:

* the specification with its bit-exact arithmetic, the interface
  specification and the design review table (`doc/`);
* the reference model and its cases, the full RTL at six guide bins, and a
  self-checking testbench of twelve runs that passes bit-exactly;
* constraints for `func` and `shift`, the synthesis script with clock-gate
  inference, the floorplan, pins, power grid, scan swap and stitching, and
  placement at 943 ps, with the early sign-off checks of the placed database
  passing.

Open:

* clock tree, routing, GDS, the full `signoff run` in both modes and both
  corners, and the hand-off views;
* gate-level simulation, coverage, the crossings check, the scan shift
  simulation and the four-state Icarus simulation;
* the cell count is twice the plan's estimate (see `runs/r01_first_synthesis.rst`);
* a second mutant draw (`--seed 2`) reaches 22 of 30 over all modules, short
  of the bar. Its survivors are idle SRAM enables and write enables, a clock
  gate's test enable, reciprocal bits below what a coefficient can show, and
  a few reset and test-mode mutants not analysed yet;
* commit 8989ba7 keeps the reset synchronizer's two last stages apart (run
  R04 had the port-gate copy merged back); it passed the bench and the
  mutants but has not been placed;
* the CI flow through placement takes about an hour, over the 20-minute aim.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `bgu` |
| `tb/` | the self-checking testbench and the project's own models of both SRAM macros |
| `model/` | the bit-exact reference model, the case generator and the model's tests |
| `tests/cases/` | test cases written by `model/cases.py` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, synthesis script, floorplan, pin, power-grid and scan hooks |
| `scripts/` | the check that holds the placed design to the floorplan and scan targets |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, units and the design review |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off
tool; only `SIGNOFF PASS` from it counts as signed off. It also uses
Verilator, Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts
(`FLOW_HOME`), KLayout, Python 3 with pytest, and the ASAP7 kit that ORFS
carries.

## Test command

    make ci

`.ci/run` installs pytest and calls it. It runs the model's tests, `signoff
run signoff/bgu.toml --only lock,design,bench,mutants`, the flow through
detailed placement with its log check and the floorplan and scan check
(`scripts/check_floorplan.tcl`, also shown failing on a bad database and a
bad configuration), and `signoff run --early` on the placed database.
