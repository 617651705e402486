R23 candidate D, one step under A
=================================

Candidate D was added to the floorplan record after R18 had signed off and
C (R20) had stopped in global routing: die 269.136 x 192.24 um (51,739
um2, 77.6% of release 1.0), core 264.816 x 187.92 um, 68.8% at the start,
one-site padding, ``PLACE_DENSITY`` 0.75, otherwise the compact
configuration of commit 4a5f442. It ran from R17's netlist in a scratch
folder like B and C: placement at six threads, the tree and global routing
at four, detailed routing at eight threads, stopped after iteration 1.
Its rows, counted on its floorplan database, are 28,279.3 um2, so R17's
cells fill 63.4% of them padded at global placement and would fill 67.3%
routed. ``VDD`` has 15 M9 pin shapes and ``VSS`` 16.

==============================  ============  =============  =============
figure                          A (R18)       D (R23)        C (R20)
==============================  ============  =============  =============
die area (um2)                  52,908        51,739         50,583
global placer utilization       64.9%         67.6%          70.5%
hold buffers, tree / GRT        1,978 / 680   2,319 / 1,040  2,338 / 1,034
overflow after global routing   0             0              GRT-0116
M2 / M3 use, first route        45.8 / 38.2%  46.3 / 39.8%   46.9 / 40.7%
setup WNS at SS, GRT            +0.47 ps      -1.36 ps       n/r
setup TNS at SS, GRT            0             -0.0023 ns     n/r
hold at FF, GRT                 +9.23 ps      +7.04 ps       n/r
moment read data, SS, GRT       +0.47 ps      -0.93 ps       n/r
``pair_*`` hold at FF, GRT      +11.39 ps     +10.84 ps      n/r
``pair_tdata[41]`` to digit[9]  +26.37 ps     +18.39 ps      n/r
clk insertion at SS, GRT (ps)   305/335/357   316/342/371    n/r
clk spread at SS / FF, GRT      52.4 / 41.6   54.6 / 49.9    n/r
DRT violations, iteration 0     21,721        21,671         n/r
DRT violations, iteration 1     1,874         2,114          n/r
==============================  ============  =============  =============

After iteration 1, D had 13% more violations than A, most of them again
M2 end-of-line keep-outs (843 against 787), more under the moment row's
edge (257 against 140) and in the coefficient channel (87 against 71).
Its setup at global routing was 1.4 ps short, on the moment read data
(``u_moments.u_slice0.macro_data[62]_reg``), and the tree's hold repair
took 17% more buffers than A's.

D is the best smaller outline seen, and none of its figures rules it out:
R18's routed base read -19.3 ps on sign-off's extraction and the ECO's
swaps took it to +5.8 ps, so D's 1.4 ps at global routing is within what
the ECO repaired there. It was not taken to a full run, because a clean
``make signoff-compact`` takes 1 h 43 min and could not have been
recorded and checked in this session. Release 1.1 stays at A. The next
step for a smaller die is D's full run from a clean checkout, with its
outline and bands in ``flow/config_compact.mk``.
