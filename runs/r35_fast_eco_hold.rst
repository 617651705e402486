R35 speed grade, the ECO again with the hold fix
================================================

R35 is ``make signoff-fast`` run again in R34's clone after pulling
85047bd. The flow steps before the timing ECO were up to date and did not
run: R34 had made them from the clean checkout of faae81c, and neither
1585d57 nor 85047bd changes a file that they read (both change only
``flow/eco_timing.tcl``). ``make eco`` and everything after it ran again at
85047bd: sign-off's extraction of the base, the timing ECO and its
routing, the report and GDS, the views, the sign-off run and the own
checks. R34's outputs were kept aside first.

The ECO
-------

The swaps were R34's (2 for setup, 105 for hold), and the hold repair
again put in buffers and took one out. The new step then found the one
miss of sign-off's reading whose path still passed no new cell, and put a
buffer in front of its pin::

    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0186] ECO: 1 hold misses that the repair left on unchanged paths buffered
    [INFO FLW-0185] ECO: 3 nets without a wire on unchanged cells
    [INFO FLW-0150] ECO: 25 nets to reroute

The ECO's routing routed the 25 nets and the 19 held ones over changed
cells with 0 violations.

Sign-off
--------

``SIGNOFF PASS bgu_fast: 27 passed``, in both modes at SS, TT and FF, with
``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable (no lock copy in the clone, nothing frozen, no
antenna rules on the kit). The ``bgu_fast`` rows of ``runs/signoff.csv``
are R35's.

====================================  ======================  ======================
figure                                R34                     R35
====================================  ======================  ======================
setup at SS, TT, FF                   +2.18, +89.8, +121.6    the same
hold at SS, TT, FF                    +21.1, +11.4, -1.35     +21.1, +11.4, +0.32
worst hold path at FF                 ``coef_wdata[69]`` to   ``coef_wdata[33]`` to
                                      ``wd_in[30]``           a coefficient SRAM
ECO hold buffers                      8                       9
cells placed                          109,256                 109,257
power on the workload, TT             68.2 mW                 68.2 mW
static drop                           0.87%                   0.87%
====================================  ======================  ======================

Slack at the SRAM pins rests on their typical-only views, and power and
drop on their stated power, so those are estimates. The hold margin at FF
is thin (+0.32 ps), under the ECO's own 5 ps target, on the solver's
write data into a coefficient SRAM, the case of finding F1 in the design
review.

Own checks and hand-off
-----------------------

On R35's database the own checks passed: scan shift through all 8 chains
(16,186 flops), the four-state reset check, the reset release check, the
SRAM model check and ``check-block`` at SS and FF with the grade's bars
(clk insertion 270.1 / 294.3 / 323.4 ps at SS against 348 ps, spread 53.3
ps at SS and 40.1 ps at FF against 87 ps, SLVT 4.60%, 5,028 of 109,257
cells). ``make handoff-fast HANDOFF_RUN=R35`` collected the views with
their manifest, and the layout picture ``doc/images/routed_fast.png`` is
this run's. The ECO onward took about 65 minutes.

Not run: one ``make signoff-fast`` from a clean checkout of 85047bd. The
flow before the ECO is R34's, built from faae81c, and R34 and R32 gave the
same routed database, so a clean run is expected to repeat it.
