R30 speed grade plan
====================

Release 1.3 (``bgu_fast``) is release 1.0's RTL, netlist, outline and pins
closed with the core clock at 870 ps instead of 943 ps. This record fixes
the plan before the first full run of the grade (R31). Every figure below
comes from release 1.0's final database (R17's ``eco`` variant, rebuilt
byte for byte in a clean clone) with sign-off's own extraction and
libraries, timed in ``func`` with ``constraints/bgu_func.sdc`` at
``clk_period`` 870, one corner per OpenROAD session, as sign-off times it.
The scripts that made them were scratch scripts outside the repository.
Paths that start or end at an SRAM rest on its typical-only view with the
10% derate, so those figures are estimates.

At 870 ps
---------

R17 meets 943 ps by +4.09 ps. At 870 ps, 756 endpoints fail at SS with a
worst slack of -68.9 ps and a TNS of -15.2 ns. Setup at FF and hold at
every corner do not move with the period.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - class
     - endpoints
     - WNS (ps)
     - TNS (ns)
     - worst path
   * - accumulate (moment read data)
     - 148
     - -68.9
     - -4.51
     - slice 0 ``rd_out[0]`` to ``macro_data[20]``
   * - splatter
     - 92
     - -64.0
     - -1.77
     - ``channel[22]`` to ``luma_blue[13]``
   * - slicer
     - 247
     - -53.2
     - -4.15
     - ``word_weight[3]`` to a column set's ``top_fine[15]``
   * - solver
     - 163
     - -52.2
     - -2.68
     - reciprocal ``correction[4]`` to ``refined_rows[17]``
   * - moment slices, other
     - 84
     - -52.1
     - -1.95
     - ``add_b1`` (forward select) to ``macro_data[95]``
   * - clock-gate enables
     - 10
     - -25.3
     - -0.16
     - ``band_state[1]`` to a solver gate's ``ENA``
   * - east edge (``sliced_tready``)
     - 12
     - -1.5
     - -0.01
     - ``sliced_tready`` to the FIFO's ``read_data[3]``

Classes that still pass at 870 ps, worst slack at SS (setup) and FF
(hold):

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - class
     - setup, SS (ps)
     - hold, FF (ps)
     - worst path
   * - ``sliced_tvalid``, ``sliced_tdata``
     - +7.8, +106.8
     - +81.8, +44.4
     - port copy of the core reset, FIFO head
   * - pair inputs, ``pair_tready``
     - +105.5, +134.0
     - +1.79, +102.2
     - ``pair_tdata[41]`` to ``digit[9]`` (hold)
   * - pixel inputs, ``pixel_tready``
     - +186.4, +125.9
     - +15.3, +116.1
     - 
   * - coefficient read data into the slicer
     - +544.8
     - +148.9
     - 
   * - moment SRAM ``ce_in``
     - +14.5
     - +7.3
     - ``splat_half`` to slice 5 (setup)
   * - moment SRAM ``addr_in``
     - +142.3
     - +6.0
     - 
   * - moment SRAM ``we_in``
     - +299.5
     - +7.7
     - 
   * - moment SRAM ``wd_in``
     - +496.3
     - +5.01
     - ``macro_data[15]`` to slice 0 (hold)
   * - coefficient SRAM ``addr_in``, ``wd_in``
     - +404.5, +559.0
     - +8.6, +5.01
     - solver ``coef_wdata[12]`` (hold)
   * - moment SRAM read data
     - see above
     - +180.3
     - 
   * - crossings (max delay 870 ps)
     - +326.4
     - not checked
     - 
   * - ``rst_n`` (max delay 870 ps)
     - +779.5
     - not checked
     - 

What limits each class
----------------------

The accumulate's worst path at SS::

    313.2  u_moments.u_slice0.u_sram.u_macro/clk (fakeram_256x128)
    553.0  .../rd_out[0]           access 239.8 ps (218 ps, 10% derate)
   1164.4  macro_data[20]_reg/D    15 gates, 611.4 ps: 1 SLVT, 2 LVT, 12 RVT
   1095.5  required: capture clock 271.8 ps early, +13.9 CRPR,
           -28 uncertainty, -32.2 setup (SDFHx1, RVT)

The SRAM's access and its 50 ps setup and hold do not improve at any
corner, so the forward mux and the adder must give the 69 ps. They are
twelve RVT gates. At SS an SLVT gate of the kit is about a third faster
than its RVT twin and a fifth faster than its LVT one (``OA211x2``: 45.7,
34.7 and 28.6 ps in the same table cell), which is worth well over 69 ps on
these 611 ps. The
capture flop gains about 13.5 ps of setup as SLVT, but its output also
drives the SRAM's ``wd_in`` (+5.01 ps of hold at FF) and the next scan
input, and an SLVT flop takes about 9 ps off the first. 222 of the 232
``macro_data`` flops that fail are LVT and 10 are RVT (of all 704, 680 are
LVT and 24 RVT, the RVT ones set by R17's hold ECO). The solver's write
registers into the coefficient SRAMs (91 LVT, 26 RVT) stand the same way.

The splatter, slicer, solver and the other moment-slice paths are logic
that R17's repair left at the first size and threshold that met 943 ps,
for example a ``BUFx2`` at 160 ps driving twelve loads in the splatter and
an ``OR5x1`` with sixteen loads and a 207 ps slew on the solver's gate
enable. Nothing structural limits them.

The east edge misses by 1.5 ps on the ready's own path. ``sliced_tvalid``
keeps +7.8 ps at 870 ps, its path starting at the port copy of the core
reset synchronizer, not at the FIFO.

Clock arrivals
--------------

Late arrival of the clock at SS and FF (ps), from ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - pins
     - SS
     - FF
   * - coefficient SRAMs 0, 1, 2
     - 296.4, 296.0, 306.3
     - 202.3, 202.0, 214.5
   * - moment SRAMs 0 to 5
     - 313.2, 320.9, 311.5, 319.8, 309.3, 310.4
     - 224.8, 229.0, 227.2, 232.3, 220.3, 221.2
   * - ``macro_data`` flops (704), min / mean / max
     - 293.6 / 328.4 / 346.7
     - 204.4 / 233.8 / 251.4
   * - ``held_b``, ``held_b1`` flops (1,516)
     - 296.1 / 335.1 / 355.9
     - 204.4 / 238.8 / 257.6
   * - every clk pin (16,035)
     - 290.2 / 319.1 / 355.9
     - 202.0 / 224.5 / 257.6

The grade's bars are 348 ps of insertion and 87 ps of spread at SS. R17's
spread (65.7 ps) passes, its insertion does not: the latest pins are
slice 2's ``held_b`` flops at 355.9 ps, two subtree levels below a gate
clone on the longest trunk arm. The moment SRAMs are clocked on average
about 15 ps before their capture flops already.

SLVT needed
-----------

The 756 failing paths run through 5,383 cells other than the macros: 75
SLVT, 3,316 LVT and 1,992 RVT, with 756 capture flops among them (733
LVT). If every one of them became SLVT the share would rise from 3.32% to
about 8.3% of 106,259 cells, against the specification's cap of 28%.

Plan by class
-------------

* Synthesis does not run again. The synthesis script maps every unit with
  ABC at a fixed 600 ps target whatever the period, so the netlist at 870
  ps would be release 1.0's. The grade places release 1.0's synthesized
  netlist, as release 1.1 does.
* Accumulate, splatter, slicer, solver, other moment paths and gate
  enables: the flow's own repair after the tree and after global routing,
  now against 870 ps, by threshold, sizing and buffering. The SLVT count
  above bounds its cost. Expected: all close, since every class has far
  more RVT and LVT delay on its paths than it misses by.
* Hold on the SRAM inputs first (finding F1): the flow's hold repair after
  the tree (5 ps margin) and after global routing (10 ps) buffers the
  capture flops' branches to ``wd_in`` and the scan inputs, which carry
  no setup path of the accumulate. The timing ECO then swaps a flop to
  SLVT only where no pin falls under its 5 ps hold margin.
* Useful skew (finding F2) is not used in R31. The moment SRAMs would gain
  setup only by an earlier clock, which the spread bar allows down to
  about 261 ps, but their ``ce_in`` keeps only +14.5 ps at 870 ps, so any
  advance beyond that must first be won on the ``splat_half`` path. It is
  the fallback if the repair leaves the accumulate short.
* Tree (finding F3): 8 ps or more must come off the latest pins by
  structure, since every trunk and subtree buffer is already SLVT and
  sized up. Trials of the tree script on R17's placement are below.
* East edge and port registers: repair as above. The port registers may
  sit 43.5 ps from their mean (5% of 870), of which R17 uses 20.5 ps.
  ``pair_tdata[41]``'s hold at FF (+1.79 ps, its cells already RVT) moves
  with the port reference, so it is watched after every tree change.

Tree trials
-----------

The clock-tree step alone (the project's hooks before and after
``clock_tree_synthesis``, without repair) was run four times on R17's
placed database, and ``check-block`` judged each tree at SS on placement
parasitics with the grade's configuration. The same step on R17 reads 381.2
ps where R17's routed database reads 355.9 ps, so placement parasitics
read about 25 ps late here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 12 12

   * - tree
     - insertion min / mean / max (ps)
     - spread (ps)
     - cells
   * - release 1.0: clones of 64, taps of 12 in ``BUFx12f``
     - 326.0 / 346.3 / 381.2
     - 55.2
     - 103,612
   * - clones of 32
     - 307.0 / 329.3 / 360.7
     - 53.7
     - 104,150
   * - taps of 8 in ``BUFx16f``
     - 320.5 / 340.1 / 364.3
     - 43.7
     - 103,745
   * - both
     - 307.7 / 328.7 / 350.6
     - 42.9
     - 104,227

Smaller gate clones take a subtree level off the big gated groups (the
moment slices' ``held_b`` flops were two levels below their clone), and
lighter taps take about 9 ps off the first trunk level. Together they take
30.6 ps off the latest pin and 17.6 ps off the mean, for 615 more cells
(293 more clones, 68 more taps). The grade uses both (``BGU_CLONE_SINKS``
32, ``BGU_TRUNK_TAP_FANOUT`` 8, ``BGU_TRUNK_TAP_CELL`` ``BUFx16f`` in
``flow/config_fast.mk``), which leaves about 20 ps under the bar once
routed if the offset above holds. Release 1.0 keeps 64, 12 and ``BUFx12f``
from ``flow/common.mk``.

No class is found that this RTL cannot close at 870 ps.
