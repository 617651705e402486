R17 release 1.0 signed off
==========================

Run R17 is ``make final`` and then ``make signoff`` in a fresh clone with
an empty ``build/``, followed by ``make handoff HANDOFF_RUN=R17``. The clone
was made at commit 17fc0fe. Commits d824451 (the ECO reads the constraints
after the parasitics) and 6137e88 (records only) were pulled in during
``make final``, which reads neither ``flow/eco_timing.tcl`` nor ``runs/``,
so every step read the files of commit 6137e88, which is release 1.0. A CI
run (``.ci/run`` on a clean clone of 6137e88, at the lowest priority)
shared the machine during placement and routing.

Time: ``make final`` 58 minutes (global placement 5 min 15 s, detailed
placement 3 min 56 s, clock tree 7 min 9 s, global routing 10 min 40 s,
detailed routing 14 min 6 s at twelve threads with a peak of 20.1 GB), then
``make signoff`` 48 minutes (sign-off extraction of the base, ECO, report
and GDS of the ECO variant, views, the sign-off run in 23 minutes and the
own checks). In all 1 h 47 min.

Result
------

::

    PASS  slack        42 of 42 items passed, 322 s
    PASS  routing      6 of 6 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 1381 s
    figures: ... power_mw=61.942 period_ns=0.943 setup_slack_ns=0.004087 hold_slack_ns=0.001786 ...
    SIGNOFF PASS bgu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's own
folder; ``signoff lock`` in the project passed against the lock. The
record check wrote ``runs/signoff.csv``, committed from this run.

The base flow rebuilt the same routed database as R16 (the final DEF of
both runs has the same checksum). The ECO of d824451 made 73 swaps on it,
setup -6.57 to +4.09 ps and hold -3.77 to +2.04 ps at its own reading, with
no buffer and no net routed again.

=============================  =============================  ==========================
item                           R16 (dada5a6)                  R17 (6137e88)
=============================  =============================  ==========================
verdict                        SIGNOFF FAIL, slack            SIGNOFF PASS
setup, worst at SS             +4.09 ps                       +4.09 ps (moment SRAM read
                                                              data, an estimate)
setup at TT, FF; shift at SS   +102.9, +142.9 ps; +3.19 ns    same
hold, worst at FF              -0.76 ps (``pair_tdata[41]``)  +1.79 ps, same path
hold, worst at SS              +23.6 ps                       +23.6 ps
ECO swaps, buffers, reroutes   66, 0, 0                       73, 0, 0
worst data slew at SS          317.3 ps                       317.3 ps (limit 320)
clock-pin slew at TT           23.9 ps                        23.9 ps (limit 60)
port registers from the mean   20.5 ps                        20.5 ps (limit 47.2)
clk insertion at SS            290.2 / 319.1 / 355.9 ps       same
clk spread at SS and FF        65.7 / 55.6 ps                 same
router rules, DRC markers      0, 0                           0, 0
power at TT (estimate)         61.9 mW                        61.9 mW
IR drop VDD / VSS (estimate)   0.85 / 0.78%                   0.85 / 0.78%
SLVT share                     3.32%                          3.32% (3,533 of 106,259)
=============================  =============================  ==========================

The own checks passed: scan shift through all eight chains (16,186 flops),
the four-state reset check, the reset release check in both orders, the
SRAM model check and ``check-block`` at SS and FF.

Hand-off
--------

``make handoff HANDOFF_RUN=R17`` collected the views with their manifest::

    run      R17
    variant  eco
    commit   6137e88baab501c41bacd91de7f05777b3580d0a (not clean, 1 paths differ from the commit)
    signoff  build/signoff/bgu (bgu SIGNOFF PASS)

The path that differs is ``runs/signoff.csv``, rewritten by the record
check. The files are the routed database, GDS, final netlist, abstract
LEF, Liberty at SS and FF, SPEF at SS, TT and FF (one extraction), the
constraints of both modes at each corner as sign-off read them, and the
sign-off report. The port figures of the integration notes come from this
Liberty; it equals timing without derate and uncertainty (R16 record,
section "Liberty against timing").

Left as it was
--------------

Setup at SS (+4.09 ps) rests on the moment SRAMs' typical view, and hold at
FF (+1.79 ps) on one input path. Both margins are thin. The flow's own final
report still gives 5.45% IR drop with its own sources, against sign-off's
0.85%; the report was not changed.
