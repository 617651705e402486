R15 timing ECO by threshold swaps
=================================

Run R15 is the flow of the committed tree rebuilt from an empty ``build/``
in a fresh clone of commit 2c5ea2d (``make final``, then the sign-off
extraction of the base database), followed by the ECO stage of this
commit's ``flow/eco_timing.tcl`` and ``flow/eco_route.tcl`` as a flow
variant of its own. The machine ran nothing else during ``make final``.

Why
---

R14's ECO repaired 65 hold endpoints, one slew and one setup endpoint with
buffers and resizing, and routed 292 nets again with every other wire
held as special wiring. The router does not check corner spacing against
special wiring, so 31 corner-spacing violations were left, and sign-off's
``routing`` and ``drc`` items stayed open (``r14_clean_signoff.rst``).

The kit's three threshold flavours of each cell (R, L, SL) have one
outline and the same pin and obstruction shapes; their LEF views differ
only in the implant layers (the three standard-cell LEF files compared
macro by macro with the flavour suffix taken out). A swap between them
changes no wire, so an ECO made of swaps alone needs no routing at all
and leaves the router's clean result as it is.

What changed
------------

``flow/eco_timing.tcl`` now repairs by swaps first, on the sign-off run's
parasitics, which a swap does not change:

* setup: each cell on a path under 2 ps of slack is swapped one flavour
  faster (R to L to SL) until the endpoint meets the margin;
* slew: the driver of each net with a slew miss is swapped faster;
* hold: each data cell on a path under the ECO's 5 ps hold margin is
  swapped one flavour slower (SL to L to R);
* each swap stands only if no pin of the cell falls below the setup margin
  or the hold margin where it was above it (or below its old slack where
  it was not), and no new slew miss appears; clock-network cells are left
  alone;
* buffers for hold are put in only where hold still misses after the
  swaps, and a swapped cell does not count as changed for routing.

``flow/eco_route.tcl`` keeps the routing as it is when no net changed.

Result
------

Read by the ECO's own timing on the sign-off run's extraction of the base
database (func mode, SS and FF):

=========================  =================  ==================
item                       base               after the swaps
=========================  =================  ==================
setup, worst               -6.57 ps           +4.09 ps
hold, worst                -3.77 ps           +0.24 ps
slew misses                2 pins, one net    0
swaps                      --                 66 (1 setup, 2 slew,
                                              63 hold)
buffers, resized cells     --                 0
nets routed again          --                 0
=========================  =================  ==================

The base figures equal R13's and R14's (-6.6 ps, -3.8 ps, two slew pins),
and the base routing carried the same 183,637 router patches as R13, so the
clean rebuild again gave the same routed database. Of the 66 swaps, 63 are for hold: 59 scan flip-flops (SDFHx1) from L to R,
50 of them holding write data of the moment SRAMs (24) and the coefficient
SRAMs (26), three input buffers and one OR4 from L to R. One SDFHx2 went
from R to L for the setup path from ``u_splat.channel[23]_reg``, and the
driver of the slew net, an OAI22, from R to L to SL. Three hold endpoints stayed between 0.24 and 5 ps with no cell left
to swap; they are timed on sign-off's own parasitics, so no buffer (and no
reroute) was put in for them.

Time: ``make final`` 62 minutes (detailed routing 16 minutes at twelve
threads on the idle machine), the sign-off extraction 8 minutes, the ECO's
timing step 9 minutes at eight threads.

Not done in this run
--------------------

The sign-off run has not been made on this ECO database, and ``make
signoff`` has not run in one piece with this commit; the figures above are
the ECO's own reading. Shift mode was not timed by the ECO (it loads the
func constraints only). A flip-flop swapped to R has a different hold time
at its scan input, which only shift mode times; sign-off's shift item will
show whether any shift hold path moved.
