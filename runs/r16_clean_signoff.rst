R16 make signoff with the threshold-swap ECO
============================================

Run R16 is ``make final`` and then ``make signoff`` in a fresh clone of
commit dada5a6 with an empty ``build/``, on a machine that ran nothing
else. Commit 17fc0fe, which only empties ``signoff/pending``, was pulled in
before the sign-off run, the first step that reads that file. The run took
1 h 48 min in all: ``make final`` 61 minutes, then the sign-off extraction
of the base, the ECO, the views, the sign-off run and the own checks in
47 minutes.

Result
------

The verdict is ``SIGNOFF FAIL`` on one hold path, with every other check
passing, ``routing`` and ``drc`` included::

    FAIL  slack        40 of 42 items passed, 372 s
            fail hold/func/FF: -0.00076 ns (at least 0), pair_tdata[41] to u_splat.digit[9]_reg/D; 1 of 33906 endpoints miss, by 0.00076 ns in all
            fail hold/shift/FF: -0.00076 ns (at least 0), pair_tdata[41] to u_splat.digit[9]_reg/D; 1 of 50703 endpoints miss, by 0.00076 ns in all
    PASS  routing      6 of 6 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1384 s
    SIGNOFF FAIL bgu (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The base flow rebuilt R13's routed database again (the same 183,637
router patches, detailed routing in 14 min 42 s at twelve threads, peak
20.3 GB), and the ECO did exactly what it did in R15: 66 swaps, setup
-6.57 to +4.09 ps and hold -3.77 to +0.24 ps at its own reading, no net
routed again. With no wire changed, the router's clean result stands, and
the corner-spacing violations of R14 are gone.

=============================  ==========================  ==========================
item                           R14 (buffer ECO)            R16 (swap ECO)
=============================  ==========================  ==========================
setup, worst at SS             +9.9 ps                     +4.09 ps (moment SRAM read
                                                           data, an estimate)
hold, worst at FF              +1.7 ps                     -0.76 ps, one input path
hold, worst at SS              +23.6 ps                    +23.6 ps
router-rule violations         31                          0
DRC markers judged             10                          0
worst data slew at SS          306.4 ps                    317.3 ps (limit 320)
clk insertion at SS            290.2 / 319.1 / 355.9 ps    290.2 / 319.1 / 355.9 ps
clk spread, SS and FF          65.7 / 55.6 ps              65.7 / 55.6 ps
power at TT (estimate)         61.9 mW                     61.9 mW
IR drop VDD / VSS (estimate)   0.85 / 0.78%                0.85 / 0.78%
=============================  ==========================  ==========================

The own checks after the sign-off run passed: scan shift through all eight
chains (16,186 flops), the four-state reset check, the reset release
check, the SRAM model check and ``check-block``.

Cause of the hold miss
----------------------

The port delays count from the register whose clock arrives nearest the
mean (``at_mean_arrival``). Sign-off picks that register on its own
extraction, one corner at a time: at FF it was
``u_slicer.u_out_fifo.entry[1][3]_reg``. The ECO loaded the flow's final
constraints, written before routing, whose reference register is
``u_solver.norm_raw_target[18]_reg``. On the routed clock tree the two
differ by about 1 ps, which was the whole margin of this input path::

    ECO (flow constraints)     hold +0.24 ps   pair_tdata[41] to u_splat.digit[9]_reg/D
    sign-off, func and shift   hold -0.76 ps   same path, FF

Every cell of the path (two BUFx2 and an AO21x1) was R already, so the
ECO had nothing to swap, and since its reading was above zero it put in
no buffer.

Fix
---

Commit d824451 loads the routed database without constraints, reads
sign-off's parasitics and only then reads the project's constraints, so
that the reference register is picked on the same extraction as in
sign-off. With both corners loaded it picks
``u_solver.partial[1][19]_reg`` and reads -0.51 ps on the path, within
0.25 ps of sign-off. The capturing flip-flop of a hold path is now also a
swap candidate, tried last. Its flavour sets its hold time: the
SDFHx2 from L to R takes the path from -0.51 to +2.04 ps, with +38.5 ps
of setup left at its output and +23.6 ps of hold at its scan input.

On R16's base the new ECO made 73 swaps (1 setup, 2 slew, 70 hold) and
read setup +4.09 ps and hold +2.04 ps, again with no buffer and no net
routed again. Sign-off's slack check alone on its database (the ECO's
output before the fillers go back, which changes no wire) passed::

    PASS  slack        42 of 42 items passed, 287 s
    figures: period_ns=0.943 setup_slack_ns=0.004087 hold_slack_ns=0.001786

Not done in this run
--------------------

No hand-off was made, since the run failed. The block's Liberty was
compared with a timing run on R16's base database, recorded below.

Liberty against timing
----------------------

The flow's own SPEF of R16 is byte for byte sign-off's extraction, apart
from the date line, so the extraction plays no part in the difference of
about 47 ps that R12 found between the block's Liberty and timing.

Timing of two arcs was read on R16's base database at SS in sessions of
their own, with three sets of constraints. The Liberty is the slow view of
R17's hand-off, written by ``flow/views.tcl`` (neither arc's path holds a
cell that R17's ECO swapped). Three views written in the sessions that
first ran ``report_checks`` came out 27 ps later on every clock-to-output
arc than ``flow/views.tcl`` writes for the same path, whatever the
constraints, so they are not used here.

================================  ==============================  ==============================
constraints of the session        clock to ``sliced_tvalid``      setup of ``pixel_tdata[0]``
                                  at 10 fF                        (falling, no uncertainty)
================================  ==============================  ==============================
no driving cells, no derate       542.7 ps                        -122.7 ps
no driving cells, 5% derate       569.9 ps                        -103.0 ps
BUFx2 on every input, derate      587.8 ps                        n/r
Liberty, R17 hand-off             541.0 ps                        -122.8 ps
================================  ==============================  ==============================

The Liberty is the block's timing without the OCV derate and without the
clock uncertainty, within 2 ps on both arcs. Against sign-off's reading
(derate and a BUFx2 on the clock port) its clock-to-output arc is 46.8 ps
early: 27.2 ps of derate and 17.9 ps of driver. That is R12's 47 ps. The
driver is left out on purpose, since the top times its own clock tree to
the pin; the derate and the uncertainty must be applied at the top, as for
any timing model of a block.
