R02 First placement of the whole block
======================================

The whole block was taken through synthesis, floorplan, power grid, scan
swap, global placement with timing-driven repair, scan stitching and detailed
placement at 943 ps, on the RTL of commit 0b5596c at six guide bins, twice:
once with ORFS's ABC speed script and once with ABC's default script at a
600 ps target. Both used the floorplan of ``flow/config.mk`` (core 301.104 x
213.84 um) and six threads.

=====================  ===========  ===========
ABC script             speed        default
=====================  ===========  ===========
synthesized cells      115,455      99,819
placed area (um2)      34,952       33,422
utilization            54%          52%
WNS after detailed     -201.9 ps    -190.8 ps
placement
TNS after detailed     -18.0 ns     -23.0 ns
placement
=====================  ===========  ===========

The placed timing is before any ``repair_timing`` (ORFS runs it from the
clock tree on) and with ideal clocks. Our own OpenSTA pass over the default
script's placed database (placement parasitics, SS, the flow's SDC) grouped
the failing endpoints by start and end:

============================================  =========  ==========
path                                          endpoints  worst (ps)
============================================  =========  ==========
``pixel_tvalid`` to slicer counters           75         -179.5
solver normalizer select to its adders         60         -172.1
``pair_tuser`` to splatter discard, counters   45         -170.4
``sliced_tready`` to the slicer's ready flop   39         -157.0
``pixel_tvalid``, ``pair_tuser`` to clock-     2          -87.2
gate enables
slicer guide weight to the interpolators       127        -42.0
moment store round phase to splatter           11         -21.1
moment macro read data to the sum register     34         -9.6
============================================  =========  ==========

Three of the classes are ports that reach logic directly: 40% to 65% of the
period is spent outside the block, so a port may only reach a register. The
other two are high fan-out selects driven from one register.

Fixes, each in the RTL (commits 8c83712, fe75fa7, 1878cc3):

* the pair and pixel ports land in input registers, and the counters, tuser
  discard, credit count and clock-gate enables work from those;
* ``sliced_tready`` reaches only a one-hot read pointer, the output register
  and two flags, and the slicer's ready counts a take one cycle late;
* the guide weight and bin are registered once per channel and coefficient;
* the solver's normalizer steps a one-hot select, and its wide adds are split
  over two stages (197 cycles a cell instead of 170).

The default script was kept for its 14% fewer cells; the two scripts are run
again on the fixed RTL in R03.
