R11 Fixed synthesis and the reviewed tree, to global routing
============================================================

Run R11 is a clean build of the RTL of c89cf1c with the synthesis that
keeps every flop's name (commit 50815ba) and the tree fixes from the review
of R08 (commit 4585c47): a repeater on each of the trunk root's arms, the
builder's clock-net repair off, and gate clones under 16 registers merged
into their nearest sibling. Placement ran at six threads while R08's
detailed routing still ran beside it, the tree and global routing at
twelve. Figures are at SS on placement parasitics unless named otherwise.

Synthesis and placement
-----------------------

The new synthesis gave 100,851 cells against R08's 100,871. After detailed
placement the worst setup path on ideal clocks was -35.2 ps, against
-16.5 ps for R08's synthesis on the same settings, and the design area
33,639 um2 (52%). Without the ``fsm`` pass the state registers keep their
binary codes, so the decodes behind them are compares instead of single
flops.

The tree
--------

The merge took the gate clones from 512 to 326, the trunk had 91, 17, 6 and
1 buffers with six arms from the root, and the builder built 441 nets
below it. Before repair, from ``make check-block`` on the clock-tree
database:

==========================  ==========================  ==========================
figure                      R08                         R11
==========================  ==========================  ==========================
clk insertion at SS (ps)    297.3 / 348.1 / 393.1       276.3 / 349.5 / 422.1
spread at SS                95.7 ps                     145.8 ps
timed-path skew at SS       147.3 ps                    124.9 ps
clk insertion at FF (ps)    219.4 / 247.5 / 282.6       198.3 / 247.3 / 302.4
spread at FF                63.2 ps                     104.1 ps
timed-path skew at FF       98.3 ps                     90.2 ps
==========================  ==========================  ==========================

The arrivals at SS in 20 ps bins, from the clock-tree database::

    bin 260 2
    bin 300 2
    bin 320 2558
    bin 340 10935
    bin 360 2387
    bin 380 107
    bin 400 38
    bin 420 6

15,880 of the 16,035 clock pins lie within 60 ps. The two earliest are
coefficient SRAMs (276 ps), which hang on a trunk tap behind their buffer
alone, and the 44 latest are registers of the splatter's serial products
(``u_splat.g_product[16..18].g_serial.low``, up to 422 ps), behind clones
that the merge made larger and wider than 40 um. The root arms and the
repair left off took the timed-path skew down, but the merge moved the
late tail out by 29 ps, so it is the wrong answer to review row R11.

Repair after the tree
---------------------

Hold repair at its 5 ps margin found 1,020 endpoints and added 1,712
buffers; setup ended at +0.13 ps and hold at +3.0 ps.

Global routing
--------------

Global routing needed eleven extra iterations and ended with no overflow
and 826,078 um of wire (R08: 806,184 um). The repair after it took setup
from -193.3 ps to -18.3 ps (TNS -0.044 ns), with the worst paths on the
moment-SRAM read into ``macro_data``, and repaired hold on 660 endpoints
with 706 buffers, leaving +9.5 ps; no slew or capacitance limit was broken.
The new synthesis thus costs setup: R08 reached -0.02 ps at the same stage.

Netlist against the RTL
-----------------------

``signoff run --only rtl -D work=build/flow-r11 -D final=4_cts`` on R11's
clock-tree database, with every gate hook and the built tree::

    FAIL  rtl          7 of 8 items passed, 659 s
            fail pending/*: nothing fails under the pending row bgu:rtl: remove the row
            note: not a full proof: 23 of 49839 compare points rest on 20000 random cycles

The row is removed from ``signoff/pending``.

The tree after R11
------------------

Two more trees were built on R11's placement, measured before repair:

====  ==========================================  ===========================  =========
tree  change from R11                             clk insertion at SS (ps):    spread at
                                                  min / mean / max             SS (ps)
====  ==========================================  ===========================  =========
R11   root arms, clone merge                      276.3 / 349.5 / 422.1        145.8
e6    no merge; SRAMs padded at their macro pin   325.7 / 346.6 / 443.2        117.5
e7    no merge; SRAMs padded ahead of their       325.7 / 346.6 / 385.5        59.8
      clock buffers
====  ==========================================  ===========================  =========

At FF, e7 read 224.4 / 244.4 / 279.5 ps, a spread of 55.1 ps, and a
timed-path skew of 88.0 ps.

In e6 a delay buffer that drives the macro's clock pin (about 25 fF) took
60 ps or more, so the padded SRAMs overshot to 443 ps. In e7 the chain
stands ahead of the SRAM's own ``BUFx12f``, and the spread falls to
59.8 ps, within the bar of 94.3 ps. The latest pin is 8 ps over the
insertion bar of 377.2 ps on placement parasitics; R07's routed extraction
read about 90 ps earlier than its placement estimate at the median. The
timed-path row stays at 124.5 ps (design review R10). e7 is the committed
state of the scripts.

Not run in R11: detailed routing and everything after it, and the repair
stages on the e7 tree.
