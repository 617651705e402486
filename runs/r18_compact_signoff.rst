R18 compact derivative signed off
=================================

Run R18 is ``make signoff-compact`` in a fresh clone of commit 4a5f442
with an empty ``build/``, followed by ``make handoff-compact
HANDOFF_RUN=R18``. It builds candidate A of the floorplan record
(``r18_compact_floorplan.rst``): die 272.16 x 194.4 um (52,908 um2), 67.3%
at the start, ``PLACE_DENSITY`` 0.72 with one-site padding. Candidates B
(R19) and C (R20) ran beside it from the same netlist and were judged at
the same stages. The commits after 4a5f442 change only records, documents
and the recorded figures, so 4a5f442 is release 1.1.

The candidates were not judged before this run started: R18 was started
with them, on the outline expected to win, so that its stages could be
judged beside theirs. Had B or C judged better, R18 would have been run
again on that outline. Likewise A's hold on sign-off's extraction was read
by the ECO stage of this run, after routing and before the sign-off step,
not before the run began.

Time: ``make final`` took 58 min with release 1.0's synthesis (1 min
41 s): global placement 5 min 31 s, detailed placement 3 min 32 s, clock
tree 6 min 48 s, global routing 9 min 47 s, detailed routing 15 min 25 s
at twelve threads with a peak of 18.6 GB. The ECO, views, the sign-off run
(22 min) and the own checks followed, 1 h 43 min in all. The two candidate
runs, a rebuild of release 1.0 through placement (R21) and the IR analysis
of R22 shared the machine during placement and routing.

Result
------

::

    PASS  slack        42 of 42 items passed, 338 s
    PASS  routing      6 of 6 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1310 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=52908 core_area_um2=50911 cell_area_um2=15749 ... power_mw=62.185
             period_ns=0.943 setup_slack_ns=0.005801 hold_slack_ns=0.005058 ...
    SIGNOFF PASS bgu_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's folder;
``signoff lock`` in the project passed. The record check wrote the
``bgu_compact`` rows of ``runs/signoff.csv`` and left the ``bgu`` rows of
R17 as they were. Scan shift through all eight chains, the four-state
reset check, the reset release check in both orders, the SRAM model check
and ``make check-block`` at SS and FF passed on the ECO database.

==============================  ========================  ========================
figure                          R17 (release 1.0)         R18 (release 1.1)
==============================  ========================  ========================
die                             305.424 x 218.16 um       272.16 x 194.4 um
die area                        66,631 um2                52,908 um2 (79.4%)
utilization, start / routed     53.2% / 53.3%             67.3% / 67.4%
setup at SS (func)              +4.09 ps                  +5.80 ps
setup at TT / FF (func)         +102.9 / +142.9 ps        +88.2 / +128.6 ps
setup in shift                  +3.19 ns                  +3.18 ns
hold at SS / FF                 +23.6 / +1.79 ps          +22.8 / +5.06 ps
clk insertion at SS             290.2 / 319.1 / 355.9 ps  273.2 / 307.3 / 333.8 ps
clk spread at SS / FF           65.7 / 55.6 ps            60.6 / 46.1 ps
clock-pin slew at TT            23.9 ps                   27.6 ps
port registers from their mean  20.5 ps (SS)              30.0 ps (SS), bar 47.2
worst slew at SS                317.3 ps                  299.8 ps (bar 320)
hold buffers, tree / GRT / ECO  1,906 / 627 / 0           1,978 / 680 / 0
ECO threshold swaps             73                        54
routed cells (check-block)      106,259                   106,068
SLVT share                      3.32%                     3.36%
wire length (sign-off)          619,647 um                603,758 um
power on the workload, TT       61.9 mW                   62.2 mW
static drop VDD / VSS           0.85% / 0.78%             0.77% / 0.70%
==============================  ========================  ========================

Power and drop rest on the SRAMs' typical views and the stated macro
power, and every slack through a macro rests on their typical timing view,
so those figures are estimates.

Worst paths
-----------

R18's worst setup path at SS is ``u_splat.weight_digit[0]_reg`` to
``u_splat.g_weight[0].weighted_high[13]_reg`` (+5.80 ps), in the splatter's
weighting, where R17's was the moment SRAM read data into
``u_moments.u_slice0.macro_data[20]_reg`` (+4.09 ps). The worst hold path
at FF is the scan path ``u_moments.u_slice1.macro_data[70]_reg`` to
``macro_data[55]_reg/SI`` (+5.06 ps), where R17's was ``pair_tdata[41]``
into ``u_splat.digit[9]_reg`` (+1.79 ps). At SS both runs' worst hold is
``u_splat.cell_x[5]_reg`` to ``u_slicer.top_cell[7]_reg/SI``.

The two thin path groups of R17
-------------------------------

Each database was timed in a session of its own at SS and at FF: the
clock-tree database on placement parasitics and the global-route database
on global-route parasitics, each with the flow's constraints of that stage,
and the routed database before and after the ECO on sign-off's extraction
of it, with the project's constraints read after the parasitics. The
sign-off reading reproduces R17's sign-off figures exactly (+4.09 ps,
+1.79 ps, 290.2 / 319.1 / 355.9 ps). Moment read data is setup at SS, the
pair rows are hold at FF, and ``digit[9]`` is the path from
``pair_tdata[41]`` to ``u_splat.digit[9]_reg``.

====================================  =========  =========  =========
group and stage                       R17        R18 (A)    R19 (B)
====================================  =========  =========  =========
moment read data, clock tree          +0.02 ps   +2.24 ps   n/r
moment read data, global routing      +1.80 ps   +0.47 ps   +0.09 ps
moment read data, routed, before ECO  +12.16 ps  +13.55 ps  n/r
moment read data, sign-off            +4.09 ps   +13.53 ps  n/r
``pair_*`` worst, clock tree          +5.32 ps   +5.48 ps   n/r
``pair_*`` worst, global routing      +10.77 ps  +11.39 ps  +11.10 ps
``pair_*`` worst, routed, before ECO  -2.86 ps   +11.17 ps  n/r
``pair_*`` worst, sign-off            +1.79 ps   +11.17 ps  n/r
``digit[9]``, clock tree              +11.60 ps  +17.06 ps  n/r
``digit[9]``, global routing          +17.57 ps  +26.37 ps  +12.46 ps
``digit[9]``, routed, before ECO      -2.86 ps   +31.99 ps  n/r
``digit[9]``, sign-off                +1.79 ps   +31.99 ps  n/r
====================================  =========  =========  =========

The moment read data was the thinnest group up to global routing in A as
in R17. Routed, both read about +12 to +14 ps on sign-off's extraction; in
R17 the ECO then swapped 24 of the slices' read-data flip-flops to RVT to
repair hold on their scan inputs, ``u_moments.u_slice0.macro_data[20]_reg``
among them, whose read data then set up by +4.09 ps. In A it swapped 8,
not the worst, and the group stayed at +13.5 ps. The pair inputs hold by more in A at every stage. In R17
``digit[9]`` lost 20 ps between global routing and the routed database and
needed a swap of the capturing flip-flop, while in A it gained 6 ps. A's
tree is shorter (median leaf arrival 325 ps against 346 ps in the tree's
balancing, insertion 17 to 22 ps less at SS at each stage), but the path
itself was not taken apart, so which part of the gain comes from the tree
and which from placement and routing is not known. Neither group needed a
change of placement under the moment row.

Hold on sign-off's extraction
-----------------------------

The ECO read the routed base on sign-off's extraction before sign-off
judged it: setup -19.32 ps and hold -3.21 ps (R17: -6.57 and -3.77 ps).
Six swaps for setup, six for slew and 42 for hold took them to +5.80 ps
and +5.06 ps at its own reading, with no buffer and no net routed again;
sign-off then read the same figures.

Detailed routing
----------------

The router's violations, by kind after iteration 0 from its log and by
kind and place after iteration 1 from its report (sorted by the macros'
boxes; a mouth is within 3 um of a moment channel's south end):

===============================  =========  =======
figure                           R17 (R13)  R18 (A)
===============================  =========  =======
after iteration 0                20,314     21,721
of them M2 end-of-line keep-out  6,399      6,528
after iteration 1                1,832      1,874
beside the coefficient macros    72         182
under the moment row's edge      90         140
in the moment channels           218        170
at the channel mouths            18         35
after iteration 2                683        903
final                            0          0
===============================  =========  =======

The narrower gap between the coefficient macros and the moment row (25.5
um against 58.6 um) holds more of the first violations, and the router
cleared them all in the same time as release 1.0's.

Not checked: the placement of the compact run was not compared cell by
cell with R17's; the candidates' runs used R17's netlist, which differs
from ``make synth``'s only in the clone's path.
