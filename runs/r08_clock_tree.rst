R08 Own clock trunk, balanced leaves and chains stitched by leaf
================================================================

Run R08 starts from a clean build of the R07 RTL with the flow's new
settings: one site of cell padding in placement, scan outputs buffered at
stitching, and a new clock tree. Synthesis, floorplan and placement ran at
six threads, the tree and routing at twelve. Unless named otherwise, the
figures are at SS with 5% OCV on placement parasitics, from ``make
check-block`` with ``BLOCK_ROUTED=0``; paths through an SRAM rest on its
typical-only view and are estimates.

Why the tree was deep and wide
------------------------------

R07's tree reached the registers after 326.6 to 537.3 ps at SS (routed,
extracted), against the project's bar of 377 ps, with 210.7 ps of skew
against 94.3 ps. The tree builder had built it with ``-no_insertion_delay``
on about 750 sinks of ``clk`` (the gate clones, the ungated registers and
the SRAM clock buffers) and the subtrees below the gates. On R08's
placement, the same settings (e1) gave this path to a gate clone::

    clk (in)                                  10.6   10.6
    clk_port_buffer/Y (BUFx16f)               24.4   35.0
    clkbuf_0_clk_tree/Y (BUFx8)               72.1  107.1
    clkbuf_1_1_0_clk_tree/Y (BUFx12)          33.2  140.3
    clkbuf_2_2_0_clk_tree/Y (BUFx12)          33.2  173.5
    clkbuf_3_4_0_clk_tree/Y (BUFx12)          32.3  205.8
    clkbuf_4_9_0_clk_tree/Y (BUFx12)          31.2  237.0
    clkbuf_5_18__f_clk_tree/Y (BUFx8)         39.2  276.2
    clkbuf_leaf_223_clk_tree/Y (BUFx8)        37.7  313.9

The builder's binary tree took eight levels of about 30 ps each before any
gate's own subtree began. Below the gates, the SRAM clock buffers
(``BUFx4f``) took 110 ps into the macro's clock pin, and the registers
outside every gate skipped the gate and its subtree, so both ends of the
spread came from the tree's shape rather than from the placement.

What changed
------------

* ``flow/cts_clock_port.tcl``: a ``BUFx16f`` at the ``clk`` pin.
* ``flow/cts_trunk.tcl``: our own trunk in four levels of SLVT buffers
  grouped by tile (taps of at most twelve sinks within 24 um, then 80 um and
  160 um tiles, then one root), built before the tree builder, which is
  given only the nets below the gates and ``hclk`` (``-clk_nets``).
* ``flow/clock_gate_clone.tcl``: every gate takes ``ICGx2_ASAP7_75t_SL``,
  each SRAM gets a gate clone of its own at its clock pin, and each clone's
  test enable comes from the nearest scan-enable leaf.
* ``flow/cts_sram_buffers.tcl``: the SRAM clock buffer is a ``BUFx12f``
  (SLVT).
* ``flow/cts_balance.tcl``: after the tree, every leaf buffer moves to the
  centre of its registers, and every leaf that arrives more than 20 ps ahead
  of the median gets a chain of delay buffers, one for each 25 ps.
* ``flow/scan_reorder.tcl``: each chain is stitched again leaf by leaf.

Experiments on one placement
----------------------------

Each tree was built on R08's placement and measured before any timing
repair. In e1 and e2 the balancing step matched only 91 of about 2,100
leaf nets (the database escapes brackets in names that the timer does
not), so they show the builder's tree almost as it was; the step was fixed
for e3.

====  ==========================================  ===========================  =========
tree  change                                      clk insertion at SS (ps):    skew at
                                                  min / mean / max             SS (ps)
====  ==========================================  ===========================  =========
e1    builder's tree in LVT, port buffer          345.7 / 456.5 / 638.4        292.8
e2    as e1 with SLVT buffers                     305.1 / 398.4 / 616.7        311.6
e3    own trunk in three levels, leaf moves and   304.9 / 377.8 / 518.2        213.3
      delay buffers
e4    e3 with every gate an ICGx2 in SLVT         302.1 / 362.9 / 502.2        200.0
e5    four-level trunk, BUFx12f at the SRAMs,     311.2 / 343.2 / 415.4        104.2
      delay chains
====  ==========================================  ===========================  =========

At FF, e5 spread 82.2 ps (222.7 to 304.9 ps). In e5 the latest pins were
three moment SRAMs (397 to 415 ps), whose buffers still hung below a gate
clone's two subtree levels, and the earliest the coefficient SRAMs
(311 ps). The run itself adds the SRAMs' own gate clones.

The run's tree
--------------

The run built e5 with the SRAMs' own clones (512 clones in all, a trunk of
105, 18, 6 and 1 buffers, and the builder on 627 nets below it). Before any
repair it gave, from ``make check-block`` on the clock-tree database:

==========================  ==========================  ==========================
figure                      SS                          FF
==========================  ==========================  ==========================
clk insertion (ps)          297.3 / 348.1 / 393.1       219.4 / 247.5 / 282.6
clk skew, max minus min     95.7 ps (bar 94.3)          63.2 ps
clk skew, timed paths       147.3 ps                    98.3 ps
hclk insertion (ps)         95.9 / 97.5 / 99.6          54.4 / 55.9 / 57.9
SLVT share                  4.13% (4,400 of 106,619)
==========================  ==========================  ==========================

The timed-path figure comes from ``report_clock_skew -setup`` and carries
the 5% OCV derates on the branches that two registers do not share, so it
is wider than the spread of the arrivals. For R07 the placement estimate
read about 90 ps later than the routed extraction at the median, so the
routed figures are the ones that decide.

Repair after the tree and after global routing
----------------------------------------------

With the tree balanced and the chains stitched leaf by leaf, the hold
repair after the tree found 1,047 endpoints under its 5 ps margin and
added 1,364 buffers; setup ended at +0.17 ps and hold at +5.0 ps on
placement parasitics. A first try with the old 20 ps margin found 12,149
endpoints, most of them shift paths within one leaf that meet hold by 5
to 20 ps, and stopped at its bound of 5,625 buffers, so the margin was
lowered and the stage run again.

Global routing needed ten extra iterations and then ended with no
overflow, 806,184 um of wire and this use of the layers, whose M2 and M3
capacity the new ``flow/grt_layers.tcl`` cuts to half and 60%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              821413        290822           35.41%             0 /  0 /  0
    M3             1256277        377981           30.09%             0 /  0 /  0
    M4             1267825        190369           15.02%             0 /  0 /  0
    M5             1405219        100278            7.14%             0 /  0 /  0
    M6             1136014        121653           10.71%             0 /  0 /  0
    M7             1140347          2346            0.21%             0 /  0 /  0

The repair after global routing then took setup from -109.9 ps to
-0.02 ps and repaired hold on 856 endpoints under its 10 ps margin with 894
buffers, leaving +8.4 ps; no slew or capacitance limit was broken.

================================  ===============  ===============
figure                            R07              R08
================================  ===============  ===============
hold buffers after the tree       5,578 (bound)    1,364
hold buffers after global route   3,533 (bound)    894
hold WNS after global route       -44.3 ps (FF)    +8.4 ps
setup WNS after global route      -6.8 ps          -0.02 ps
slew misses after global route    1                0
global-route wire                 736,197 um       806,184 um
================================  ===============  ===============

R08's wire is 10% longer, from the padding and the spread that it gives.

Detailed routing
----------------

Detailed routing started from the repaired global-route database at twelve
threads. Pin access and guide preparation took about two minutes (R06c:
about fifteen), but iteration 0 took 52 minutes and left 21,326
violations, against 25,629 for R07. Nearly all are on M2 and M3, the kinds
that abutting cells give::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    CutSpcTbl            0      0      0      0      0    112      0
    EOL                  0      0    970      0     71      0     51
    Metal Spacing      246      0    527      0    682      0    105
    Recheck             21      0   5059      0   2648      0    545
    Short                0      1   1569     39    328     11     99
    eolKeepOut           0      0   6501      0    302      0    279

Iteration 1 had reached 60% with 11,238 violations after 47 minutes, at a
peak of 41.3 GB, when the run was stopped for run R11. At that
pace routing would again take about three hours, so the padding of one site
and the lower M2 and M3 capacity in global routing did not reach the cause
of the slow routing. What is left to find is where the M2 end-of-line
keep-outs lie; the router's report for each iteration
(``-drc_report_iter_step``) would show it, and was not written in this run.

Not run in R08: detailed routing to its end, fill, extraction, the GDS, the
hand-off views, ``signoff run`` and the own checks on a routed database,
and the ECO.
