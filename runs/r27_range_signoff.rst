R27 release 1.2 signed off
==========================

R27 built release 1.2 in a fresh clone (``/var/cache/bgu-build/clean-s16``)
and signed it off: ``make range-signoff`` at commit 9d85cc8 gave ``SIGNOFF
PASS`` for ``bgu_range`` in both modes at SS, TT and FF, and the project's
own checks passed on the same database. ``make range-handoff
HANDOFF_RUN=R27`` then collected the views with their manifest.

How the clone got there
-----------------------

- The clone was made at 1cea825, and ``make final`` and ``make eco`` built
  release 1.0 there from 05:22 to 06:54 (1 h 32 min, beside other runs).
- At 07:12 it was brought to a4820fb and ``make range-signoff`` started.
  Its ``make eco`` built release 1.0's final database again with the
  changed ECO scripts (R28: equal to R17's byte for byte), and its range
  steps ran up to the timing ECO's extraction. It was stopped at 07:40,
  when R26 had shown that the four-state check read release 1.0's ``ID``.
- At 07:41 it was brought to 9d85cc8, which fixes that check and builds
  release 1.0's final database only where it is missing, and ``make
  range-signoff`` ran from the patched copy to the last own check in one
  run, until 08:34 (53 min).

Every step of that last run read the files of 9d85cc8. The ECO steps gave
the same database as R26's, byte for byte (``6_final.def``), although
R26 routed at four and six threads and R27 at twelve.

=================================  =========  ===========================
step                               time       result
=================================  =========  ===========================
patched copy and its synthesis     1 min 37   101,298 cells
functional ECO                     0 min 41   665 cells, 882 nets
its routing                        4 min 39   2,073 nets, 0 violations
equivalence on its netlist         57 s       pass
extraction for the timing ECO      4 min 40   SS, TT, FF
timing ECO and its routing         8 min      50 swaps, 36 buffers, 200
                                              nets, 0 violations
report, GDS and views              8 min      LEF equal to R17's
sign-off run                       22 min     ``SIGNOFF PASS``
own checks and picture             3 min      all pass
=================================  =========  ===========================

Sign-off
--------

::

    SIGNOFF PASS bgu_range: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` has no locked copy to compare with in the clone, and ``record``
had no earlier rows of ``bgu_range``; this run wrote them
(``--record``), and ``runs/signoff.csv`` is committed from it. The frozen
check compared the final database with R17's (the clone's rebuilt copy of
it): ports, pins, pin order, outline and placement kept.

=============================  ===========================  ===========================
figure                         R27 (release 1.2)            R17 (release 1.0)
=============================  ===========================  ===========================
setup at SS                    +4.19 ps (moment SRAM 0      +4.09 ps (the same kind of
                               read data, an estimate)      path)
setup at TT, FF                +102.5, +142.2 ps            +102.9, +142.9 ps
setup in ``shift`` at SS       +3.19 ns                     +3.19 ns
hold at SS                     +23.9 ps (a column register  +23.6 ps
                               into the slicer's bases)
hold at FF                     +4.93 ps (solver write data  +1.79 ps (``pair_tdata[41]``)
                               into coefficient SRAM 0, an
                               estimate)
worst clock-pin slew, TT       56.5 ps (bar 60), a stage    23.9 ps
                               flop's clock
worst slew at SS               317.3 ps (bar 320)           317.3 ps
port registers from the mean   20.6 ps ``clk``, 2.7 ps      20.5 ps ``clk``
                               ``hclk``
frozen: added, moved           701, 0 (goals 800, 0)        n/a
frozen: resized, removed       6, 0                         n/a
frozen: nets rerouted          2,051 (goal 2,600)           n/a
bench latency                  15 cycles                    14 cycles
mutants                        27 of 30, 20 of 20           27 of 30, 20 of 20
coverage, lines and branches   99.8%, 98.8%                 99.8%, 98.8%
power on the workload, TT      62.1 mW (estimate)           61.9 mW (estimate)
static drop VDD                0.85% (estimate)             0.85% (estimate)
DRC, LVS, router rules         clean                        clean
=============================  ===========================  ===========================

R17's worst hold path, ``pair_tdata[41]`` at FF, is no longer among the
worst. The new logic's own worst paths, on R27's extraction in ``func``
mode (the same script as R26's, with the same figures):

=====================================  =========  ========
path                                   SS (ps)    FF (ps)
=====================================  =========  ========
setup, sum registers to the stage      +443.0     +680.9
setup, captured range to the stage     +182.4     +543.9
setup, stage to the FIFO head          +23.6      +472.2
setup, synchronized request to the     +146.9     +519.1
captured range
setup, fabric to captured (943 ps)     +530.4     +724.7
setup, into the register block         +470.6     +819.8
hold, into the stage (a scan input)    +41.4      +5.40
hold, stage to the FIFO (scan input)   +58.5      +21.4
hold, into the captured range          +29.6      +12.1
hold, into the register block          +39.8      +14.6
=====================================  =========  ========

The cells added by group and their places are R26's (``r26_range_eco_trial.rst``).
``doc/images/routed_range.png`` shows R27's routed block with those cells
in red: the register block at the south edge, the captured copy on the
leaves of the crossing block, and the comparisons, stage and selects
between the sum registers and the output FIFO.

Own checks
----------

=====================  ===========================================================
check                  R27
=====================  ===========================================================
scan shift             8 chains, 16,266 flops (clk 2,297 or 2,298 a chain, hclk
                       185), all pass
four-state reset       patched RTL and bench, 0 failures
reset release          both orders pass
SRAM models            pass
``check-block`` at SS  clk insertion 297.2 / 326.3 / 362.8 ps (bar 377.2), spread
                       65.6 ps (bar 94.3); hclk 91.0 / 93.2 / 96.4 ps; SLVT 3.34%
``check-block`` at FF  clk 208.2 / 230.7 / 263.6 ps, spread 55.4 ps
=====================  ===========================================================

Every clk sink arrives about 7 ps later than in R17 at SS (290.2 / 319.1 /
355.9 ps then), and the spread is unchanged (65.7 ps then); the block's
Liberty moves its ``clk`` arcs by up to 7.5 ps the same way. The
captured copy's flops arrive with their leaf mates (338 to 349 ps in
R25's trial). The stage's leaf, one BUFx8 driving all 40 stage flops
over 57 um, gives the worst clock-pin slew of the block, 56.5 ps at TT
against the bar of 60 (R17: 23.9 ps). Splitting its last level into four
buffers of about ten flops each, as the gate clones above the sum
registers are split, would restore the margin; it is not done in release
1.2.
