R24 ECO routing against held wires
==================================

``flow/eco_route.tcl`` routes only the nets that an ECO changed. Every
other signal net is made special for the run and its wires are copied as
special wiring, which the router reads as fixed metal. In R14 this left 31
corner-spacing violations (M2 13, M3 18) between new wires and held wires,
and sign-off's ``routing`` and ``drc`` items failed on them. The open list
put this down to the router not checking corner spacing against special
wiring. It does check it, but the copies were not the metal they stood
for.

The case
--------

R14's ECO databases no longer exist, because R16 ran in the same build
folder and its swap ECO changed no net. We rebuilt R14's ECO input by
running R14's ``flow/eco_timing.tcl`` (commit d442f33) on R16's base
database, with sign-off's extraction of that base. R16 built it from the
same flow files as R13 and R14, and R14 had matched R13 bit for bit. The
repair was R14's: 65 hold buffers, one slew buffer and one threshold swap,
134 nets changed. The ECO routing then routed the same 292 nets, 158 of
them because they had held wires over changed cells, and held 107,006.

Every router run below used six threads on a machine shared with other
runs. Violations are counted by the router's own ``drt::check_drc`` over
the die, in a session of its own on the written database, with guides
removed and every net set to ``ROUTED``. As in sign-off's ``routing``
check, the check is made at two gcell sizes (sign-off's tiles 17 and 21)
and a marker counts only if both find it. The base database gives none.

Run R24a is today's ``flow/eco_route.tcl`` on this input. It reproduced
R14 exactly::

    [INFO FLW-0160] ECO: 107006 nets held with 1989075 shapes, 292 nets to route, 158 of them over changed cells
    [INFO DRT-0199]   Number of violations = 310.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0165] ECO: held wires unchanged (4540531 wire entries), every changed net routed

and the check after the held nets were restored found 31 corner-spacing
markers, M2 13 and M3 18, each between a routed net and a held one::

    violation type: Corner Spacing
        srcs: net:net11725 net:_073671_
        bbox = (27.1670, 106.5420) - (27.1700, 106.5600) on Layer M2

Experiments
-----------

Each check was made on R24a's databases at tile 17, in a session of its
own. The probe boxes were added to the held net ``_073671_`` beside a
routed M2 wire, in the database written right after routing.

==  ===========================================================  ========================================
#   held nets, as checked                                        result
==  ===========================================================  ========================================
1   still special, right after routing                           no marker at all
2   restored, wire type ``FIXED``, or marked do-not-touch        99 markers, 39 corner spacing, as without
3   restored, then copied again as the script copies them        no marker
4   special, with probe boxes added                              shorts and spacing reported, see below
5   restored, then copied with boxes shortened as below          the 31 markers of the restored database
==  ===========================================================  ========================================

The third and fifth rows hold the same metal in two ways. The router's
check misses the violations with one copy and finds every one of them with
the other, so it does check corner spacing against special wiring, and the
fault lies in the copy. The markers that the check reports for the added
boxes show how the router reads a special box:

=================  ============  ==============================================
box drawn (nm)     direction     as read by the router
=================  ============  ==============================================
100 x 18           none          9 nm longer at each end
100 x 30           none          15 nm longer at each end
5 x 18             none          9 nm longer at each end in x
18 x 18            none          9 nm longer in y
40 x 9             none          20 nm longer in y, across the box
18 x 18            horizontal    9 nm longer at each end
82 x 18            horizontal    100 x 18, the box drawn 9 nm longer each end
32 x 9, 3 x 16     given         no marker, although 9 nm from the wire
2 boxes 32 x 8     horizontal    the 40 x 9 nm rectangle they stand for
=================  ============  ==============================================

Cause
-----

The router reads each special box as a wire segment and lengthens it by
half its width at both ends. A box without a direction gets a direction
of the router's choosing, sometimes across the box. The script created
every box without a direction from a rectangle that already included the
wire's end extension, or from a router patch, so in the router's eyes
every held wire was longer than the real one, and some short patches
were read much larger, or across.

Larger metal alone would only cost some room, but corner spacing (20 nm
on M2 and M3) applies only between corners that do not overlap in either
direction, and the parallel spacing is 18 nm. At the marker above, the
held net ``_073671_`` ends in a VIA23 pad at x 27.167 um. The router saw
its M2 wire run on to 27.171, over the start of the new net's patch at
27.170, and took the two as a parallel run 18 nm apart, which is legal.
The real metal has the two corners 3 nm apart in x and 18 nm in y, which
is 18.2 nm diagonally. The four markers that we traced in a DEF were all
of this kind, and the exact copy of the fifth experiment accounts for all
31.

Fix
---

``flow/eco_route.tcl`` now holds each rectangle through ``hold_box``. The
box is given its direction (the longer side) and is shortened by half its
width at both ends, so that the router's lengthening brings it back to the
rectangle drawn. A rectangle of odd width is held as two boxes of the next
even width, 1 nm apart, because the router did not read a single box of
odd width as drawn. The 15 router patches only 1 nm thin are widened by
1 nm toward their reference point, which lies in the net's own wire or
via. A thinner box stops the run (FLW-0168). Vias were already held as
vias and are unchanged.

Run R24b is the fixed script on the same input:

======================================  =======================  =======================
ECO routing of R14's input              R24a, script before      R24b, fixed script
======================================  =======================  =======================
nets held / routed                      107,006 / 292            107,006 / 292
router's violations, iterations 0 to 3  310, 30, 9, 0            334, 44, 11, 0
corner spacing against held wires       31 (M2 13, M3 18)        0
other real markers                      0                        0
sign-off ``routing``, rules             31 (M2 13, M3 18)        0
markers at tile 17 / tile 21            99 / 64                  72 / 33
held nets with changed wires or pins    0                        0
new wire, vias                          3,699 um, 4,541          3,703 um, 4,580
detailed routing                        2 min 28 s               2 min 55 s
whole script, peak memory               3 min 28 s, 7.8 GB       4 min 8 s, 7.9 GB
======================================  =======================  =======================

Sign-off's ``routing`` check (``signoff run --only routing`` from R14's
checkout, on the database that the script writes) passed every item on
R24b: rules 0 violations, shorts 0, opens 0 of 107,373 signal nets, and no
wire outside the die or above M7. It failed only on R14's pending row for
``routing``, under which nothing failed any more. On R24a it found R14's
figure again, which that row held open::

    fail rules/Corner_Spacing/M2: 13 in .../routing/violations.txt: _002863_ and _002865_ at 135.565 164.763 um, ...
    fail rules/Corner_Spacing/M3: 18 in .../routing/violations.txt: _002474_ and _002952_ at 134.487 161.593 um, ...

The check took 31 minutes on R24a and 23 on R24b, one job at a time.

Run R24c is the script as it now stands, which also gives the held nets
their guides back after routing. It gave R24b's router figures and no real
marker, in 4 min 50 s, and 107,298 nets have guides after it, as before.

The base database gives 68 and 33 markers at the two tile sizes, none of
them at both. R24b's four further markers at tile 17 are on one routed net
alone, at x 167.94 um where the base has the same kind, and tile 21 does
not find them. Held wiring was compared net by net in DEFs written before
and after the run, pins included.

Not done
--------

- R14's own databases were not available, so the case is a rebuild. It
  matches R14 in the repair, the nets routed and the 31 violations.
- Sign-off's ``drc`` item (KLayout) was not run on R24b, and neither was
  timing on its new wires.
- OpenROAD's source is not installed, so the reading of special boxes is
  taken from the probes above. The rule by which the router picks a
  direction for a box without one, and what it does with a single box of
  odd width, were not worked out, since the fix gives every box a
  direction and an even width.
- We did not check each of the 15 widened patches for own metal at its
  reference point. The checks found no marker at all on R24b.
- The second round tried in R13 (routing both nets of each violation
  again, which failed with DRT-0218) was not taken up, since the fix
  leaves nothing for it to do.
