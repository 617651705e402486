R34 speed grade from a clean checkout
=====================================

R34 is ``make signoff-fast`` in a clean clone of faae81c, with the lock
copied into the clone. 1585d57 (the ECO's routing of nets that lost their
wire, R32) was pulled into the clone during the run's detailed routing,
before the timing ECO, which is the first step that reads the one file it
changes. The run took 2 h 11 min (placement 21 min, the tree 10 min,
global routing and its repair 14 min, detailed routing 14 min 55 s at
twelve threads, the final report and GDS 8 min, sign-off's extraction of
the base, the timing ECO with its routing, report and GDS 26 min, the
views, the sign-off run (1,605 s) and the own checks the rest), read from
the logs' times.

Up to detailed routing R34 repeated R32 taken on at faae81c: the tree and
routed databases have the same checksums, and the final DEF of the base
variant is the same file (sha256 ``7c449303...``).

Sign-off
--------

``SIGNOFF FAIL`` for ``bgu_fast``: 26 checks passed and one failed::

    FAIL  slack        40 of 42 items passed, 440 s
            fail hold/func/FF: -0.001354 ns (at least 0), u_solver.coef_wdata[69]_reg/QN to u_coefs.g_channel[1].u_sram.u_macro/wd_in[30]; 1 of 34208 endpoints miss, by 0.001354 ns in all
            fail hold/shift/FF: -0.001354 ns (at least 0), u_solver.coef_wdata[69]_reg/QN to u_coefs.g_channel[1].u_sram.u_macro/wd_in[30]; 1 of 51307 endpoints miss, by 0.001354 ns in all

Every other check passed, ``bench``, ``gatesim``, ``power``, ``ir``,
``clocks``, ``sdc``, ``routing`` and ``drc`` among them, with the design
description at 0.870 ns.

The timing ECO had started from this very endpoint (-1.354 ps at FF on the
base) and its hold repair reported it repaired (+5.02 ps). In the ECO
database the pin is still driven through ``_148571_`` from
``coef_wdata[69]``, and that flop's output net ``_061690_`` is one of the
three nets that the repair had buffered and unbuffered (R32), so the ECO
timed it without its wire, by wire load, and saw no miss. Commit 85047bd
buffers every hold miss of sign-off's reading whose path the repair left
without a new cell (R35).

Figures
-------

==================================  ===========================  ===========================
figure                              release 1.0 (R17, 943 ps)    R34 (870 ps)
==================================  ===========================  ===========================
setup at SS, TT, FF                 +4.09, +102.9, +142.9 ps     +2.18, +89.8, +121.6 ps
setup in ``shift``                  +3.19 ns                     +3.21 ns
hold at SS, TT, FF                  +23.6, n/r, +1.79 ps         +21.1, +11.4, -1.35 ps
clk insertion at SS                 290.2 / 319.1 / 355.9 ps     270.1 / 294.3 / 323.4 ps
clk spread at SS, FF                65.7, 55.6 ps                53.3, 40.1 ps
port registers from their mean      20.5 ps                      27.2 ps (bar 43.5 ps)
clock-pin slew at TT                23.9 ps                      25.6 ps
cells placed                        106,259                      109,256
SLVT, LVT, RVT                      3.3%, 29.9%, 66.8%           4.6%, 30.3%, 65.1%
hold buffers, flow and ECO          2,533 and 0                  3,005 and 8
ECO threshold swaps                 73                           107
power on the workload, TT           61.9 mW (estimate)           68.2 mW (estimate)
static drop                         0.85% (estimate)             0.87% (estimate)
router violations, DRC              0, passes                    0, passes
==================================  ===========================  ===========================

The VT shares count the standard cells of the final database without
taps, fill and decap. The power is 10% above release 1.0's at 8.4% more
frequency (the clock tree 12.9 mW), against about 67 mW expected from the
period alone; the rest is the 3,000 more cells (clones, taps, hold
buffers). The project's own checks all passed on this database: scan
shift through all 8 chains (16,186 flops), the four-state reset check,
the reset release check, the SRAM model check and ``check-block`` at SS
and FF with the grade's bars (insertion 323.4 ps against 348, spread 53.3
ps against 87, SLVT 4.60% against 28%).

Paths by class
--------------

Worst slack of each class in ``func`` on sign-off's extraction, R17 at 943
ps and R34 at 870 ps (ps). The classes are those of the plan record (R30),
timed by a scratch script that reads sign-off's libraries, database and
SPEF with ``constraints/bgu_func.sdc``, one corner a session. Paths through
an SRAM are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - class
     - setup SS, R17
     - setup SS, R34
     - hold FF, R17
     - hold FF, R34
   * - accumulate (moment read data)
     - +4.09
     - +2.18
     - +182.15
     - +180.42
   * - moment read data to solver
     - +438.03
     - +349.13
     - +180.27
     - +175.64
   * - splatter
     - +9.00
     - +14.67
     - +1.79
     - +2.63
   * - slicer
     - +19.77
     - +11.99
     - +6.29
     - +5.23
   * - solver
     - +20.83
     - +8.56
     - +9.62
     - +8.76
   * - coefficient read data
     - +617.75
     - +537.51
     - +148.89
     - +148.79
   * - clock-gate enables
     - +47.73
     - +49.96
     - +69.62
     - +79.96
   * - moment SRAM inputs
     - +87.51
     - +112.67
     - +5.01
     - +5.17
   * - coefficient SRAM inputs
     - +477.53
     - +394.26
     - +5.01
     - -1.35
   * - east outputs (sliced_*)
     - +33.36
     - +38.76
     - +44.35
     - +42.53
   * - east ready (sliced_tready)
     - +24.09
     - +17.22
     - +30.75
     - +30.29
   * - pair inputs
     - +149.33
     - +200.55
     - +1.79
     - +2.63
   * - pixel inputs
     - +226.56
     - +213.34
     - +15.29
     - +9.57
   * - stream readies out
     - +166.09
     - +85.80
     - +102.20
     - +111.88
   * - AHB-Lite
     - +555.82
     - +614.38
     - +9.45
     - +7.59
   * - crossings
     - +399.35
     - +434.32
     - not checked
     - not checked
   * - crossings (hclk to clk)
     - +629.61
     - +555.72
     - not checked
     - not checked
   * - rst_n
     - +852.52
     - +818.39
     - not checked
     - not checked

At 870 ps the accumulate keeps +2.18 ps (slice 1, ``rd_out[0]`` to
``macro_data[23]``), the block's worst setup path, as in release 1.0. The
east ready keeps +17.2 ps and ``sliced_tvalid`` +38.8 ps. The only hold
miss is the coefficient SRAM input above; ``pair_tdata[41]``'s class holds
by +2.63 ps at FF (R17 +1.79 ps).

The LEF of the ECO database is byte for byte R17's (sha256
``e25e3d3a...``), so the outline, pins and obstructions are release
1.0's.
