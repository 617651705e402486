R13 The fixed tree routed, and the ECO's own routing
====================================================

Run R13 is R11's synthesis and placement with the clock tree and global
routing of commit 78a6343 at four threads (experiment e11 in
``r12_routed.rst``), then detailed routing, fill and the final report at
twelve threads at commit acabe70, whose flow files for those stages are
those of 78a6343. Figures are at SS unless named otherwise, and those of
sign-off come from its own extraction.

Detailed routing
----------------

The router met the same kinds and about the same number of violations as
in R12, but each iteration ran three to five times faster and took half
the memory:

=====================================  ==============  ==============
detailed routing, twelve threads       R12             R13
=====================================  ==============  ==============
violations after iteration 0           21,739          20,314
iteration 0                            53 min 15 s     15 min 56 s
violations after iteration 1           2,191           1,832
iteration 1                            74 min 43 s     14 min 16 s
iterations to no violation             7               7
whole step                             2 h 57 min      37 min 49 s
peak memory                            42.8 GB         20.0 GB
=====================================  ==============  ==============

After iteration 1 the kinds are alike in both runs, M2 end-of-line
keep-outs first (681 of R13's 1,832), then rechecks on M2 and M3 and M3
spacing. What changed between the two runs is the clock tree: R13 has no
non-default rule on the builder's nets, its clock nets are on M5 to M7
instead of M2 and M3, and its leaf buffers carry no dummy loads. The rule
doubled the spacing on every layer, the pad layer's 2 um too, so every
tile that such a net crossed was searched over that range. We take the
rule to be the main cause of R12's slow routing, but no run separated the
three changes.

Sign-off on the routed database
-------------------------------

``signoff run`` on R13 (``build/signoff/r13``) ended SIGNOFF FAIL with 25
checks passing, as R12, but the misses are smaller:

* ``clocks`` passes every item. The worst clock pin at TT is 23.9 ps
  (``u_splat.update_increment[380]_reg/CLK``; R12 175.4 ps), and the port
  registers lie within 20.5 ps of their mean at SS. The check fails only
  because the pending row for it is stale.
* ``slack``: setup -6.6 ps at SS on one endpoint
  (``u_splat.channel[23]_reg/QN`` to ``u_splat.luma_blue[13]_reg/D``);
  hold -3.8 ps at FF on five endpoints, the worst the chip enable of
  moment SRAM 0 (an estimate on the typical SRAM view), in both modes.
* ``electrical``: two pins over the 320 ps slew limit at SS, the worst
  ``_153208_/C`` at 349.5 ps.
* ``record``: cell area, excepted endpoints, hold slack and wire length
  moved since R07.

``make check-block`` on the routed database passes every item:

=================================  =====================  =====================
clk, routed, sign-off's rules      R12                    R13
=================================  =====================  =====================
SS insertion min / mean / max      275.0 / 304.5 / 411.7  290.2 / 319.1 / 355.9
SS spread (bar 94.3 ps)            136.7                  65.7
FF insertion min / mean / max      190.2 / 212.8 / 310.5  202.0 / 224.5 / 257.6
FF spread                          120.3                  55.6
SLVT share                         4.20%                  3.32%
=================================  =====================  =====================

The flow's own final report read setup -6.57 ps and hold -5.9 ps, close
to sign-off.

The ECO's own routing
---------------------

In R12 the ECO's ``detailed_route`` reworked every tile of the block,
because the router rips up every net in a tile in its first iterations.
The stage is now split in two. ``flow/eco_timing.tcl`` repairs and
legalizes, routes the changed nets globally and writes ``6_0_eco`` with the
lists of changed nets and cells. ``flow/eco_route.tcl`` then copies the
wires of every other signal net as special wiring and marks those nets
special, so that the router reads them as fixed metal and routes only the
changed nets. Each step of the script answers one failure met on R12's and
R13's ECO databases:

=============================================  ===========================================
failure                                        answer in ``flow/eco_route.tcl``
=============================================  ===========================================
DRT-0218, guides of held nets not connected    held nets' guides cleared
one short on M2 after 64 iterations, then      nets with a held wire or via on M1 or M2
DRT-0300 (a pin without a preferred access     over a changed cell (outline plus 0.1 um)
point): a held wire over a new buffer's pin    are routed again too
segmentation fault writing back the access     held nets' cell pins disconnected while
points of pins on special nets                 the router runs
segmentation fault reading a port without      ports stay connected
a net
held nets' wires destroyed by the write-back   wires detached from their nets meanwhile
=============================================  ===========================================

The script then checks that every held wire comes back with the same
number of wire entries and that every changed net has a wire.

On R13, with sign-off's parasitics, the repair read setup -6.57 ps and hold
-3.77 ps (sign-off: -6.566 and -3.767), and added one slew buffer, one
threshold swap and 65 hold buffers, changing 134 nets. 158 held nets lay
over the changed cells, so 292 nets were routed and 107,006 held with
1,806,106 shapes::

    [INFO FLW-0160] ECO: 107006 nets held with 1806106 shapes, 292 nets to route, 158 of them over changed cells
    [INFO DRT-0199]   Number of violations = 313.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0165] ECO: held wires unchanged (4540531 wire entries), every changed net routed

Detailed routing took 8 min 6 s at four threads with a peak of 7.1 GB, and
the repair 6 min, both on a machine shared with two other runs.

Sign-off after the ECO
----------------------

``signoff run`` on the ECO database (R13e, ``build/signoff/r13-eco``)
ended SIGNOFF FAIL with 23 checks passing. Timing closed:

=========================  ==================  ==================
sign-off, SS unless named  R13                 R13e
=========================  ==================  ==================
setup, func                -6.6 ps, 1 endpoint +9.9 ps
hold, FF, both modes       -3.8 ps, 5          +1.7 ps (estimate)
worst slew                 349.5 ps, 2 over    306.4 ps
clock pin slew at TT       23.9 ps             23.9 ps
router-rule violations     0                   41
DRC markers judged         0                   8
=========================  ==================  ==================

``slack``, ``clocks`` and ``electrical`` failed only on their pending
rows, which no longer had a miss under them. ``routing`` failed on 41
violations, each between two signal nets that the held-wire copy kept
apart in the router's eyes: corner spacing on M2 (15) and M3 (19), and
end-of-line keep-outs on M3 and M5. ``drc`` found 8 corner-to-corner
spacing markers (M2.S.6, M3.S.6) at the same places.

Two causes were found. First, the wire path iterator that copies a held
net's wire leaves out the router's patches (RECT entries): 183,637 in
R13, on 79,446 nets. They are now read from a DEF of the database. With
them held too (e11eco2), the router's own check (``drt::check_drc`` over
the die) still found 35 violations that the base database does not have
(389 markers on the base, on one net each, against 424), all corner
spacing or its end-of-line and width companions, between a routed net
and a held one. The router finished with none, so it does not check
corner spacing against special wiring. Two extra repair steps of the
router (``-single_step_dr`` with two ``drt::step_dr`` steps in its
DRC-only mode) on the restored database changed none of them.

A version of ``flow/eco_route.tcl`` that runs the router's check over the
die after each round, with every net regular again, and routes both nets
of each violation between a routed and a held net in the next round, was
tried on R13 (e11eco3) and is not committed. Run in the same session
after the routing, the check found 2 such violations instead of 35, as if
it still saw the held nets as special, and the second round stopped with
DRT-0218 on two nets whose guides had been saved and created again. Run in a
session of its own on the written database (e11eco5, with the patches
looked up under the database's own names of bus bits, commit 82a9448),
the check found the same 35 as on e11eco2, with 55 nets in them. Routing those 55 with
the rest held (e11eco6) converged to no violation, but 31 of them got no
wire, because they had been held in the first round and so had lost
their guides, and incremental global routing gave them none, even with a
pin disconnected and connected again. Keeping the held nets' guides in
the database and finding why the router refused two of the guides
created again are the next steps; until then the ECO leaves these
violations.
