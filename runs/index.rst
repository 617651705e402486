Runs
====

Every run that decided something, with its record. All timing is at the SS
corner (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, placement
parasitics, and the SRAMs' typical-only Liberty views derated by 10%, so
every slack figure that involves a macro is an estimate. Up to R04 the
clocks are ideal; R05 has the built tree. R07 is the first routed run; its
figures are the sign-off run's, on extracted parasitics at SS, TT and FF,
and its DRC column counts the router's violations (the sign-off deck judged
nothing outside the classes that stock blocks break too).

====  =======  ==========  =============  ========  ========  ========  ============  ========  ===  =======  ==========
run   commit   stage       ABC script     WNS (ps)  TNS (ns)  hold      hold buffers  overflow  DRC  cells    area (um2)
====  =======  ==========  =============  ========  ========  ========  ============  ========  ===  =======  ==========
R01a  f303317  synthesis   speed, 8 bins  n/r       n/r       n/r       n/r           n/r       n/r  120,112  33,814
R01b  f303317  synthesis   speed, 6 bins  n/r       n/r       n/r       n/r           n/r       n/r  116,172  33,305
R02a  0b5596c  placement   speed          -201.9    -18.0     n/r       n/r           n/r       n/r  115,455  34,952
R02b  0b5596c  placement   default        -190.8    -23.0     n/r       n/r           n/r       n/r  99,819   33,422
R03A  1878cc3  placement   default        -183.1    -1.33     n/r       n/r           n/r       n/r  100,973  33,587
R03B  1878cc3  placement   speed          -87.8     -1.21     n/r       n/r           n/r       n/r  115,950  35,011
R03C  4681718  placement   default        -67.7     -0.23     n/r       n/r           n/r       n/r  101,062  33,598
R04   916b582  placement   default        -14.5     -0.017    n/r       n/r           n/r       n/r  101,079  33,596
R05a  b6495e7  global rt.  default        -230.1    -0.61     -184.8    n/r           0         n/r  101,081  34,465
R05b  b6495e7  clock tree  default        -113.8    -17.9     n/r       n/r           n/r       n/r  101,081  n/r
R06a  db59ed3  clock tree  default        +0.2      0.0       -174      5,548         n/r       n/r  100,860  n/r
R06b  db59ed3  clock tree  default        -0.3      -0.0005   -140      5,552         n/r       n/r  100,860  n/r
R06c  b461774  global rt.  default        -142.8    -4.85     -91 FF    5,578         0         n/r  100,860  34,369
R07   4a8b83a  routed      default        +5.6      0.0       -48 FF    9,111         0         0    100,860  35,109
R08   75511b3  global rt.  default        -0.02     -0.00002  +8.4      2,258         0         n/r  100,871  34,611
R09   50815ba  placement   default        -35.2     -0.27     n/r       n/r           n/r       n/r  100,851  n/r
R10   71e40a5  global pl.  default        n/r       n/r       n/r       n/r           n/r       n/r  n/r      n/r
R11   4585c47  global rt.  default        -18.3     -0.044    +9.5      2,418         0         n/r  100,851  34,490
R12   8c8af51  routed      default        -8.7      -0.009    -3.8 FF   2,591         0         0    100,851  34,682
R13   78a6343  routed      default        -6.6      -0.007    -3.8 FF   2,533         0         0    100,851  34,543
R13e  31327b3  ECO routed  default        +9.9      0.0       +1.7 FF   2,598         0         41   100,851  34,548
R14   d442f33  ECO routed  default        +9.9      0.0       +1.7 FF   2,598         0         31   100,851  34,548
R15   a664fea  ECO timing  default        +4.09     0.0       +0.24 FF  2,533         0         n/r  n/r      n/r
R16   dada5a6  ECO routed  default        +4.09     0.0       -0.76 FF  2,533         0         0    100,851  34,543
R17   6137e88  ECO routed  default        +4.09     0.0       +1.79 FF  2,533         0         0    100,851  34,543
R18   4a5f442  ECO routed  default        +5.80     0.0       +5.06 FF  2,658         0         0    100,851  34,514
R19   4a5f442  global rt.  default        -12.99    -0.038    +9.89 FF  3,270         0         n/r  100,851  34,402
R20   4a5f442  global rt.  default        +0.04     0.0       n/r       3,372         cong.     n/r  100,851  34,476
R21   4a5f442  placement   default        n/r       n/r       n/r       n/r           n/r       n/r  100,851  n/r
R22   6137e88  IR only     default        n/r       n/r       n/r       n/r           n/r       n/r  n/r      n/r
R23   4a5f442  global rt.  default        -1.36     -0.0023   +7.04 FF  3,359         0         n/r  100,851  34,466
R24   a714dde  ECO routed  default        n/r       n/r       n/r       65 (ECO)      n/r       0    100,851  n/r
R26   a4820fb  ECO routed  default        +4.19     0.0       +4.93 FF  2,533 + 3     0         0    101,298  n/r
R27   9d85cc8  ECO routed  default        +4.19     0.0       +4.93 FF  2,533 + 3     0         0    101,298  n/r
R29   deead6c  ECO routed  default        +4.19     0.0       +1.96 FF  2,533         0         0    101,298  n/r
R31   203461d  placement   default        n/r       n/r       n/r       n/r           n/r       n/r  100,842  n/r
R32   26391ee  global rt.  default        -54.5     -8.89     n/r       2,200         n/r       n/r  100,842  n/r
R32b  faae81c  routed      default        -2.45     -0.0028   n/r       3,005         0         0    100,842  34,894
R34   faae81c  ECO routed  default        +2.18     0.0       -1.35 FF  3,005 + 8     0         0    100,842  34,894
R35   85047bd  ECO routed  default        +2.18     0.0       +0.32 FF  3,005 + 9     0         0    100,842  34,894
R36   9065ba2  ECO routed  default        +2.18     0.0       +0.32 FF  3,005 + 9     0         0    100,842  34,894
====  =======  ==========  =============  ========  ========  ========  ============  ========  ===  =======  ==========

Cells are the synthesized count; area is the placed standard-cell and macro
area that the flow reports after detailed placement (for R01, after
synthesis; for R05a, after the clock tree and its repair). Hold is the
worst hold slack at SS. R05 ran the scripts of the commit named with the
RTL of 7b29777 (same logic as b6495e7); R05b stopped during setup repair,
with the slack figures of that moment. R06c's slack figures are on
global-route parasitics (hold at FF); its detailed routing was stopped in
iteration 2 with 2,690 violations after iteration 1. R07 continued R06c's
global-route database with the repair after global routing; its area is
the routed design area. The slicer files of R01 were those committed in 0b5596c.
Hold buffers count the buffers that hold repair added after the tree and
after global routing. R08's figures are on global-route parasitics (hold
is the worst of SS and FF), its area is the design area after the repair
there, and its detailed routing was stopped in iteration 1. R09 is a trial
synthesis and placement at two threads, R10 the CI run through global
placement. R11 is given like R08, with the new synthesis. R12 is routed;
its slack and hold figures are the sign-off run's, worst of SS, TT and FF,
its DRC column the router's count, and its area the routed design area.
R13 is R12's placement with the fixed tree, to global routing at four
threads and routed at twelve, given like R12. R13e is R13 after the timing
ECO (repair with sign-off's parasitics, then routing of the changed nets
alone); its DRC column is sign-off's count of router-rule violations.
R14 is ``make signoff`` from a clean checkout, given like R13e.
R15 is the committed flow rebuilt in a fresh clone with the ECO of
threshold swaps; its figures are the ECO's own reading of sign-off's
extraction in func mode, with no sign-off run on it and no buffer added.
R16 is ``make signoff`` from a clean checkout with that ECO, given like
R14; its hold figure is the one failing path, and its hold buffers are the
flow's alone (the ECO added none). R17 is release 1.0, given like R16,
and signed off.
R18 to R20 are the compact derivative (release 1.1) on the outlines of
``r18_compact_floorplan.rst``: R18 is ``make signoff-compact`` from a clean
checkout, given like R17 and signed off; R19 (no padding) and R20 (the
smaller outline) are candidates run to global routing, with their figures
on global-route parasitics (setup at SS, hold at FF). R19 was also routed
for two iterations (2,449 violations after iteration 1). R20 stopped in
the incremental global route after the repair with congestion, so its
setup figure is the repair's and its hold was not read. R21 is release
1.0 rebuilt through placement with the split configuration, which gave
R17's databases byte for byte. R22 is an IR analysis on R17's routed
database. R23 is candidate D, one step under R18's outline, given like R19
(2,114 violations after routing iteration 1).
R24 is R14's ECO rebuilt from R16's base database and routed again with
the held wires copied as they are and as fixed; its DRC column is the
router's own check after the fix (31 before). R25 is the plan of release
1.2's ECO (no run of its own). R26 and R27 are release 1.2, the output
range added by a functional ECO on R17's final database and repaired by the
timing ECO: R26 in the working folder, R27 ``make range-signoff`` from a
clean checkout; their figures are the sign-off run's, their cells the
patched synthesis, and their hold buffers the flow's of release 1.0 plus
the timing ECO's. R28 checks that releases 1.0 and 1.1 did not move.
R30 is the plan of the 1.15 GHz grade (release 1.3) on R17's database at
870 ps (no run of its own). R31 to R35 are the grade at 870 ps. R31 was
stopped in its clock-tree step. R32 stopped in the repair after global
routing (its figures are that repair's first reading); R32b is the same
clone taken on at faae81c from its tree database, with the flow's final
report as its figures, and it stopped in the ECO's routing. R34 is ``make
signoff-fast`` from a clean checkout, given like R17; its hold figure is
its one failing endpoint. R35 is the same clone at 85047bd with the ECO
and everything after it run again, given like R17, and signed off. R36 is
release 1.3, ``make signoff-fast`` from a clean checkout of 9065ba2 (the
flow of 85047bd) on an empty build cache, given like R17, signed off with
R35's figures. R33 checks that releases 1.0 to 1.2 did not move.

CI
--

``.ci/run`` on a clean clone, with the package installation, timed by hand.
The figures before R10 were not measured.

==========  ==========  =================================================
commit      minutes     machine
==========  ==========  =================================================
71e40a5     19.7        run R10, two other flows beside it
a58bfe3     23.9        idle; reset release and SRAM model checks added
664af00     24.9        an ECO round beside it for part of the time
82a9448     20.8        beside R14's sign-off run
6137e88     13.4        lowest priority, beside R17's routing
0155bfc     10.2        idle
64a5138     13.0        idle; both configurations through global placement
d7b8b2c     11.2        idle; both configurations
9d85cc8     10.3        beside other runs; release 1.2's bench added
26391ee     13.8        beside R32's placement; the grade through global placement added
1585d57     15.7        beside R34's timing ECO and its extraction
==========  ==========  =================================================

Records:

* ``r01_first_synthesis.rst``: cell count at eight and six guide bins, and
  the choice of six.
* ``r02_first_placement.rst``: first placement, the failing path classes and
  their RTL fixes.
* ``r03_placement_after_fixes.rst``: placement after the fixes, the two ABC
  scripts compared, and the last RTL fixes.
* ``r04_trial_netlist.rst``: the placed trial netlist with its reports.
* ``r05_first_full_pass.rst``: the clock tree, the SRAM clock pins, the
  depth of the gated tree and the fix it calls for, global routing.
* ``r06_one_level_gating.rst``: one level of clock gates, cloned gates, the
  tree without insertion-delay balancing, and the first detailed routing.
* ``r07_first_routed.rst``: the repair after global routing, the first
  routed database and GDS, the whole sign-off run on it, and the first
  timing ECO round.
* ``r08_clock_tree.rst``: our own clock trunk, balanced leaves and chains
  stitched by leaf, the trees compared on one placement, the repairs, global
  routing and the first iterations of detailed routing.
* ``r09_rtl_register_names.rst``: why the netlist failed the check against
  the RTL, and the synthesis that keeps every flop's name.
* ``r11_fixed_synthesis.rst``: the synthesis that keeps every name and the
  reviewed tree through global routing, the check against the RTL on its
  clock-tree database, and two more trees on its placement.
* ``r12_routed.rst``: the routed database on R11's placement, the clock
  nets routed on the signal layers, dummy loads and the non-default rule,
  the fixed tree to global routing (R13), and the sign-off run.
* ``r10_ci_time.rst``: CI's time by item, the flow cut after global
  placement, and the floorplan check on a globally placed database.
* ``r13_routed.rst``: the fixed tree routed, detailed routing four times
  faster without the tree builder's non-default rule, the sign-off run on
  it, and the ECO's own routing of the changed nets alone.
* ``r14_clean_signoff.rst``: ``make signoff`` from a clean checkout, its
  time by step and its sign-off run.
* ``r15_threshold_swap_eco.rst``: the timing ECO by threshold swaps alone
  on a clean rebuild, with no net routed again; the ECO's own reading.
* ``r16_clean_signoff.rst``: ``make signoff`` with the swap ECO, clean
  routing and DRC, the one input hold path that failed and why the ECO
  read it differently, and the block's Liberty compared with timing.
* ``r17_release.rst``: release 1.0, ``make signoff`` from a clean
  checkout with ``SIGNOFF PASS``, and its hand-off.
* ``r18_compact_floorplan.rst``: the compact derivative's outline, macros,
  row density with and without padding, placement settings, pins and grid,
  written before its first run, and the candidates.
* ``r18_compact_signoff.rst``: release 1.1, ``make signoff-compact`` from a
  clean checkout with ``SIGNOFF PASS``, against R17, with R17's two thin
  path groups at each stage and the routing iterations.
* ``r19_compact_b.rst``: the compact outline without the padding.
* ``r20_compact_c.rst``: the outline two steps smaller, stopped in global
  routing.
* ``r23_compact_d.rst``: the outline one step under release 1.1's, through
  global routing and two routing iterations, not taken to a full run.
* ``r21_release10_unmoved.rst``: release 1.0 rebuilt with the split
  configuration, the checks of 6137e88 and 4a5f442 compared, and the cross
  test.
* ``r22_flow_ir_drop.rst``: why the flow's final report gives 5.45% drop
  against sign-off's 0.85%.
* ``signoff.csv``: the sign-off runs' main figures, written by ``signoff
  run --record``: the ``bgu`` rows from R17, the ``bgu_compact`` rows from
  R18; the ``record`` check compares later runs with them.
* ``r24_eco_route_spacing.rst``: the corner-spacing violations of ECO
  routing against held wires, their cause (the router reads a special box
  as a wire segment and lengthens it) and the fix, on R14's case.
* ``r25_range_eco_plan.rst``: the plan of release 1.2's ECO, the choice of
  an added stage for the output range, places, clocks, chains and goals.
* ``r26_range_eco_trial.rst``: release 1.2's ECO run once in the working
  folder, with the faults it found.
* ``r27_range_signoff.rst``: release 1.2 built and signed off from a clean
  checkout.
* ``r29_range_release.rst``: release 1.2 with the stage's leaf split,
  signed off.
* ``r28_releases_unmoved.rst``: releases 1.0 and 1.1 after release 1.2's
  changes.
* ``r30_fast_grade_plan.rst``: the plan of release 1.3, R17's database
  timed at 870 ps by class, clock arrivals, the SLVT count and the tree
  trials.
* ``r32_fast_first_run.rst``: the grade's first full run, its stop in the
  repair after global routing and the ECO's routing stop.
* ``r33_releases_unmoved.rst``: releases 1.0 to 1.2 after the grade's
  changes.
* ``r34_fast_clean_run.rst``: the grade from a clean checkout, with one
  hold miss at FF.
* ``r35_fast_eco_hold.rst``: the ECO run again with the hold fix, signed
  off.
* ``r36_fast_release.rst``: release 1.3 built and signed off from a clean
  checkout.
