R05 First pass through the clock tree and routing
=================================================

Run R05 took the trial netlist through a new synthesis and placement, the
clock tree, global and detailed routing and the GDS, so that every class of
violation is seen once. Synthesis and placement ran with the scripts of
commit 97e6a21 and the RTL of 7b29777 (commit f72a77e later changed one
constant's form in the solver, with the same logic). The clock tree and
routing ran with the hooks of b6495e7, at eight threads for the tree and
fourteen for routing. Timing is at SS with 5% OCV; every path that touches
an SRAM rests on its typical-only view and is an estimate.

Placement
---------

Placement repeated R04 with the port copy of the core reset kept apart
(8989ba7) and the scan-enable nets renamed, so that the netlist written
from the database is legal Verilog (97e6a21). Synthesis gave 101,081
cells (31,990 um2). Detailed placement reported 33,582 um2, 52% of the
core, and the floorplan and scan check passed.

SRAM clock pins
---------------

The first tree was built on the R04 placement. Left alone, the tree builder
gives the nine SRAMs a macro tree of their own. Two ways of joining them to
the register tree after it was built both failed, because the flops that
share an SRAM's clock net (the ungated ``clk`` for the coefficient SRAMs,
``clk_lowres`` for the moment SRAMs) lie far from the SRAM pins:

===================================  ======================================
SRAM clock joined to                 result
===================================  ======================================
leaf net of the nearest flop         coefficient SRAMs 137 to 198 um away,
                                     moment SRAM arrival 1,494 ps
leaf net of the nearest flop or      43 to 184 um away
clock gate
own buffer beside the pin, placed    balanced as a sink of its clock net
before the tree                      (``flow/cts_sram_buffers.tcl``)
===================================  ======================================

The third way is in the flow. The buffers are BUFx4f in LVT, 3 um off the
macro edge.

Clock tree depth
----------------

The tree is the run's main finding. The block has three levels of clock
gates: the pass gates (``u_lowres_gate``, ``u_slice_gate``), the unit gates
behind them (``u_solver.u_datapath_gate`` and the three column-set gates)
and the gates that synthesis inserts for every register group with an
enable (``clockgate`` in ``flow/synth.tcl``, ICGx1). The tree builder gives
every gated net a tree of its own, so the deepest register sits behind
three gates and about sixteen buffer levels. Traced on the tree before
repair, a solver register with no balancing buffers in its path::

    clk (in) .. clkbuf_4_12_0_clk/Y                    219.5
    u_lowres_gate.u_icg/GCLK (ICGx1)                   275.2
    clkbuf_0_clk_lowres .. clkbuf_leaf_176_clk_lowres   523.8
    u_solver.u_datapath_gate.u_icg/GCLK (ICGx1)        564.3
    clkbuf_0_u_solver.datapath_clk .. leaf_6           762.1
    _161794_/GCLK (ICGx1, from synthesis)              788.7
    clkbuf_0__075989_ .. clkbuf_2_2__f__075989_        850.4
    u_solver.accumulator[14]_reg/CLK                   850.6

With insertion-delay balancing on (the default, R05a), the builder pads
every shallower branch up to the deepest one with 160 delay buffers, 31 of
them in series in front of the ungated registers. Without it (R05b,
``-no_insertion_delay``) the arrivals spread from 127 to 943 ps. Both were
repaired; R05b was stopped during repair because its hold misses of up to
700 ps between the ungated and the gated registers would have needed
thousands of buffers more.

====================================  ==================  =================
figure (SS, placement parasitics)     R05a, balanced      R05b, unbalanced
====================================  ==================  =================
clk register arrival, min to max      839 to 1,047 ps     127 to 943 ps
setup WNS before repair               -435 ps             n/r
setup WNS after repair                -230 ps             -114 ps (stopped)
setup endpoints failing after repair  4                   384
hold WNS before / after repair        -212 / -185 ps      n/r
hold TNS before / after repair        -112.2 / -50.3 ns   n/r
hold buffers inserted                 5,550 (bound)       n/r
====================================  ==================  =================

R05a went on to routing. Its worst setup endpoint is the enable of
``u_lowres_gate``: the gate sits near the root (clock at 182 ps) while the
register that drives its enable was padded to 1,046 ps. The worst hold
misses are scan paths from the padded registers (``u_cdc.cfg_lambda[13]``
at -185 ps). Our block check on the tree database (``make check-block``)
gave clk insertion 839 / 962 / 1,047 ps (min, mean, max) at SS and 486 /
554 / 614 ps at FF, and register skew of 208 ps at SS, against our bars of
377 ps and 94 ps; hclk passed with 146 ps and 3 ps.

The unbounded hold repair first ran for 20 minutes and 15,000 buffers
without moving the worst miss, so the hook now stops it at 5% of the
instances (RSZ-0060 is caught), and the stock repair after global routing
is skipped in this pass for the same reason.

Fix for the next pass
---------------------

The RTL and synthesis must give the tree one level of gating:

* every unit gate takes the root clock, with the pass enable ANDed into its
  own enable, instead of the pass gate's output;
* synthesis inserts no clock gates behind the architectural ones, so
  registers with an enable inside a gated unit hold through a multiplexer
  (or the synthesized gates take the root clock with the pass enable in
  their enable);
* the gates that drive many registers (the column sets, 1,248 each) are
  cloned near their registers.

That puts every register about one gate and one tree from the port (about
450 ps at SS) and makes the balancing padding unnecessary. It is an RTL
and synthesis change with a reason from this run, and it needs a new
placement.

Routing
-------

Global routing ran on M2 to M7 with clock nets on M5 to M7, with the stock
repair after it skipped (see above). It ended with no overflow on any layer,
12.3% of the resources used and 730,515 um of wire, and the antenna check
after it found no violation::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1239048   302893      24.45%   0 / 0 / 0
    M3       1637864   362485      22.13%   0 / 0 / 0
    M4       1267825   122185       9.64%   0 / 0 / 0
    M5       1405219    62484       4.45%   0 / 0 / 0
    M6       1136014   108502       9.55%   0 / 0 / 0
    M7       1140347     1670       0.15%   0 / 0 / 0

Timed on the global-route database with placement parasitics, the worst
paths are the clock-gate enables (``u_lowres_gate`` -230.1 ps,
``u_solver.u_datapath_gate`` -122.2 ps) and the moment slices' macro data
registers (-34 ps and better); the worst hold misses are the scan inputs of
``u_cdc.cfg_lambda`` (-184.8 ps) and the write data of coefficient SRAM 2
(-148 ps).

The routing step (ORFS ``do-route``) repeated global routing first and
wrote a database with the same checksum (5c984e80), so the step repeats
exactly at fourteen threads. Detailed routing then spent about 16 minutes
in pin access and guide preparation, and the run was stopped during its
first routing iterations, so DRC, fill, GDS and the sign-off on extracted
parasitics were not reached.

The early sign-off run on the placed database now reports one open item:
``hresetn`` carries the AHB-Lite input budget (commit 7366b2f), and the
locked limits give that port no budget. It stands in ``signoff/pending``
under both keys (the whole run and the early run).

Sign-off checks run
-------------------

On the clock-tree database (``-D work=build/r05a -D final=4_cts``):

==========  =====================================================
check       result
==========  =====================================================
size        pass (101,081 cells against 150,000)
equiv       pass, 6 of 6 items (scan_en held at 0)
structure   pass, 7 of 7 items (five constant read-data bits and
            eleven unread inputs listed)
crossings   fail: ``reset/rst_n``, because the core reset's first
            stage feeds both the last stage and the port-gate copy
            (8989ba7); the other failures were names that changed
            with this synthesis and are mended in the configuration
==========  =====================================================

``make check-scan-shift`` on the same database passed: eight chains,
16,199 flops, every ``scan_in`` at its own ``scan_out`` after the chain's
length with the right parity. Not run: gatesim and rtl on the final
netlist, and every layout, deck and timing check.
