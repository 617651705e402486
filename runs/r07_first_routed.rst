R07 Repair after global routing, first routed database
=======================================================

Run R07 continued R06c from its global-route database (same RTL, placement
and clock tree) with a new repair after global routing, then ran detailed
routing, fill, the final report and the GDS, and the whole sign-off run on
the result. Routing ran at twelve threads.

Repair after global routing
---------------------------

On global-route parasitics R06c missed setup by 142.8 ps and hold by 91 ps
at FF, and ``report_check_types`` listed 640 max-slew misses, every one on a
scan-enable pin::

    Pin                                    Limit    Slew   Slack
    u_slice_gate.u_icg_clone_40/SE        320.00 1367.84 -1047.84 (VIOLATED)

The scan-enable tree of ``flow/scan_stitch.tcl`` has leaves of at most 32
loads, but ``flow/clock_gate_clone.tcl`` connects every clone's SE pin to
its original gate's net, so one leaf of the slicer's gate grew from 33 to
165 loads (132 clones). The flow's constraints hold ``scan_en`` and
``scan_mode`` at 0 by case analysis, which hides these nets from
``repair_design``.

The new hook ``flow/grt_repair.tcl`` (``POST_GLOBAL_ROUTE_TCL``) frees the
scan controls for ``repair_design``, then runs setup repair and hold repair
bounded at 3% of the instances, all inside one incremental global route.
The stock repair stays off (it stalled in R06c). The hook ran on R06c's
saved global-route database (a clean build runs it inside the stage) in
9.5 minutes:

==============================  ===============  ===============
global-route parasitics         before (R06c)    after the hook
==============================  ===============  ===============
setup WNS (SS)                  -142.8 ps        -6.8 ps
setup TNS (SS)                  -4.85 ns         -0.014 ns
hold WNS (FF)                   -91.0 ps         -44.3 ps
max-slew misses                 640 pins         1 pin (347 ps)
buffers added                   n/a              44 slew, 20 setup, 3,533 hold
==============================  ===============  ===============

Setup repair took the worst path (an AO21x1 after a moment-SRAM read,
driving 22 fF with a 362 ps slew) from -108.8 to -32 ps in ten moves, and
the rest in about 400 more. Hold repair found 13,188 endpoints under the
20 ps margin and stopped at its bound (RSZ-0060) with the worst, a scan
input in the splatter, unchanged at -44.9 ps. Its capturing register sits
at the end of a long leaf net of the tree (R06c record). The slew miss left
is the scan-enable root net, 347 ps against 320 ps.

Detailed routing
----------------

Detailed routing (``finish`` at twelve threads) started from the repaired
database and converged with no violation after seven iterations, in 3 h 12
min at a peak of 42.8 GB::

    iteration            violations
    0                    25,629      (48.8 min)
    1                     2,779      (76.4 min)
    2                     1,689      (35.3 min)
    3                        52
    4, 5 (guides)             5
    6 (stubborn tiles)        0

The routed wire is 556,417 um (M2 149,569, M3 222,748, M4 95,666, M5
32,093, M6 55,649, M7 688) with 1,083,111 vias. The antenna check after
routing found no net or pin violation. Fill, the final report (extraction
and the flow's own IR estimate) and the GDS took another 12 minutes. The
design area is 35,109 um2 (55% as the flow counts it, 54.2% by the block
check).

Sign-off on the routed database
-------------------------------

``signoff run signoff/bgu.toml -j 8 --record`` ran on the final database and
GDS, in both modes at SS, TT and FF with parasitics extracted by the tool.
The pending list of that moment still held the rows written before any
routed database existed, so every check that had nothing left to fail
reported the stale row instead (antenna, grid, lvs, parasitics, corners,
power, gatesim, macros, ir, routing); those rows are now removed. What
failed:

======================  ==========================================================
check                   miss
======================  ==========================================================
slack                   hold on splatter scan inputs: -9.1 ps at SS (1 endpoint),
                        -33.1 ps at TT (14), -48.0 ps at FF (66, -0.52 ns), in
                        both modes; setup met everywhere
clocks                  clock-pin slew at TT over 60 ps on 6 of 16,209 pins
                        (worst 156.6 ps); port-register spread 81.5 ps at SS,
                        60.4 ps at TT, 48.5 ps at FF against 47.2 ps, on the port
                        gates' reset synchronizer
electrical              scan_enable_3_buffer_0/A at 348.5 ps against 320 ps; the
                        eight scan_out ports have no buffer
sdc                     hresetn has no locked port budget (as before)
rtl                     151 solver registers differ from the RTL over random
                        cycles, 535 undecided, 200 without a partner; the six
                        moment-SRAM clock pins unmatched
======================  ==========================================================

The worst hold path at FF::

    u_splat.update_increment[291]_reg/QN to
    u_splat.g_product[14].g_serial.value[1]_reg/SI: -0.047974 ns
    66 of 33886 endpoints miss, by 0.5182 ns in all

It is the endpoint that the repair after global routing left at -44.9 ps.
The capturing register is one of five on the leaf net
``clknet_1_1__leaf__092111__clone_7`` (21.8 fF), which reaches its clock pin
with 51.4 ps of wire delay and a 155 ps slew at FF, while the launching
register sits 2 ps after its leaf buffer. The path had one hold buffer. The
same leaf net gives the worst clock-pin slew at TT (156.6 ps on
``value[4]_reg``), so splitting it would serve both checks. The port-register miss is the port gates' own reset synchronizer
(``u_core_reset.g_port_copy.reset_stage2_port_reg``), a register that the
tree reaches early because it sits near the root.

The static IR drop with the tool's supplies (18 pin shapes on M9 each) was
0.58% on VDD and 0.53% on VSS, at 61.2 mW on the workload; both rest on the
SRAMs' typical-only views and the stated macro power, so they are
estimates. The flow's own drop estimate in the final report (7.5% on VDD)
feeds the grid from different points and is not the sign-off figure.

``make views`` wrote the hand-off views from the same database, each corner
in a session of its own: the abstract LEF and Liberty at SS and FF (the
clock-to-output of ``sliced_tvalid`` at the smallest load is 572 ps in the
slow view and 315 ps in the fast one), beside the final netlist, SPEF and
GDS of the flow.

The project's own checks on the same database: ``make check-scan-shift``
passed all eight chains (16,199 flops), and ``make check-block`` failed
only on the clock bars (insertion 326.6 / 426.3 / 537.3 ps at SS against
377 ps, skew 210.7 ps at SS and 154.0 ps at FF against 94.3 ps).

Timing ECO on the routed database
---------------------------------

``make eco`` runs ``flow/eco_timing.tcl`` as the flow variant ``eco`` on a
copy of the final database, with the sign-off run's SS and FF parasitics.
It buffers each scan output at its pin, repairs slews with the scan
controls freed, then setup, then hold (bounded at 2% of the instances),
puts a buffer in front of every capturing pin that hold repair leaves
(RSZ-0064), legalizes only new and resized cells, removes the wires of
every net that touched them, and reroutes those nets.

With the sign-off parasitics the flow read exactly sign-off's slack (setup
+5.57 ps, hold -47.97 ps). One round at a 20 ps hold margin went as
follows::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 13143 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2427 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [INFO FLW-0151] ECO: round 0, 1 hold misses left
    [INFO FLW-0151] ECO: round 3, 0 hold misses left
    [INFO FLW-0150] ECO: 4864 nets to reroute

Hold repair took the worst endpoint from -48.0 to -27.0 ps and no further;
three buffers in front of its SI pin closed it in the flow's timing. The
margin was far more than needed, since the flow and sign-off agree on
these parasitics, so 13,143 endpoints fell under it and 2,427 buffers went
in; the margin is now 5 ps. Detailed routing of the 4,864 nets took 13
minutes of pin access and then worked through the whole die in iteration 0
(10% after 4.7 minutes), and the run was stopped there for the landing. So
no ECO database exists yet, and ``make signoff`` does not include the ECO.

Second sign-off run
-------------------

With the stale rows removed and the ``rtl`` row given its figures, the whole run was
repeated on the same database (``-j 14``), comparing its figures with
``runs/signoff.csv`` from the first run.

It took 29 minutes and ended::

    SIGNOFF OPEN bgu (not signed off): 24 passed; open: rtl, slack, clocks,
    electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure came out as in the first run, and ``record`` passed 20 of 20
items against ``runs/signoff.csv``. The antenna check has nothing to judge
(the kit has no antenna rules) and is not applicable.

Not run in R07: ``make signoff`` in one piece from a clean checkout (the
run went stage by stage from R06c's global-route database, with the hook
run on the saved database), and the ECO to its end.
