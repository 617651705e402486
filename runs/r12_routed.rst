R12 Routed database on R11's placement, and the clock on the wrong layers
=========================================================================

Run R12 is the committed flow of commit 8c8af51 from the clock tree on,
started from R11's synthesis and placement, which the same scripts give
(nothing before the tree changed between 4585c47 and 8c8af51). The tree
is the one of experiment e7 in R11: no clone merge, and the early SRAMs
padded ahead of their clock buffers. It ran as ``make signoff``, with the
tree, global and detailed routing at twelve threads. Figures are at SS
unless named otherwise.

The tree and its repair
-----------------------

The clone pass made 498 gate clones, the trunk had 101, 17, 6 and 1
buffers with six arms from the root, and the builder built 613 nets below
it. The leaf pass moved 700 leaf buffers to their registers, and the
balance padded 180, 52 and 3 leaf nets in three rounds. Hold repair after
the tree added 1,903 buffers and ended at -2.6 ps on placement
parasitics, setup at +0.3 ps. The stage took 11 min 12 s.

Global routing and its repair
-----------------------------

Global routing needed ten extra iterations to remove overflow and ended
with none, at 827,877 um. The repair after it fixed 29 slew nets, took setup
from -153.3 ps to +0.1 ps, and then found 673 hold endpoints, the worst at
-76.7 ps::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -76.720 | -723.896 | u_moments.u_slice0.held_b[36]_reg/D
           10 |       0 |      32 |            0 |    +0.0% | -42.400 | -390.010 | u_moments.u_slice0.held_b[0]_reg/SI
          ...
          670 |       0 |     665 |            0 |    +0.1% | -42.400 | -80.146 | u_moments.u_slice0.held_b[0]_reg/SI
        final |       0 |     688 |            0 |    +0.1% |  10.004 |   0.000 | u_solver.accumulator[12]_reg/SI

It added 688 buffers (2,591 with the tree's), and after legalization and
the incremental routing the stage ended with setup at -28.1 ps (TNS
-0.059 ns) and hold at +10.0 ps, in 25 min 26 s.

A hold miss of 76 ps two stages after a tree that met hold by placement
estimate is a fault of the tree or of its routing, so the worst path was
timed again on the tree's database with global-route parasitics. Both
registers hang on one gate clone, ``_095570_``. The capturing one sits on a
leaf net whose wire took 70.3 ps and reached the clock pin with a 211 ps
slew at FF::

      7   30.3   13.1   19.3  289.4 ^ clkbuf_3_3__f__003660_/Y (BUFx8_ASAP7_75t_SL)
               211.3   70.3  359.6 ^ u_moments.u_slice0.held_b[0]_reg/CLK (SDFHx1_ASAP7_75t_L)

Two causes show in the database:

* The leaf buffer stands 24 um from its registers, at x = 139.5 um against
  about 163 um, because the net also carries a dummy load of the tree
  builder (``clkload10``), and the leaf pass moves only a buffer that
  drives nothing but clock pins. 1,368 leaf nets carried a dummy load; on
  40 of them the buffer stood more than 10 um from its registers, up to
  56 um (``clknet_3_7__leaf__003660_``).
* The clock nets are routed like signals. The database keeps the signal
  layers from the floorplan but not the clock layers, and global routing
  does not read the platform's layer script again, so
  ``MIN_CLK_ROUTING_LAYER = M5`` had no effect. The clock guides lay
  mostly on M2 and M3 (33,734 on M2, 19,330 on M3, 8,957 on M5, 3,250 on
  M6), while the tree was built and balanced on an M5 wire model. That
  leaf net's guides ran on M2 and M3 from y = 169.9 um down to 118.6 um,
  out of the moment channel and back.

A third fault shows in the congestion reports: every overflow left after
five and after ten iterations lay on a subtree root that carries the tree
builder's non-default rule, with a use of 200 tracks at one gcell edge
(``capacity:13 usage:200 overflow:187`` for
``clknet_0_u_solver.datapath_clk_clone_21``). The rule doubles the spacing
on every layer of the technology, the pad layer's 2 um too, and those
nets are a few microns long.

Fixes, judged at global routing
-------------------------------

Each fix was tried on R11's placement with the whole clock-tree stage and
then timed with global-route parasitics (``make check-block`` rows, taken
on a global-routed copy):

* the builder's dummy loads left out (``-dont_use_dummy_load``), so that
  every leaf buffer moves to its registers (2,053 of 2,117 leaf nets,
  against 700);
* the clock layers set again before global routing
  (``flow/grt_layers.tcl``);
* no non-default rule on the builder's nets (``-apply_ndr none``);
* a leaf net that arrives more than 20 ps after the median gets its
  buffers up to the gate as BUFx16f. The latest pins at SS were 448
  registers of ``u_moments.u_slice2.held_b`` behind one clone whose
  subtree was one BUFx8 driving eight BUFx12; upsizing 161 such buffers
  took the latest pin from 385.5 to 379.7 ps on placement parasitics.
  Making the gate an ICGx4 as well was worse (380.8 ps) and was dropped.

On the clock-tree databases, before the repair after global routing:

========================================  =====================  =====================  =====================
clk on global-route parasitics            R12 as run             e10b                   e11, all four fixes
========================================  =====================  =====================  =====================
SS insertion min / mean / max (ps)        353.0 / 379.7 / 412.2  321.2 / 347.9 / 401.3  324.0 / 349.5 / 376.2
SS spread (ps)                            59.2                   80.1                   52.2
FF insertion min / mean / max (ps)        252.3 / 276.0 / 303.6  224.2 / 245.0 / 297.8  225.2 / 246.4 / 271.7
FF spread (ps)                            51.4                   73.6                   46.4
wire after global routing (um)            807,032                818,007                806,364
========================================  =====================  =====================  =====================

The R12 column is R12's own tree with the clock layers as run. e10b is the
first two fixes with the dummy loads deleted after the tree, with the rule
still on: its remaining overflow on the rule's nets took eleven extra
iterations and spread the tree. The same database with the rule taken off
before routing read 324.3 / 348.7 / 377.8 ps and 53.5 ps at SS, with one
extra iteration. e11 is the committed tree: the clock layers bring the
mean back to the placement estimate (346.3 ps), and the tree meets both of
the project's bars at SS for the first time on routed-wire estimates. On
placement parasitics e11 reads 326.0 / 346.3 / 381.2 ps, so the estimate
there is now the pessimistic one.

e11 was then taken through the tree's repair and global routing with the
committed hooks at four threads (run R13 in the table). Global routing
needed two extra iterations (810,038 um); the worst hold endpoint before
the repair was -0.5 ps instead of -76.7 ps, and the stage ended with setup
at +0.04 ps (TNS 0) and hold at +9.6 ps after 1,906 and 627 hold buffers:

==================================  =============  =============
after global routing and repair     R12            R13 (e11)
==================================  =============  =============
setup WNS (ps)                      -28.1          +0.04
setup TNS (ns)                      -0.059         0.0
hold WNS (ps)                       +10.0          +9.6
worst hold before the repair (ps)   -76.7          -0.5
hold buffers, tree + routing        1,903 + 688    1,906 + 627
extra global-route iterations       10             2
==================================  =============  =============

Detailed routing
----------------

Iteration 0 took 53 min 15 s at twelve threads and left 21,739
violations (R08: 21,326), at 36.9 GB and a peak of 39.8 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    115      0    158      0     57      0      8      0
    EOL                  0    946      0     73      0     70      0      6      0      8      0      1
    Metal Spacing      292    555      0    707      0    147      0    182      0    123      0      2
    Recheck             12   4919      0   2700      0    625      0    133      0     31      0      2
    Short                0   1666     61    352     14     98     32    113     12    124      5      1
    eolKeepOut           0   6633      0    355      0    341      0     24      0     30      0      6

Iteration 1 took another 74 min and left 2,191, iteration 2 32 min and
942, iteration 3 13 min and 35, and the guide and stubborn-tile iterations
4 to 6 cleared the rest in 4 min::

    [INFO DRT-0199]   Number of violations = 2191.
    [INFO DRT-0199]   Number of violations = 942.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 30:24:04, elapsed time = 02:57:04, memory = 37402.21 (MB), peak = 41830.40 (MB)

The stage took 2 h 59 min and peaked at 42.8 GB (R07: 3 h 12 min and
42.8 GB). The router now writes its violations after every iteration.
After iteration 1 they lie all over the core, no 10 um square holding more
than about 40, so there is no hot spot to cure. They are mostly M2
end-of-line keep-outs (768), rechecks on M2 and M3 (566) and spacing on M3
(160), and the nets most often named are the supply rails (VSS 197, VDD
47), the scan-enable leaf nets and buffer nets of the repair. Routing time
remains the largest item of ``make signoff``, and its cause is not found:
neither the cell padding (R08) nor the clock fixes above are expected to
change the M2 pin-access load much.

The routed database
-------------------

The flow's own report on its extraction gives setup at -8.7 ps (one
endpoint), 51 hold misses and eight pins up to 5.2 ps over the 320 ps slew
limit. ``make check-block`` on the routed database (extracted with the
platform's rules):

=================================  =====================  =====================
figure                             SS                     FF
=================================  =====================  =====================
clk insertion min / mean / max     275.0 / 304.5 / 411.7  190.2 / 212.8 / 310.5
spread (ps)                        136.7                  120.3
timed-path skew (ps)               145.9                  126.2
SLVT share                         4.20% (4,528 of 107,724 cells)
utilization                        53.5%
signal nets above M7               0 of 107,329
=================================  =====================  =====================

The mean is lower than either estimate, but the spread is more than twice
that of global routing and the tree misses both bars, as expected of a tree
whose nets were routed on M2 and M3 and whose leaf buffers stood up to
56 um from their registers. The arrivals at SS in 10 ps bins::

    bin 80 150   bin 90 20   (hclk)
    bin 270 46   bin 280 1244   bin 290 4914   bin 300 5488   bin 310 2843
    bin 320 890  bin 330 445    bin 340 37     bin 350 77     bin 360 28
    bin 370 17   bin 410 6

15,870 of the 16,035 ``clk`` pins lie within 70 ps. The six latest (up to
411.7 ps) are the ``u_moments.u_slice0.held_b`` registers on
``clkbuf_3_3__f__003660_``, the leaf buffer that the dummy load kept 24 um
away, and the next ones (375 ps) hang on ``clkbuf_3_2__f__003659_`` of the
same slice, so the tail is the fault that R13 removes.

``make check-scan-shift`` on the routed database passed: 8 chains, 16,186
flops, no failure.

The sign-off run
----------------

``signoff run signoff/bgu.toml -j 8 -D variant=base`` (the first step of
``make eco``) took 51 min and ended::

    SIGNOFF FAIL bgu (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  =================================================================
check                  R12
=====================  =================================================================
slack                  setup -8.7 ps at SS in ``func``, one endpoint
                       (``u_splat.channel[20]_reg/QN`` to
                       ``u_splat.g_product[7].g_serial.high[9]_reg/D``); hold -3.8 ps at
                       FF on four write-data pins of coefficient SRAM 1, in both modes
                       (an estimate); setup +106.9 ps at TT and +144.6 ps at FF, hold
                       +24.1 ps at SS and +9.1 ps at TT; ``shift`` setup +3.2 ns
clocks                 10 of 16,196 clock pins over 60 ps at TT (worst 175.4 ps,
                       ``u_moments.u_slice0.held_b[34]_reg/CLK``); port registers
                       within the bar
electrical             8 pins over the 320 ps slew limit at SS, worst 325.2 ps
record                 cell area, excepted endpoints, hold slack, power and wire
                       length moved since R07 (for example 630,714 against
                       556,420 um of wire), and were not recorded again
gatesim                every run passes on the synthesized and the final netlist from
                       three random starts and all ones; ``flat`` gives 5.00 clocks a
                       pair, ``workload`` 1.00 clocks a pixel and 14 cycles of latency,
                       on the final netlist as on the RTL
power, ir              62.7 mW at TT on the workload (clock tree 10.2 mW, macros
                       38.8 mW as stated); static drop 0.85% on VDD and 0.77% on VSS;
                       both estimates
mutants, coverage      27 of 30, 20 of 20 in control; 99.8% of lines, 98.8% of
                       branches
others                 lock, design, bench, size, placement, structure, grid, lvs,
                       crossings, macros, parasitics, corners, equiv, exceptions,
                       constrained, sdc, routing, rtl, drc and goals pass
=====================  =================================================================

Every miss is small, and the clock-pin slew sits on the leaf nets that the
dummy loads held away. The pending list now carries R12's figures in place
of R07's.

Views and hand-off
------------------

``make views VIEW_VARIANT=base`` wrote the LEF and the Liberty at SS and FF,
each corner in a session of its own and without the input driving cells.
The fast view's clock-to-output of ``sliced_tvalid`` is 317 to 320 ps at
the smallest load against 504 to 507 ps in the slow one, so the fast view
no longer takes the slow delays. ``make handoff HANDOFF_RUN=R12
HANDOFF_VARIANT=base`` found every file and then stopped, as it must, on
the verdict::

    handoff: sign-off run bgu gave SIGNOFF FAIL
    handoff: only a whole sign-off run that passed or is open can be handed off

The Liberty was compared once with a timing run on sign-off's SS
parasitics and the constraints of ``func``:

================================  =====================  =============================
arc at SS                         slow Liberty           timing on sign-off's SPEF
================================  =====================  =============================
``sliced_tvalid`` clock to        530 ps at 10 fF        576.3 ps arrival at 10 fF
output, rise                      (interpolated)         (slack +47.6 ps)
``pixel_tdata[0]`` setup, fall    -110.4 ps at the       -63.5 ps (data may arrive
                                  smallest slew          63.5 ps after the clock edge)
================================  =====================  =============================

The Liberty is about 47 ps optimistic on both arcs. The timing run keeps
the clock port's driving cell, the 5% OCV derate and sign-off's extraction,
and the view leaves out the driving cell and was written on the flow's own
extraction; which of these makes the difference was not separated. The
integrator must not take the Liberty's port figures as sign-off figures.

The ECO
-------

``make eco`` then ran ``flow/eco_timing.tcl`` on a copy of the routed
database with sign-off's SS and FF parasitics. It read the same worst
slacks as sign-off (setup -8.66 ps, hold -3.83 ps), repaired one slew net
with one buffer, the setup endpoint by one threshold swap (to +1.4 ps), and
63 hold endpoints under its 5 ps margin with 64 buffers, left no hold miss
for the per-pin round, and rerouted the 134 nets on new or changed cells::

    [INFO RSZ-0032] Inserted 64 hold buffers.
    [INFO FLW-0151] ECO: round 0, 0 hold misses left
    [INFO FLW-0150] ECO: 134 nets to reroute

The repair took about five minutes. Its detailed routing then worked over
the whole block rather than the 134 nets: iteration 0 was at 10% after
3 min 29 s and at 20% after 11 min 15 s, with no violation and 35.7 GB,
against 1 min 47 s and 5 min 07 s in the base routing. At that rate the
reroute costs as much as the base routing, so it was stopped, and the ECO
database has neither a GDS nor a sign-off run. The stage as written does
not meet its purpose on this block: the next step is a reroute limited to
the changed nets, for instance by routing a copy that holds only those
nets and splicing their wires back, or by keeping every other net's wiring
fixed in the router, and it must be shown on this database before it goes
into ``make signoff``. The routed database still carries global-route
guides for 107,329 of its 107,406 nets. A second ECO round cleared the
guides of the 107,260 untouched nets before the reroute: track assignment
then handled 761 wires instead of 819,041, but iteration 0 still worked
over every tile at the same pace (10% after 4 min 11 s, 17.2 GB, with CI
running beside it), so the router's time follows the block, not the
change, and that round was stopped too. The next attempt is to route the
changed nets in a scratch copy that holds only them and the other nets as
fixed shapes, and to splice their wires back.

Not run or not checked
----------------------

* The ECO database was not finished, so ``make eco``, the views of the
  ECO variant and the sign-off run on it are not shown.
* ``make signoff`` did not run in one piece: R12 began from R11's
  placement, and the own checks of the chain (``check-xprop``,
  ``check-reset-release``, ``check-sram-models``) were not run on it here;
  ``check-block`` and ``check-scan-shift`` were run on the base database
  by hand.
* ``runs/signoff.csv`` was not recorded again, so ``record`` fails.
* R13 was not routed, and its tree is judged on global-route estimates.
