R18 compact derivative floorplan
================================

Release 1.1 is a derivative of release 1.0 (run R17) on a smaller die, with
the same RTL, netlist, clocks, modes, port budgets, pin edges, layers and IR
limit. Its die must be at most 53,305 um2 (80% of release 1.0's 66,631 um2)
at 1.4:1. This record fixes the outline and the placement settings before
the first compact run. Row areas were counted on the floorplan database of
each outline (``make floorplan`` of the configuration alone). Cell areas
were counted on R17's global placement and routed databases.

Outline
-------

We keep release 1.0's grid, so that both macro rows keep their pins on the
M4 tracks and the macro origins on the 0.432 um grid: the core height is a
whole number of 2.16 um steps (eight rows), the core width a whole number of
0.432 um steps, and the margin to the die 2.16 um on every side. A die of
1.4:1 then steps by 2.16 um in height and 3.024 um in width (7 x 0.432), and
every step is exactly 1.4:1.

=====  ===================  ===================  =========  ===========  ===========
name   die (um)             core (um)            die (um2)  of rel. 1.0  start util.
=====  ===================  ===================  =========  ===========  ===========
1.0    305.424 x 218.16     301.104 x 213.84     66,631     100%         53.2%
A      272.16 x 194.4       267.84 x 190.08      52,908     79.4%        67.3%
C      266.112 x 190.08     261.792 x 185.76     50,583     75.9%        70.4%
D      269.136 x 192.24     264.816 x 187.92     51,739     77.6%        68.8%
=====  ===================  ===================  =========  ===========  ===========

The starting utilization is release 1.0's formula, (14,718.0 + 950.1 +
18,587.8) / core area: synthesized cells, scan swap and macros of the
first synthesis. A is the largest step under the goal and is the
derivative's outline in ``flow/config_compact.mk``; C is two steps smaller
and is judged beside it.

Macros
------

The macro plan of release 1.0 is kept, placed by ``flow/floorplan.tcl``
from the core edges, so nothing in the script changes:

- The coefficient macros stand upright at the west edge, flush with the
  south edge (C0 MY, C1 R0, C2 MY), with the 20 um pin channel between C0
  and C1. At A they span x 2.16 to 83.83 and y 2.16 to 168.76.
- The moment macros sit flush with the north edge in three mirrored pairs
  (MY, R0), each pair around its 20 um channel, the row ending at the east
  edge. At A they span x 109.30 to 270.0 and y 108.24 to 192.24.
- Halos are 2.16 um on every side, and rows stop there.

Both macro rows keep their widths, so the die loses its width between them
and its height under the moment row. The gap between C2 and the moment row
is 25.5 um at A (release 1.0: 58.6 um), and the band under the moment row is
106.1 um high (release 1.0: 129.8 um). The coefficient read data and the
pixel pins keep the band's west end, and the moment channels keep their 20
um: R17's congestion map had its highest use on M2 (35.1%) and M3 (29.9%)
with no overflow on any layer, and it routed with no violation left, so
the channel width is not the limit to cut. Release 1.0's
empty area lay north-west above the coefficient macros and south-east, and
those are what the smaller die removes.

The stock macro placer runs before the tap cells and finds every macro
fixed. With its default 10 um halo a coefficient macro (166.6 um) does not
fit into C's core (185.76 um), and it stops with MPL-0006; C therefore sets
``MACRO_PLACE_HALO`` to 2.16 um, which changes nothing else.

Row density
-----------

================================  =========  =========  =========
figure                            1.0        A          C
================================  =========  =========  =========
core area (um2)                   64,388.1   50,911.0   48,630.5
row area after macros and halos   42,903.2   29,426.1   27,145.6
tap cells in the rows (um2)       210.7      177.6      173.2
global placement, unpadded        35.1%      51.0%      55.3%
global placement, one-site pad    41.9%      60.9%      66.1%
routed (R17's cells), unpadded    37.2%      54.1%      58.6%
routed (R17's cells), padded      44.4%      64.6%      70.0%
================================  =========  =========  =========

Cells at global placement are 14,840.5 um2 in 100,052 instances; routed,
with the tree and the hold buffers, 15,744.5 um2 in 106,259. The one-site
padding adds two sites (0.029 um2) to each. The global placer's own figure
adds about 1,370 um2 for pin density (R17: 44.2% against 41.9% here), so
at A it works at about 65%.

Placement settings
------------------

``PLACE_DENSITY`` must lie above the global placer's own utilization, and
it should leave the routability mode room to inflate congested cells.
Release 1.0 placed at 0.60 against 44%, 16 points above. We set 0.72 for A,
7 points above its 65%; at 0.65 the placer would have almost no room, and
higher targets pile the units into fewer bins. The one-site padding stays
(R07 routed 3 h 12 min without it), so A's rows end at about 65% padded.
The padding was never measured alone, so candidate B is A without padding
at the same density (51% and 54% of the rows), and C is padded at 0.78,
again about 7 points above its placer figure (about 71%).

The project's checks hold each configuration to its own bands: the
starting utilization within half a point (A: 66.8 to 67.8%), and the placed
utilization (cells, taps and macros over the core) from 3 points under the
starting figure to 7 over (A: 64 to 74%), as for release 1.0 (50 to 60%).

Pins
----

The specification's edges stay: pair ports north, pixel ports west, sliced
ports east, AHB-Lite, scan, clocks and resets south. ``flow/pins.tcl``
places them from the macros and the core as in release 1.0:

- North (272.16 um): 32 pair pins over 8 um on M7 above each back-to-back
  joint of the moment row, at x 158.8 to 166.8 and 212.4 to 220.4 (every
  fourth M7 track, 0.26 um).
- West and east, the shorter edges (194.4 um): 34 pins each over 24 um
  centred on the band under the moment row, y 43.2 to 67.2, so 0.73 um
  apart (about 11 M6 tracks west, 15 M4 tracks east), as in release 1.0.
- South (272.16 um): 109 pins on M5 from 8 um east of C2 to 8 um short of
  the east core edge (x 91.8 to 262.0), in release 1.0's order and shares.

Power grid
----------

``flow/pdn.tcl`` is unchanged: rails on M1 and M2, straps on M5, M6 and M7,
and the M8 and M9 mesh at a 17.28 um pitch, with the M9 straps as the
block's supply pins. At A each supply has 16 M9 pin shapes (release 1.0:
18) and 11 M8 straps (13). The block's drop scales with the current per
strap, which falls with the smaller core and the shorter straps, so we
expect no change of more than a fraction of a point against release 1.0's
0.85% at TT; sign-off's IR check measures it.

Candidates and how they are judged
----------------------------------

A runs in full from a clean checkout (``make signoff-compact``), and B and
C run from the same netlist through the clock tree, global routing and two
iterations of detailed routing. Each is judged after global routing
(overflow, congestion, WNS and TNS at SS, hold at FF, the tree's insertion
and spread) and after detailed-routing iterations 0 and 1 (violations by
kind and place, against R13's 20,314 and 1,832), and R17's two thin path
groups are compared path by path at each stage: the moment SRAMs' read data
(setup +4.09 ps at SS) and the ``pair_*`` inputs (hold +1.79 ps at FF).

Candidate D, added after R18 to R20
-----------------------------------

A closed and C stopped in global routing, so the step between them was
added once R18 had signed off: D, one step under A, padded, at a density
of 0.75 (its placer figure is expected near 68%, so again about 7 points
above it), with bands of 68.3 to 69.3% at the start and 66 to 76% placed.
Its row density was not counted before the run (R23 gives it). D is
judged as B and C were; A stays release 1.1 unless D closes in a full run
of its own.
