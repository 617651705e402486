R14 make signoff from a clean checkout
======================================

Run R14 is ``make signoff`` in a fresh clone of commit f3983ad, in a folder
of its own with an empty ``build/``, started at 03:03 UTC. Three later
commits were pulled into the clone while it ran, each before the first
step that reads a file it changes, so every step ran with the files of
the commit last pulled:

=======  ===========  ==========================================  =====================
commit   pulled at    what changed                                stage then running
=======  ===========  ==========================================  =====================
31327b3  03:59        ECO routing: held wires detached            global routing
5a28e59  05:19        ECO routing: the router's patches held      final report
d442f33  05:36        pending rows after R13's ECO sign-off       ECO routing
=======  ===========  ==========================================  =====================

Nothing that the flow reads before the ECO changed between f3983ad and
d442f33, and the sign-off configuration changed only in
``signoff/pending``. The machine was shared with the R13 experiments for
the whole run.

Repeatability
-------------

The run rebuilt R11's synthesis and placement and R13's global-route and
routed databases bit for bit (the flow's checksums of ``1_synth``,
``3_5_place_dp``, ``5_1_grt`` and ``5_2_route`` are equal), although
R13's tree and global routing ran at four threads and R14's at twelve.
Its ECO repaired the same 65 hold endpoints, one slew and one setup
endpoint and routed the same 292 nets.

Time
----

========================================  ==========
step                                      time
========================================  ==========
synthesis and floorplan                   7 min
placement                                 26 min
clock tree                                12 min
global routing and its repair             19 min
detailed routing                          57 min
fill, final report, GDS                   12 min
sign-off extraction for the ECO           8 min
ECO repair and ECO routing                9 min
ECO final report, GDS and views           15 min
start of the sign-off run                 2 h 52 min
sign-off run, ``-j 8``                    51 min
own checks and the layout picture         7 min
whole ``make signoff``                    3 h 50 min
========================================  ==========

Detailed routing took 57 minutes here against 38 in R13, because two
other routing runs shared the machine.

Sign-off
--------

The sign-off run ended ``SIGNOFF OPEN bgu (not signed off): 25 passed;
open: routing, drc``. ``lock`` was not applicable, because the clone has no
copy of the locked limits beside it, and ``record`` wrote the run's figures
to ``runs/signoff.csv`` (``--record``), which is committed from it.

=================================  ===================================
item                               R14
=================================  ===================================
setup, SS, func                    +9.9 ps (TT +102.9, FF +142.9)
hold, worst of SS, TT, FF          +1.7 ps at FF, a coefficient SRAM's
                                   write data (estimate); +23.6 at SS
shift                              setup +3.19 ns, hold as in func
worst slew, SS                     306.4 ps (limit 320)
clock pin slew, TT                 23.9 ps (limit 60)
port registers from their mean     20.5 ps at SS (limit 47.2)
router-rule violations             31 corner spacing, M2 13, M3 18
DRC markers judged                 10, M2.S.6 5, M3.S.6 5
power on the workload, TT          61.9 mW (estimate)
static drop                        0.85% VDD, 0.78% VSS (estimate)
gate-level bench                   flat frame 5.00 clocks a pair,
                                   slice 1.00 clocks a pixel,
                                   latency 14 cycles
=================================  ===================================

Routing and DRC are open on the ECO's corner-spacing violations against
held wires (``r13_routed.rst``). Before the ECO, the same routing had none
(R13). With the router's patches held, the end-of-line keep-outs that R13e
had are gone, and 31 of its 41 violations remain.

Own checks and hand-off
-----------------------

``make signoff`` ended with status 0 at 06:53 UTC. Every own check passed
on the ECO database: ``check-scan-shift`` (8 chains, 16,186 flops),
``check-xprop``, ``check-reset-release`` (both release orders),
``check-sram-models`` and ``check-block`` (clk 290.2 / 319.1 / 355.9 ps
and 65.7 ps spread at SS, 55.6 ps at FF; SLVT 3.32%; no signal net above
M7). ``make handoff HANDOFF_RUN=R14`` then collected every view, with a
manifest that names commit d442f33, the sign-off verdict OPEN and each
file's sha256, and marks the tree not clean (``runs/signoff.csv``, which
the run rewrote). The three SPEF files are equal, since sign-off extracts
one set of parasitics and times each corner with it.
