R04 Placed trial netlist
========================

Run R04 took commit 916b582 through synthesis, floorplan, power grid, scan
swap, timing-driven global placement, scan stitching and detailed placement
at 943 ps with six threads, using the flow of ``flow/config.mk``. It is the
trial netlist's result: the placed worst setup slack at SS is -14.5 ps, within
5% of the period (-47 ps). Timing is with ideal clocks, placement parasitics
and before any ``repair_timing``; the macro paths rest on the SRAMs'
typical-only views derated by 10% and are estimates.

==================================  =====================================
figure                              value
==================================  =====================================
synthesized cells                   101,079 (``GUIDE_BINS = 6``)
placed standard cells (core class)  106,720, taps and repair buffers included
threshold mix                       LVT 36.1%, RVT 63.9%, SLVT 1 cell
placed area                         33,596 um2, 52.2% of the core
setup WNS / TNS, SS                 -14.5 ps / -17.2 ps, three endpoints
hold WNS, ideal clocks              -6.3 ps
scan chains                         seven in ``clk`` of 2,290 or 2,291
                                    flops, one in ``hclk`` of 165
==================================  =====================================

The three failing endpoints, from our OpenSTA pass over ``3_place.odb``
(``build/scratch/sta/excerpt.tcl`` in the run's scratch area, not committed):

::

    sliced_tvalid (output)                302.05  316.57  -14.52 (VIOLATED)
    pair_tready (output)                  537.80  539.64   -1.84 (VIOLATED)
    u_moments.u_slice0.macro_data[54]_reg/D  886.00  886.87   -0.87 (VIOLATED)

The worst path is the port gate of ``sliced_tvalid``, whose output delay of
65% leaves 302 ps inside the block::

    u_core_reset.g_port_copy.reset_stage2_port_reg/QN   59.8   59.8
    _092829_/Y (NOR2x1, scan-mode bypass)               20.3   80.1
    _092830_/Y (AO21x2)                                  35.5  115.6
    place10618/Y (BUFx24)                                39.1  154.7
    _103878_/Y (AND2x2, port gate)                      106.0  260.7
    output397/Y (BUFx2, port buffer)                     49.8  310.5
    sliced_tvalid                                         6.1  316.6

In this run synthesis had merged the reset synchronizer's last stage into
the kept port copy, so the copy still fed the block's reset tree through
the BUFx24. Commit 8989ba7 keeps both stages apart; it has passed the bench
and the mutants but has not been placed yet. The AND gate beside the east
edge and a stronger port buffer are left to the timing repair that follows
the clock tree.

Checks on the placed database: the floorplan and scan check
(``scripts/check_floorplan.tcl``) passed, with utilization 52.2% and the
chains above (16,034 scan flops in ``clk``, 165 in ``hclk``). ``signoff run
--early`` ended SIGNOFF PARTIAL with every item it judges passing: lock 2 of
2, placement (taps) 2 of 2, exceptions 3 of 3, constrained 19 of 19 and sdc
21 of 21, over 83,337 timed endpoints and 17 exceptions. Not run: clock tree, routing, power analysis, IR drop, sign-off
timing.
