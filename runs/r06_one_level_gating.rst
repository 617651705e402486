R06 One level of clock gating and cloned gates
==============================================

Run R06 took the fixes that R05 called for through a new synthesis,
placement and clock tree: every clock gate on the ungated ``clk`` (commit
c89cf1c) and a reset synchronizer of its own for the port gates. Synthesis,
floorplan and placement ran at six threads, the tree at twelve. Timing is at
SS with 5% OCV on placement parasitics; paths that touch an SRAM rest on its
typical-only view and are estimates.

One level of gates
------------------

The unit gates (solver datapath, three column sets) now take ``clk`` with
the pass enable ANDed into their own. Synthesis still puts its 108 gates on
the clock of the registers it finds, so ``flow/clock_gate_merge.tcl`` moves
each one that falls behind another gate onto that gate's clock, with an AND2
of both enables, before the scan swap::

    [INFO FLW-0132] clock gates: 108 moved ahead of the gate they were behind

Synthesis gave 100,860 cells, and detailed placement 33,581 um2 (52%) with
WNS -4.8 ps and TNS -0.011 ns on ideal clocks. The bench passed 16 of 16
items on the new RTL; coverage and mutants passed (27 of 30 killed, the
three survivors are listed in the README).

The tree builder's balancing
----------------------------

With one level of gates, the first tree (R06a, stock balancing) was still
deep. Only 129 registers of the 16,048 in ``clk`` are ungated. The builder
put 8 to 19 delay buffers in front of almost every gate, and registers
arrived anywhere from 550 to 870 ps. Setup repair reached +0.2 ps, but hold
repair stopped at its bound of 5,548 buffers with 2,700 endpoints failing
(worst -174 ps, TNS -114.7 ns), 1,544 of them scan inputs between registers
clocked 250 ps apart.

We tried the tree's settings on the same placement, with the gates split
into clones by a new hook (``flow/clock_gate_clone.tcl``), each built to the
tree and timed before any repair:

====  =======================================  ======================================
run   tree                                     clk register arrival at SS (ps):
                                               min / 5% / median / 95% / max
====  =======================================  ======================================
R06a  stock balancing                          550 / n/r / n/r / n/r / 870
e1    no balancing                             351 / 447 / 547 / 629 / 701
e2    clones of at most 150, balancing         552 / 599 / 703 / 798 / 812
e3    ``-balance_levels``                      553 / 608 / 736 / 816 / 851
e4    clones of at most 150, no balancing      337 / 465 / 499 / 550 / 650
e5    clones of at most 64, no balancing       389 / 476 / 495 / 531 / 641
e6    clones of at most 64 within 40 um,       413 / 500 / 515 / 537 / 620
      gates at their loads, no balancing
====  =======================================  ======================================

The builder's balancing pads gates by its own estimate of the subtree
below, which misses by up to 300 ps here, so every run with it spread
wider than without it. With the gates cloned, each subtree has two to four
buffer levels and the gates' clock pins arrive within about 90 ps of each
other, so no balancing is needed. In e5 the latest registers were the
splatter's input channel behind one synthesized gate whose 60 registers lie
along the north edge, with 55 ps of leaf wire. e6 therefore also splits a
gate whose loads span more than 40 um, and places every gate at the centre
of its loads. It is the flow's setting now.

Trees after repair
------------------

R06a ran the scripts of commit db59ed3 without the clone hook and with the
stock balancing, R06b those scripts with the clone rule of e5, and R06c
the scripts as committed. R06b is e5 with the repair hook, R06c is e6 with it (``repair_design``
added ahead of setup repair, because the clones put new loads on the enable
nets).

==============================  ==============  ==============  ==============
figure (SS, placement RC)       R06a            R06b            R06c
==============================  ==============  ==============  ==============
setup WNS before repair         -195 ps         -195 ps         -529 ps
setup WNS after repair          +0.2 ps         -0.3 ps         -3.9 ps
hold WNS after repair           -174 ps         -140 ps         -56 ps
hold TNS after repair           -114.7 ns       -14.0 ns        -2.4 ns
hold endpoints failing          2,700           346             169
hold buffers (bound 5%)         5,548           5,552           5,578
==============================  ==============  ==============  ==============

Hold is timed without the flow's 20 ps margin. In R06c the failing hold
endpoints are 64 scan inputs (worst -56 ps), 56 moment-SRAM write-data pins
(worst -32 ps) and 49 data inputs (worst -20 ps). The remaining setup miss
is one output-FIFO read-data register. R06c went on to global routing,
whose repair (back in the flow) works on the rest with the stock bound.

Global routing
--------------

Global routing of R06c ran at twelve threads with the tree's clock nets on
M5 to M7. It needed six extra iterations and then ended with no overflow,
12.4% of the resources used and 736,197 um of wire; the antenna check found
no violation::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1238402   303170      24.48%   0 / 0 / 0
    M3       1637864   370666      22.63%   0 / 0 / 0
    M4       1267825   126481       9.98%   0 / 0 / 0
    M5       1405219    66541       4.74%   0 / 0 / 0
    M6       1136014   104536       9.20%   0 / 0 / 0
    M7       1140347     1148       0.10%   0 / 0 / 0

The first global routing ran the stock repair after it. Its hold repair
took hold TNS (with the 20 ps margin) from -12.2 to -0.24 ns in 15 minutes
and then inserted buffers for another five without moving it, stuck at
-16.7 ps on ``u_splat.g_weight[9].weighted_high[15]_reg/SI``. It was
stopped, and global routing ran again without it (``SKIP_INCREMENTAL_REPAIR``
is set again, with this reason).

Timed on global-route parasitics, the tree is slower than the placement
estimate showed: setup WNS -142.8 ps (TNS -4.85 ns) at SS and hold WNS
-91 ps at FF. The worst hold path is a scan input in the splatter whose
capturing register's leaf net has 63.6 ps of wire delay at FF (191 ps
slew). That leaf buffer stands beside its clock gate clone at x = 139.6 um
and drives five registers 27 um away on M2 and M3, because the tree
builder clusters a gate's small subtree with its default diameter and
leaves its buffers near the gate. The leaf nets route on the signal layers;
only the upper tree keeps to M5 to M7.

A smaller cluster diameter does not help. Built on the same placement and
timed on global-route parasitics before any repair:

=====================================  ==============================  ===========
tree                                   clk register arrival at SS      hold WNS
                                       (ps): min / 5% / median /
                                       95% / max
=====================================  ==============================  ===========
e8, as R06c                            413 / 502 / 518 / 537 / 621     -90 ps
e7, cluster diameter 20 um             416 / 518 / 542 / 567 / 656     -147 ps
=====================================  ==============================  ===========

So the global-route estimate moves the arrivals little, and the hold misses
after global routing are those the tree's repair left plus the leaf wires
that the placement estimate did not see. They remain for the repair after
routing.

Detailed routing
----------------

Detailed routing of R06c (``make final``'s ``finish`` at twelve threads)
started from the second global routing. Pin access and guide preparation
took about 15 minutes, the first pass 54 minutes and the first repair
iteration 68 minutes, at a peak of 40.9 GB::

    iteration   violations   elapsed    wire (um)
    0           25,031       00:54:25   557,303
    1            2,690       01:08:23   554,469

After iteration 1, most of what is left is on M2 and M3 (948 end-of-line
keep-outs, 355 spacings on M3, 203 shorts on M2 and M3). The run was in its
second iteration when this record was written and was stopped for the
landing, so no routed database, fill, GDS, extraction or sign-off on
extracted parasitics exists from it. Routing alone needs about three hours
at twelve threads on this machine, so the next pass must start it early in
a session.

Not run in R06: detailed routing to the end, antenna repair after it, fill,
the GDS, the hand-off views, ``signoff run`` on the routed database,
gatesim and rtl on the final netlist, and the scan shift simulation on the
R06 netlist (it last passed on the R05a tree).
