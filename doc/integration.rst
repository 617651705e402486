Assemblage-BGU integration notes
================================

``bgu`` is the bilateral guided upsampling engine of the camera ISP, one per
chip. It is a flat hard block on ASAP7 with nine SRAM macros inside, closed
for a core clock of 943 ps at SS (0.63 V, 100 C) and a fabric clock of
2.5 ns. The die is a 1.4:1 rectangle of 305.424 x 218.16 um, with its origin
at the lower left corner and the core 2.16 um inside every edge. The outline
was fixed at RTL freeze and does not grow.

The functions of the ports and registers are given in *Assemblage-BGU
interface*, and the arithmetic, resets and clocking in *Assemblage-BGU
specification*. Every measured figure below names the run it comes from.
Run R17, ``make signoff`` from a clean checkout of release 1.0 (commit
6137e88), gave ``SIGNOFF PASS``, and the hand-off views come from it (see
`Sign-off`_). Release 1.1 is a compact derivative of the same design on a
die of 272.16 x 194.4 um, signed off in run R18 (see `Compact derivative`_).
Release 1.2 adds a programmable output range to release 1.0 as a
functional ECO on its routed database, signed off in run R29 (see
`Release 1.2`_). Release 1.3 is release 1.0's design closed at 870 ps
(1.15 GHz) on the same outline and pins, signed off in run R36 (see
`Release 1.3`_). Everything before those sections describes release 1.0.

Pins
----

The coefficient macros fill the west edge and the moment macros the north
edge, so the pins on those edges sit on M6 and M7, which cross the macros.
Every pin is 0.24 um deep from the die edge, 0.024 um wide on M4 and M5 and
0.032 um wide on M6 and M7. Within a group the pins are spread evenly over
the span and each is then moved to the nearest track of its layer, so the
spacing takes one of the values given. Spans are computed from the
pin placement rules and the macro places and are rounded to 0.1 um. The
abstract LEF holds the exact shapes.

=====  ============================================  =====  ==================  ================
edge   pins, in order                                layer  span (um)           spacing (um)
=====  ============================================  =====  ==================  ================
north  ``pair_tdata[0]`` to ``[31]``, west to east   M7     x 192.1 to 200.1    0.256 or 0.320
north  ``pair_tdata[32]`` to ``[59]``,               M7     x 245.6 to 253.6    0.256 or 0.320
       ``pair_tvalid``, ``pair_tuser``,
       ``pair_tlast``, ``pair_tready``
west   ``pixel_tdata[0]`` to ``[29]``,               M6     y 55.1 to 79.1      0.704 or 0.768
       ``pixel_tvalid``, ``pixel_tuser``,
       ``pixel_tlast``, ``pixel_tready``, south
       to north
east   ``sliced_tdata[0]`` to ``[29]``,              M4     y 55.1 to 79.1      0.720 or 0.768
       ``sliced_tvalid``, ``sliced_tuser``,
       ``sliced_tlast``, ``sliced_tready``, south
       to north
south  ``scan_in[0]``, ``scan_out[0]`` to            M5     x 91.8 to 116.3     3.456 or 3.504
       ``scan_in[3]``, ``scan_out[3]``
south  ``hclk``, ``hresetn``, ``hsel``,              M5     x 124.4 to 183.4    0.624 or 0.672
       ``htrans``, ``hwrite``, ``hsize``,
       ``haddr``, ``hwdata``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata``,
       ``irq``, ``scan_in[7]``, ``scan_out[7]``
       (91 pins, buses in bit order)
south  ``clk``, ``rst_n``, ``scan_en``,              M5     x 193.5 to 197.6    1.344 or 1.392
       ``scan_mode``
south  ``scan_in[4]``, ``scan_out[4]`` to            M5     x 213.9 to 295.3    16.272
       ``scan_in[6]``, ``scan_out[6]``
=====  ============================================  =====  ==================  ================

The two north groups stand over the joints where the moment macros are
placed back to back. The west and east groups are centred on the slicer,
which fills the southern part of the core. The south pins start 8 um east of
the last coefficient macro and end 8 um short of the east edge of the core.

The abstract LEF is written with every layer that the block occupies
blocked over its whole area, so the top can route nothing across the
block. The block's own signals use M2 to M7, and M8 and M9 carry its power.

Interface budgets
-----------------

Each budget is the part of the period that the outside may use, both for
an input delay and for an output delay. It counts from the mean clock
arrival at the block's port registers. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 10 fF, in both modes. Every output
leaves a flip-flop, and each stream ready and valid then passes one AND gate
with its domain's synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 18 25 25

   * - interface
     - edge
     - clock
     - budget (specification)
     - block Liberty, SS (ps)
     - block Liberty, FF (ps)
   * - sliced pixels
     - east
     - ``clk``
     - 65%, 613 ps
     - clock to output: ``sliced_tvalid`` 518, ``sliced_tdata`` 376 to
       429, ``sliced_tuser`` and ``sliced_tlast`` 400; ``sliced_tready``
       setup -59, hold 156
     - clock to output: ``sliced_tvalid`` 329, ``sliced_tdata`` 251 to
       273, ``sliced_tuser`` and ``sliced_tlast`` 264; ``sliced_tready``
       setup -77, hold 137
   * - full-resolution pixels
     - west
     - ``clk``
     - 45%, 424 ps
     - ``pixel_tdata`` setup -116 at most, hold 181 at most;
       ``pixel_tvalid`` setup -101; ``pixel_tready`` clock to output 559
     - ``pixel_tdata`` setup -120 at most, hold 158 at most;
       ``pixel_tvalid`` setup -105; ``pixel_tready`` clock to output 345
   * - low-resolution pairs
     - north
     - ``clk``
     - 40%, 377 ps
     - ``pair_tdata`` setup 25 at most, hold 245 at most;
       ``pair_tvalid`` setup -160; ``pair_tready`` clock to output 587
     - ``pair_tdata`` setup -35 at most, hold 174 at most;
       ``pair_tvalid`` setup -124; ``pair_tready`` clock to output 377
   * - AHB-Lite and ``irq``
     - south
     - ``hclk``
     - 50%, 1.25 ns
     - setup: ``haddr`` 470, ``hready`` 536, ``hwdata`` 325, ``hresetn``
       177; clock to output: ``hrdata`` 249, ``hreadyout`` 262, ``irq``
       213
     - setup: ``haddr`` 234, ``hready`` 287, ``hwdata`` 146, ``hresetn``
       84; clock to output: ``hrdata`` 133, ``hreadyout`` 145, ``irq``
       115
   * - scan, in ``shift``
     - south
     - both
     - 40% of 10 ns, 4 ns
     - ``scan_in`` setup -101 (``clk`` chains), 37 (``hclk`` chain);
       ``scan_out`` clock to output 461 (``clk``), 194 (``hclk``)
     - ``scan_in`` setup -114 and 8; ``scan_out`` clock to output 295
       and 108

The figures are the largest of each arc's first table entry (the
smallest input slew and load) in the views of run R17's ECO database,
as ``make handoff`` collected them. They count from the clock pin of
the block, so they include the clock insertion delay, which the views give
as 324.6 to 349.0 ps (latest) and 251.0 to 272.9 ps (earliest) for ``clk``
at SS, 238.5 to 258.3 and 179.5 to 190.3 ps at FF, and about 70 and 45 ps
for ``hclk``. A negative setup time means that the data may arrive after
the clock edge at the pin. Paths through an SRAM are estimates, because the
SRAM views are typical only.

Notes on the budgets:

* The tone-mapping stage sits across the die and samples the east link
  without a register of its own, so that link has the largest share.
* ``hresetn`` is timed as an AHB-Lite input (1.25 ns), because it must be
  released on an ``hclk`` edge.
* ``rst_n`` has no budget. It reaches only its reset synchronizer, and the
  wire is bounded by one ``clk`` period with no hold or removal check.
* In ``func`` the scan ports also carry budgets, 40% of the ``clk`` period
  for chains 0 to 6 and 40% of the ``hclk`` period for chain 7. The scan
  controls are timed against both clocks, although they are held at 0 in
  this mode.

The Liberty views are written from the routed database with the
functional constraints without input driving cells and with propagated
clocks, each corner in a session of its own. The flow's extraction that
they read is the one that sign-off makes (in R16 the two SPEF files differ
only in their date line). Their clock-to-output arcs include the block's
clock insertion delay, and they describe the functional mode only. The top
must time ``shift`` from the netlist, the SPEF and the shift constraints of
the hand-off.

The timing model is the block's timing without the 5% OCV derate and
without the clock uncertainty, so the top must apply its own to every arc.
At SS the clock to ``sliced_tvalid`` at 10 fF is 541.0 ps in the slow view
of R17, against 542.7 ps in timing without the derate, 569.9 ps with it
and 587.8 ps as sign-off reads it, with a ``BUFx2_ASAP7_75t_R`` driving
the clock port. The setup of ``pixel_tdata[0]`` is likewise 19.8 ps earlier
than derated timing. At the top the chip's clock tree takes the place of
that driver (*R16 make signoff with the threshold-swap ECO*, section
"Liberty against timing").

Clocks
------

=========  ============  ============  =======================================
clock      ``func``      ``shift``     drives
=========  ============  ============  =======================================
``clk``    943 ps        10 ns         splatter, moment store, solver,
                                       coefficient store, slicer, sequencer
``hclk``   2.5 ns        10 ns         AHB-Lite registers and the fabric side
                                       of the start handshake
=========  ============  ============  =======================================

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty, with 5% OCV on
cells and nets and 10% on the SRAM macros.

``clk`` and ``hclk`` are asynchronous. They meet only in the start
handshake, through two-flop synchronizers and a configuration bus that the
core captures after a synchronized request. Each crossing is bounded by one
``clk`` period without clock latency, and hold is not checked between the
two clocks. The top needs no phase relation or balance between them.

The budgets count from the mean clock arrival at the block's port
registers, so the top must balance its registers on each link against the
clock as it arrives there, which is the ``clk`` pin plus that delay. In R17
the mean arrival that sign-off counts the budgets from is 296.3 ps at SS,
238.9 ps at TT and 209.2 ps at FF for ``clk``, and 81.1, 59.9 and 48.4 ps
for ``hclk``. Every port register must lie within 47.2 ps (5% of the
period) of the mean, and in R17 all of them do at every corner, by 20.5 ps
at most. Over all registers the ``clk`` insertion delay of R17 is
290.2 ps at least, 319.1 ps on average and 355.9 ps at most at SS, and
202.0, 224.5 and 257.6 ps at FF.

In ``shift`` both clocks come from the tester at 10 ns. No chain passes from
one clock to the other.

Streams and latency
-------------------

A frame starts with one write of ``CTRL.START``. The block then takes the
low-resolution pairs, solves the grid, and takes the full-resolution pixels
while it sends the sliced pixels. ``tlast`` is ignored on both inputs, since
rows are counted from the configured sizes.

Each input pass discards transfers until one arrives with ``tuser`` set, and
counts the frame from that transfer. A source that lost its place, for
example through a core reset, is realigned by the next frame start it sends.
Pixels that are discarded this way produce no sliced pixel.
``sliced_tuser`` marks the first sliced pixel of the frame and
``sliced_tlast`` the last pixel of every row. Once ``sliced_tvalid`` is high
it holds, with the same data, until the transfer completes.

The block never holds more than 20 pixels between the ``pixel_*`` and the
``sliced_*`` handshakes, and without backpressure a pixel's transfer on
``sliced_*`` comes at most 20 ``clk`` edges after its transfer on
``pixel_*`` (*Assemblage-BGU specification*, section "Pipeline and
output FIFO"). Bench run ``workload`` measured 14 cycles (commit c89cf1c). A
downstream side-band delay line that is written on every counted pixel
transfer and read on every sliced transfer therefore needs 20 entries. It
must start at the pixel that carries ``pixel_tuser``, and it must be emptied
with a core reset, which drops every pixel that the block holds.

Resets
------

===========  ========  ==================  ===================  =================================
reset        clock     assertion           held for at least    release
===========  ========  ==================  ===================  =================================
``rst_n``    ``clk``   asynchronous, at    four ``clk`` edges   at any time, through a two-flop
                       any time            and two ``hclk``     synchronizer
                                           cycles, so that the
                                           fabric sees it
``hresetn``  ``hclk``  asynchronous        four ``hclk`` edges  on a rising ``hclk`` edge, within
                                                                the AHB-Lite input budget
===========  ========  ==================  ===================  =================================

A reset of one domain leaves the other running. No handshake completes on a
port while its domain is in reset.

* ``rst_n`` alone ends any frame. Every stream ready and valid falls at once,
  and the pixels held in the block are lost. The fabric side reads
  ``STATUS.CORE_RESET`` as 1, sets ``IRQ_STATUS.ABORTED`` if a frame started
  since the last fabric reset was running, and refuses ``START`` with ERROR
  until the core is out of reset. A ``START`` accepted in the two ``hclk``
  cycles before the reset is seen also ends as aborted, and a frame reset
  after its last sliced transfer can end as done. After the release, the
  core waits for a new ``START``, and both sources must send a new frame
  start.
* ``hresetn`` alone returns the registers to their reset values and drops
  the start request. ``hreadyout`` stays high during the reset and no
  address phase is registered. A frame already running in the core goes on
  to its end and sets no interrupt. Until it ends, ``STATUS.BUSY`` reads 1
  and configuration and ``START`` writes are refused.

``hresetn`` must be released on a rising ``hclk`` edge, as AHB-Lite
requires, because the address-phase registers also take it as a synchronous
reset. The first AHB-Lite transfer may come in the cycle after the release.
A transfer whose address phase falls in the first, second or third cycle
after ``hresetn`` rises waits until the internal reset has ended (three, two
or one wait states, the check of a checked write included), then completes
normally. In normal operation a write to ``CTRL``, ``GRID``, ``CELL`` or
``FCELL`` (and ``RANGE`` in release 1.2) takes one wait state and every
other transfer none (*Assemblage-BGU interface*, sections "Responses" and
"Where requests meet").

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid.
Each net has 18 pin shapes on M9, one on every strap (counted in the
database of run R17).

=========  ======================  ==========  ==========
layer      use                     width (um)  pitch (um)
=========  ======================  ==========  ==========
M1, M2     rails on the cell rows  0.018       0.54
M5         straps, also over the   0.12        4.32
           macros
M6         straps                  0.288       8.64
M7         straps                  0.544       17.28
M8         mesh                    1.6         17.28
M9         mesh and supply pins    1.6         17.28
=========  ======================  ==========  ==========

The SRAM supply pins are bars on M4, and the M5 straps over each macro join
them to the M6 straps.

==========================  ==================  ================  ====
figure                      limit               result            run
==========================  ==================  ================  ====
power on the workload                           61.9 mW           R17
static drop, VDD            3% per rail         0.85%             R17
static drop, VSS            3% per rail         0.78%             R17
==========================  ==================  ================  ====

The workload is the bench run ``workload`` on the final netlist, at TT.
Of the 61.9 mW, 9.4 mW are in the clock tree and 1.4 mW are leakage.
38.8 mW are in the nine macros: that is sign-off's ``macro_power_mw``,
computed from the macros' typical Liberty views at the workload's activity,
so it is an estimate. The specification states 2 mW for each moment macro
and 3 mW for each coefficient macro (21 mW for the nine) for the IR
analysis only, and the drop analysis takes those figures. Drops of the
levels add, so the drop of the top grid up to the M9 pins must fit in the
chip's budget beside the block's own.

The drop figures assume that the top grid holds every M9 strap of both
nets at the supply along its whole length: each pin shape is an ideal
source. An integrator who connects the straps at fewer points, for example
at a few bumps or at the strap ends only, will see a larger drop, and
should analyse the block with those sources. The flow's own final report
gives 5.45% on VDD for release 1.0 with the same sources, because it takes
the timer's default activity (181 mW at SS) instead of the workload's; at
61.9 mW the same analysis gives 1.17% at TT (run R22).

Threshold voltages
------------------

The block uses LVT, RVT and SLVT cells. SLVT is capped at 28% of cells and
LVT is free. The flip-flops are LVT and the clock tree is SLVT. R17 has
3,533 SLVT cells of 106,259 (3.32%).

Test
----

Scan is full, except for the reset synchronizers and the first stages of
the clock-domain synchronizers.

================  ===  =====  ===============================================
port              dir  width  function
================  ===  =====  ===============================================
``scan_en``       in   1      shift enable, also the test enable of every
                              clock gate
``scan_mode``     in   1      test mode, takes each synchronized reset
                              straight from its pin
``scan_in``       in   8      chain inputs, bits 0 to 6 on ``clk``, bit 7 on
                              ``hclk``
``scan_out``      out  8      chain outputs, as ``scan_in``
================  ===  =====  ===============================================

Chains 0 to 6 share the core flip-flops in seven vertical slabs of equal
count, from west to east. Chain 7 holds every fabric flip-flop. Each
flip-flop passes its inverted output to the next one, so a chain inverts
once per flip-flop. R17 has 16,186 flip-flops in the eight chains (2,288
or 2,289 in each of chains 0 to 6, 165 in chain 7), and its shift
simulation through every chain on the final netlist passed.

In ``shift``, ``scan_mode`` is 1, ``rst_n`` and ``hresetn`` are held at 1,
``scan_en`` is timed, and both clocks run at 10 ns. In ``func``,
``scan_en`` and ``scan_mode`` must be held at 0. No other test mode is
constrained.

Estimates
---------

The SRAM macros have a typical Liberty view only, which stands in both the
slow and the fast corner with a 10% derate. These figures rest on it and
are estimates:

* Setup and hold slack on every path that starts or ends at a macro, at
  every corner.
* The block's Liberty at SS and FF. Its fast view holds the macros at
  typical.
* The power on the workload and the static drop, which also rest on the
  stated macro power rather than on a model of the macros.

Sign-off
--------

Run R17 is ``make signoff`` from a clean checkout of release 1.0. Its
sign-off run gave ``SIGNOFF PASS`` with 27 checks passed and none open,
and the project's own checks (scan shift, four-state reset, reset release,
SRAM models and ``check-block``) passed on its final netlist and database
(*R17 release 1.0 signed off*).

=============================  =========================================
item                           R17
=============================  =========================================
setup, worst                   +4.1 ps at SS (moment SRAM read data, an
                               estimate); +102.9 ps at TT, +142.9 ps at
                               FF; ``shift`` +3.19 ns
hold, worst                    +1.8 ps at FF (``pair_tdata[41]``), +23.6
                               ps at SS, in both modes
slew                           317.3 ps at SS against 320 ps
clock-pin slew at TT           23.9 ps against 60 ps
router rules, DRC, LVS         clean
=============================  =========================================

The margins are small. Setup at SS rests on the SRAMs' typical view, and
hold at FF on one input path whose budget counts from the mean clock
arrival of the port registers, so a top that balances its clock to the
block's ports differently moves it.

Hand-off views
--------------

``make handoff`` collects the views of one database and its sign-off run
into ``build/handoff/`` with a manifest. The manifest names the commit and
whether the tree was clean, the run, the variant (``base``, or ``eco`` for
the ECO database), the sign-off verdict and the sha256 of every file. The
target stops when a file is missing or empty, when the sign-off run was
early, partial or failed, and when the database or GDS differs from the one
that the sign-off run read.

============================  =================================================
file                          contents
============================  =================================================
``bgu.odb``                   routed database
``bgu.gds``                   layout
``bgu.v``                     final netlist
``bgu.lef``                   abstract view
``bgu_slow.lib``              Liberty at SS, written with only SS loaded
``bgu_fast.lib``              Liberty at FF, written with only FF loaded
``bgu_SS.spef``, ``_TT``,     parasitics that the sign-off run extracted, one
``_FF``                       file a corner
``bgu_func_SS.sdc`` and the   constraints of ``func`` and ``shift`` as the
other modes and corners       sign-off run read them, one file a mode and
                              corner
``signoff_report.json``       the sign-off run's report
``manifest.txt``              commit, run, variant, verdict and sha256 of
                              every file
============================  =================================================

The Liberty views are written from the final constraints without their
input driving cells, since the timing model would otherwise count the
driver of the clock ports into every arc. The integrator's own drivers are
timed at the top. Each corner is written in a session of its own, because
with both corners loaded the fast view took the slow clock-to-output
delays.

Compact derivative
------------------

Release 1.1 (commit 4a5f442, configuration ``bgu_compact``) has release
1.0's RTL, netlist, clocks, modes, port budgets, pin edges, layers and
grid on a die of 272.16 x 194.4 um (52,908 um2, 79.4% of release 1.0),
1.4:1, with the core 2.16 um inside every edge (267.84 x 190.08 um). It
starts at 67.3% utilization by release 1.0's formula. ``make
signoff-compact`` from a clean checkout gave ``SIGNOFF PASS`` in run R18,
and ``make handoff-compact`` collects its views into
``build/handoff-compact/`` in the same form, with ``bgu_compact`` in the
manifest. The module and the views keep the name ``bgu``. The macros keep
their plan: the coefficient macros at the west edge from x 2.16 to 83.83
um, the moment row at the north edge from x 109.30 to 270.0 um.

Pins follow the same rules as release 1.0's, with these spans:

=====  ============================================  =====  ==================  ================
edge   pins, in order                                layer  span (um)           spacing (um)
=====  ============================================  =====  ==================  ================
north  ``pair_tdata[0]`` to ``[31]``                 M7     x 158.8 to 166.8    0.256 or 0.320
north  ``pair_tdata[32]`` to ``pair_tready``         M7     x 212.4 to 220.4    0.256 or 0.320
west   ``pixel_tdata[0]`` to ``pixel_tready``        M6     y 43.2 to 67.2      0.704 or 0.768
east   ``sliced_tdata[0]`` to ``sliced_tready``      M4     y 43.2 to 67.2      0.720 or 0.768
south  ``scan_in[0]`` to ``scan_out[3]``             M5     x 91.8 to 112.2     2.880 or 2.928
south  ``hclk`` to ``scan_out[7]`` (91 pins)         M5     x 119.1 to 168.4    0.528 or 0.576
south  ``clk``, ``rst_n``, ``scan_en``,              M5     x 176.9 to 180.3    1.104 or 1.152
       ``scan_mode``
south  ``scan_in[4]`` to ``scan_out[6]``             M5     x 193.9 to 262.0    13.584 or 13.632
=====  ============================================  =====  ==================  ================

The supply pins are 16 vertical M9 straps for each net (18 in release
1.0), 1.6 um wide from y 2.15 to 192.25 um at a 17.28 um pitch, ``VDD``
from x 7.76 and ``VSS`` from x 5.36 um (left edges). The drop figures
assume every strap held at the supply along its whole length, as for
release 1.0.

=============================  ========================  ========================
figure                         release 1.0 (R17)         release 1.1 (R18)
=============================  ========================  ========================
die                            305.424 x 218.16 um       272.16 x 194.4 um
setup, worst at SS             +4.09 ps (estimate)       +5.80 ps
setup at TT, FF                +102.9, +142.9 ps         +88.2, +128.6 ps
setup in ``shift``             +3.19 ns                  +3.18 ns
hold at SS, FF                 +23.6, +1.79 ps           +22.8, +5.06 ps
clk insertion at SS            290.2 / 319.1 / 355.9 ps  273.2 / 307.3 / 333.8 ps
clk spread at SS, FF           65.7, 55.6 ps             60.6, 46.1 ps
port registers from the mean   20.5 ps                   30.0 ps (bar 47.2 ps)
worst slew at SS               317.3 ps                  299.8 ps
power on the workload, TT      61.9 mW (estimate)        62.2 mW (estimate)
static drop VDD, VSS           0.85%, 0.78% (estimate)   0.77%, 0.70% (estimate)
SLVT share                     3.32%                     3.36%
=============================  ========================  ========================

In release 1.1 the worst setup path is in the splatter's weighting and the
worst hold path is a scan path between two moment slice registers; the
input path that held release 1.0's hold margin holds by 32 ps. Port
budgets count from the mean clock arrival of the port registers, as in
release 1.0. At SS the mean arrival at the port registers is 284.9 ps for
``clk`` and 99.8 ps for ``hclk`` in release 1.1, against 296.3 ps and
81.1 ps in release 1.0, so a top that takes either release must time it
with that release's own Liberty view.

Release 1.2
-----------

Release 1.2 (configuration ``bgu_range``) is release 1.0 with the output
range of the interface specification's "Release 1.2: output range", added
as a functional ECO on release 1.0's routed database (run R17's) and
repaired by the timing ECO, without running the flow again. ``make
range-signoff`` from a clean checkout built and signed it off in run R29
(R27 before it, with one leaf buffer on the added stage),
and ``make range-handoff`` collects its views into ``build/handoff-range/``
with ``bgu_range`` in the manifest (run R29). Its RTL is release 1.0's with the
patches in ``eco/range/``, which make applies to a copy under
``build/range/source``.

For the integrator:

* The LEF is unchanged: the outline, the pins and their order, the supply
  straps and the obstructions are release 1.0's (the abstract of R27 equals
  R17's byte for byte).
* The netlist, the GDS, the SPEF and both Liberty views change. Every cell
  of release 1.0 keeps its place; 701 cells are added and some change
  threshold. The block's arcs on ``clk`` ports move by up to 7.5 ps, the
  ``hclk`` outputs by up to 21 ps, and the setup of the AHB inputs grows by
  up to 133 ps (``hwdata[9]``), which the new order check of ``RANGE``
  reads; the AHB inputs still meet their 50% budget.
* The slicer latency is 15 cycles (14 in release 1.0), within the 20 that
  the downstream side-band delay line allows. Throughput, ports, clocks,
  modes and port budgets are release 1.0's.
* ``ID`` reads 0x42475502, and ``RANGE`` resets to 0 and 1023, so software
  written for release 1.0 sees the same stream.

=============================  ==========================  ==========================
figure                         release 1.0 (R17)           release 1.2 (R29)
=============================  ==========================  ==========================
setup, worst at SS             +4.09 ps (estimate)         +4.19 ps (estimate)
setup at TT, FF                +102.9, +142.9 ps           +102.9, +142.9 ps
setup in ``shift``             +3.19 ns                    +3.19 ns
hold at SS, FF                 +23.6, +1.79 ps             +23.9, +1.96 ps
clk insertion at SS            290.2 / 319.1 / 355.9 ps    297.2 / 326.2 / 362.8 ps
clk spread at SS, FF           65.7, 55.6 ps               65.6, 55.4 ps
power on the workload, TT      61.9 mW (estimate)          62.1 mW (estimate)
static drop VDD                0.85% (estimate)            0.85% (estimate)
cells added, moved             n/a                         701, 0
nets routed again              n/a                         2,039
=============================  ==========================  ==========================

Release 1.3
-----------

Release 1.3 (configuration ``bgu_fast``) is release 1.0's RTL, netlist,
outline, pins and grid closed with a core clock of 870 ps (1.15 GHz) at
SS instead of 943 ps. It is built by the whole flow from release 1.0's
synthesized netlist with ``make signoff-fast``. The fabric clock, the
modes, the shift clocks, the latency (14 cycles) and the throughput are
release 1.0's.

Every port budget is a share of its clock's period, so the outside part of
each ``clk`` budget shrinks with the period:

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 12 12 12

   * - interface
     - edge
     - share
     - at 943 ps
     - at 870 ps
     - change
   * - sliced pixels, outputs and ``sliced_tready``
     - east
     - 65%
     - 613.0 ps
     - 565.5 ps
     - -47.5 ps
   * - full-resolution pixels
     - west
     - 45%
     - 424.4 ps
     - 391.5 ps
     - -32.9 ps
   * - low-resolution pairs
     - north
     - 40%
     - 377.2 ps
     - 348.0 ps
     - -29.2 ps
   * - scan in ``func`` (chains 0 to 6)
     - south
     - 40%
     - 377.2 ps
     - 348.0 ps
     - -29.2 ps
   * - AHB-Lite and ``irq``
     - south
     - 50% of ``hclk``
     - 1,250 ps
     - 1,250 ps
     - none
   * - scan in ``shift``
     - south
     - 40% of 10 ns
     - 4,000 ps
     - 4,000 ps
     - none
   * - ``rst_n`` and the crossings, bound
     - n/a
     - one period
     - 943 ps
     - 870 ps
     - -73 ps

The east link needs attention at the top. The tone-mapping stage sits
across the die and samples ``sliced_*`` and drives ``sliced_tready``
without a register of its own, so its part of the path is mostly wire,
which does not get faster with the grade. A top that met 613 ps on that
link by wire alone keeps 47.5 ps less at 870 ps and must be timed again,
and a register stage on the link at the top may be needed.

The grade's views of R35 at SS and FF, first table entries as for release
1.0 above, in ps. R36, the release run from a clean checkout, repeated
R35's sign-off figures; of its views only the ``sliced_tvalid`` arc at SS
was read again (472 ps, the same).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - arc
     - R17 SS
     - R35 SS
     - R17 FF
     - R35 FF
   * - ``sliced_tvalid`` clock to output
     - 518
     - 472
     - 329
     - 298
   * - ``sliced_tdata`` clock to output, largest
     - 429
     - 411
     - 273
     - 255
   * - ``sliced_tready`` setup, hold
     - -59, 156
     - -51, 140
     - -77, 137
     - -63, 121
   * - ``pixel_tdata`` setup, hold, largest
     - -116, 181
     - -97, 165
     - -120, 158
     - -107, 147
   * - ``pair_tdata`` setup, hold, largest
     - 25, 245
     - -41, 230
     - -35, 174
     - -68, 163
   * - ``pixel_tready``, ``pair_tready`` clock to output
     - 559, 587
     - 574, 535
     - 345, 377
     - 343, 344

The arcs include the clock insertion, which is about 25 ps shorter in the
grade (mean clk arrival at the port registers 272.7 ps at SS in R35). For
the integrator:

* The LEF is release 1.0's byte for byte (the abstract of R34 equals
  R17's), so the grade drops into release 1.0's place. The netlist, GDS,
  SPEF and Liberty views change.
* The top must time the grade with the grade's own Liberty views and at
  870 ps. The outside budgets are those of the table above.
* Power on the workload is 68.2 mW at TT at 870 ps (release 1.0: 61.9 mW
  at 943 ps), of which 12.9 mW is the clock tree, and the static drop
  0.87% (both estimates, on the SRAMs' stated power).
* ``make handoff-fast HANDOFF_RUN=R36`` collects the views into
  ``build/handoff-fast/`` with ``bgu_fast`` in the manifest.

