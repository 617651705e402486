R36 speed grade, release run from a clean checkout
===================================================

R36 is ``make signoff-fast`` in a clean clone of 9065ba2 on a machine
whose build cache was empty, with the lock copied into the clone. 9065ba2
adds only records and documents to 85047bd, so every flow script, hook,
constraint and check is the one of R35. Nothing was taken from an earlier
build. Afterwards ``make handoff-fast HANDOFF_RUN=R36`` collected the
views, and the manifest names 9065ba2 as clean.

Steps and times
---------------

The whole target took 1 h 57 min 41 s (23:21:00 to 01:18:41 UTC), read
from the logs' times.

=============================================  ============
step                                           minutes
=============================================  ============
synthesis and floorplan                        5
placement                                      14
clock tree                                     9
global routing and its repair                  14
detailed routing (twelve threads)              15.2
fill, final report and GDS of the base         9
sign-off's extraction of the base and the ECO  10.5
ECO routing                                    2
ECO report, GDS and the two views              8
sign-off run (1,366 s of checks)               23
own checks and the picture                     7
=============================================  ============

The flow repeated R32 and R34. The base's final DEF has the sha256
``7c449303...`` of both, and the timing ECO did what it did in R35::

    [INFO FLW-0152] ECO: max swap round 0, 2 endpoints under the margin, 2 swaps
    [INFO FLW-0152] ECO: min swap round 0, 105 endpoints under the margin, 105 swaps
    [INFO FLW-0153] ECO: 107 threshold swaps
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0186] ECO: 1 hold misses that the repair left on unchanged paths buffered
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0165] ECO: held wires unchanged (4633034 wire entries), every changed net routed

Sign-off
--------

``SIGNOFF PASS bgu_fast: 27 passed``, both modes at SS, TT and FF. Not
applicable: ``lock`` (the clone has no lock folder beside it to compare;
``signoff lock`` passed in the working copy with the same files),
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record``. The 18 figures that the run wrote to ``runs/signoff.csv`` are
the ``bgu_fast`` rows already committed from R35, value for value, so the
file did not change. The routed picture drawn from the ECO's DEF is
``doc/images/routed_fast.png`` byte for byte.

====================================  ======================  ======================
figure                                R35                     R36
====================================  ======================  ======================
setup at SS, TT, FF                   +2.18, +89.8, +121.6    the same
setup in ``shift``                    +3.21 ns                the same
hold at FF (worst)                    +0.32 ps                +0.319 ps
clk insertion at SS                   270.1 / 294.3 / 323.4   the same
clk spread at SS, FF                  53.3, 40.1              the same
SLVT                                  4.60% (5,028)           the same
cells placed                          109,257                 109,257
power on the workload, TT             68.2 mW                 68.201 mW
====================================  ======================  ======================

Slack at the SRAM pins rests on their typical-only views, and power on
their stated power, so those figures are estimates.

Own checks
----------

All passed on R36's database::

    check-scan-shift: 8 chains, 16186 flops, 0 failures: PASS
    check-xprop: no single-bit output unknown after reset: PASS
    reset release check: both release orders pass: PASS
    sram model check: PASS
    check-block: PASS

``check-block`` ran at SS and at FF with the grade's SDC and bars (the
last line is FF's)::

    clk insertion min/mean/max (ps)    max at most 348.0        270.1 / 294.3 / 323.4                        pass
    clk skew, max minus min (ps)       at most 87.0             53.3                                         pass
    SLVT share                         at most 28%              4.60% (5028 of 109257)                       pass
    clk skew, max minus min (ps)       at most 87.0             40.1                                         pass

Not checked here: the LEF against release 1.0's, because this machine
holds no build of R17; R34 found it equal byte for byte, and the flow up
to the ECO repeated R34's files.
