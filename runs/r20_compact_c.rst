R20 candidate C, two steps smaller
===================================

Candidate C of the floorplan record (``r18_compact_floorplan.rst``): die
266.112 x 190.08 um (50,583 um2, 75.9% of release 1.0), core 261.792 x
185.76 um, 70.4% at the start, one-site padding, ``PLACE_DENSITY`` 0.78
and ``MACRO_PLACE_HALO`` 2.16 um, otherwise the compact configuration of
commit 4a5f442. It started from R17's synthesized netlist (the same netlist
that ``make synth`` writes, apart from the clone's path) in a scratch
folder, placement at six threads, the tree and global routing at four.

It stopped in global routing. The first global route had no overflow (M2
46.9%, M3 40.7%, all layers 21.0% used), and the repair after it met setup
(-58.6 to +0.04 ps) and hold (10 ps margin) with 1,034 hold buffers, 52%
more than A's 680. The incremental route that follows the repair then
ended with congestion:

::

    [INFO RSZ-0032] Inserted 1034 hold buffers.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The router wrote no congestion report on the error, so the count and place
of the overflowing edges are not known.

===========================  ==========  ==========  ========
figure                       R17         A (R18)     C (R20)
===========================  ==========  ==========  ========
global placer utilization    44.2%       64.9%       70.5%
hold buffers after tree      1,906       1,978       2,338
setup WNS before GRT repair  -47.8 ps    -39.4 ps    -58.6 ps
hold buffers after GRT       627         680         1,034
global routing               0 overflow  0 overflow  GRT-0116
===========================  ==========  ==========  ========

Cause, as far as the logs show it: the rows are 70% full with the padding,
7.5 points under the density target, the tree's hold repair already needed
18% more buffers than A's, and the 1,034 buffers and 133 resized cells of
the repair after global routing were too many for the incremental route
to absorb. Where the overflow lay was not seen. A lower density target is
not open, since it must stay above the placer's 70.5%; without the padding
C would start near 55% of its rows, which candidate B measures at A's
outline. C was not taken further: A closes global routing with no overflow
and stays under the goal.
