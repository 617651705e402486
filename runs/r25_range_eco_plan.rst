R25 output range ECO plan
=========================

Release 1.2 adds the ``RANGE`` register, its copy captured at ``START`` and
a programmable output range on every sliced channel to release 1.0, as a
functional ECO on release 1.0's routed database (R17's ``eco`` variant, the
frozen start). This record fixes the plan before the first full ECO run. The
timing figures of release 1.0 come from R17's sign-off extraction at SS. The
figures of the new logic come from two trials of the functional ECO script
on a copy of R17's database, timed at SS with placement parasitics and
before any repair, which is what decided between an in-stage clamp and an
added stage.

Resynthesis
-----------

The patch in ``eco/range/rtl.patch`` was synthesized by the project's
synthesis script. The flat netlist keeps no unit in the names of its gates,
so the changed units were also mapped alone, before and after the patch,
with the same libraries (Yosys ``synth`` and ABC on the RVT SS views).

=====================  =============  ==============  ======================================
unit                   cells before   cells after     added registers
=====================  =============  ==============  ======================================
``bgu_ahb_regs``       771            924             20 (``cfg_range_low_h``, ``_high_h``)
``bgu_cdc``            394            463             20 (``cfg_range_low``, ``_high``)
``bgu_slice_apply``    6,843          7,196           36 (the stage below)
``bgu_slicer``         not mapped     not mapped      4 (``tag_delay`` stage 12)
whole block, flat      100,842        101,298         80
=====================  =============  ==============  ======================================

The changed registers of release 1.0 are ``hreadyout``, ``hresp`` and 22 of
the ``hrdata`` flops (the RANGE fields and two ID bits), and the FIFO's
write side, which now takes the last side-band stage.

Clamp in the stage, or a stage more
-----------------------------------

Release 1.0 applies the clamp to 0..1023 after the sum registers without a
register of its own, and feeds the FIFO entries and the head register. On
R17's sign-off extraction the worst path from the sum registers to the FIFO
has +350.9 ps at SS (channel 0; +416.9 and +434.2 for channels 1 and 2). It
ends at ``read_data[3]`` after four gates of the head's select, so the clamp
output itself must settle about 175 ps before the head.

A range clamp after that clamp compares a 10-bit value with both bounds
(an XOR and an AND, then four levels of AO21) and then selects twice, and
the last select drives the 21 loads of the result net. Counted at the
cells' SS delays with ideal drive, that adds about 490 ps against the 351
ps available. The first trial put it there, computing the comparisons from
the clamp output: the sum path came to -325.8 ps and the path from the
captured bounds, which cross 100 to 150 um from the crossing block, to
-426.7 ps.

We therefore add a stage. The comparisons are computed from the sum
registers beside release 1.0's clamp, with the negative and overflow cases
folded in at the end, and registered with the clamped value
(``channel[c].below_range``, ``channel[c].above_range`` and
``channel[c].clamped_delay[9:0]`` in ``bgu_slice_apply``). After the
register, two selects feed the FIFO. The side-band delay line gets a twelfth
stage (``tag_delay[12]``), so the slicer latency becomes 15 cycles (limit
20). The second trial, with the stage, gave:

=============================================  ==============  =======================================
path at SS, placement parasitics, unrepaired   slack (ps)      limited by
=============================================  ==============  =======================================
sum register to comparison register            +453.4          nothing
captured bound to comparison register          -12.6           27 fF on a flop, 336 ps on its inverter
comparison register to FIFO head               -35.9           fanout 10 on an x1 inverter
fabric RANGE to captured copy (943 ps max)     +498.9          nothing
new hclk logic, setup / hold                   +430.3 / +86.0  nothing
=============================================  ==============  =======================================

Both misses are wires and fanouts that the script leaves unbuffered; the
timing ECO that follows reads sign-off's extraction and buffers them.

Places and free sites
---------------------

R17 keeps 222,589 filler and decap cells. Over the windows where the new
cells go, they hold:

=============================================  ===============  ===========  ===========
window (um)                                    new cells        filler um2   decap um2
=============================================  ===============  ===========  ===========
stage and selects, x 240..305, y 50..80        see R26          92.9         1,093.5
register block, x 115..160, y 0..30            see R26          90.8         577.0
captured copy leaves, x 140..180, y 85..115    see R26          91.7         527.7
=============================================  ===============  ===========  ===========

The script starts each new cell at the mean place of the pins on its nets,
found in rounds, and each captured or fabric flop at the centre of its
leaf's registers, and then legalizes the new cells alone with one site of
padding while every cell of release 1.0 is locked.

Clock
-----

- Fabric ``RANGE`` (20 flops, hclk): on the ten hclk leaves of
  ``u_regs.cfg_*`` with the fewest sinks, one or two each (clknet_4_3_0
  gets five). Each leaf has 7 to 10 sinks today and at most 12 after, on a
  BUFx12.
- Captured copy (20 flops, ungated clk): on five leaves that clock
  ``u_cdc.cfg_*`` today, all driven by the balance step's BUFx4f pads, which
  had 1 to 7 sinks and have 7 or 8 after. Their new flops are clocked at
  338 to 349 ps at SS in the trial, with their leaf mates.
- Stage (40 flops): a new clone of the slicer's clock gate,
  ``u_slice_gate.u_icg_range``, on the clock and enable of the clone above
  channel 2's sum registers, with the same two BUFx8 levels below it. It
  drives 40 flops within the 40 um box and 64-load cap of the clone step.
  The trial clocks them at 357 to 362 ps against 340 ps at the sum
  registers.

Scan
----

The captured leaves reach chains 1 to 4 only. Each new flop of a fabric or
captured leaf follows a register of its own leaf. The stage flops follow
each other in seven runs, one into each clk chain, with run lengths that
even the chains out; a last step moves single flops between chains that
pass within 5 um of each other until the chains of each clock end within
one flop (no move was needed in the second trial). Chain lengths go from
2,288 to 2,289 to 2,297 to 2,298 (clk, seven chains) and from 165 to 185
(hclk).

Crossing
--------

``u_regs.cfg_range_*_h`` crosses into ``u_cdc.cfg_range_*`` as the other
configuration fields do: a qualified crossing on the rise of the
synchronized request (the configuration's ``[[crossing]]`` entry matches
``u_regs.cfg_*_h[*]_reg``), bounded by the SDC's 943 ps maximum delay from
hclk to clk without clock latency.

Goals
-----

The frozen check compares the final database with R17's. It does not count
filler and decap cells, so the fill that the ECO removes and puts back needs
no ``except`` entry (an entry that matches no change fails the check, as a
trial showed). The goals in ``signoff/bgu_range.toml`` come from the
scripts' own counts:

=================  ======  ===================================================
figure             goal    derivation
=================  ======  ===================================================
``cells_moved``    0       every cell of release 1.0 is locked in both steps,
                           and the timing ECO keeps them at their size
                           (threshold swaps only)
``cells_added``    800     665 cells of the functional script (80 flops, the
                           gate clone and two clock buffers, 582 gates), and
                           up to 135 buffers of the timing ECO: two on each of
                           the 26 long bound and select nets, and hold buffers
                           up to R13's 64 and a slew buffer
``nets_rerouted``  2,600   1,933 nets of the functional step (the frozen
                           check on its routed database: 882 changed nets and
                           the held nets over new cells that the router rips
                           up), and up to 670 of the timing step: two nets for
                           each buffer, and 2.2 routed for each changed net
                           as in R13 (292 for 134)
=================  ======  ===================================================
