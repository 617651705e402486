R32 speed grade, first full run
===============================

R32 is ``make signoff-fast`` in a clean clone of 26391ee, the grade's
configuration with the tree of the R30 trials (gate clones of at most 32
registers, trunk taps of eight in ``BUFx16f``). It stopped in the repair
after global routing with a router error. The cause was fixed in faae81c,
and the same clone was then taken on from its clock-tree database at
faae81c, without a clean start, to see the rest of the flow early. Run R34
is the clean run of faae81c.

An earlier start, R31 (clean clone of 203461d, release 1.0's tree), was
stopped in its clock-tree step once the trials of R30 had shown that
release 1.0's tree misses the grade's insertion bar. It gave no figures.

Placement and tree
------------------

The flow placed release 1.0's netlist with the clock at 870 ps
(``1_synth.sdc``: ``create_clock -name clk -period 870.0000``). The tree
step built the grade's tree::

    [INFO FLW-0144] clock gates: 800 clones added
    [INFO FLW-0155] clk trunk level 1: 170 buffers
    [INFO FLW-0148] clock balance round 3: median 330.9 ps, 2 of 2135 leaf nets padded

The repair after the tree took setup from -213.7 ps (a clone's enable,
placement parasitics) to -7.36 ps and TNS -22.5 ps, resizing 537 cells
(434 of them threshold swaps) and adding 23 buffers, and put in 2,200 hold
buffers for 1,359 hold misses (release 1.0: 2,533 in the whole flow).

The router error
----------------

The repair after global routing runs inside one incremental global route
(``flow/grt_repair.tcl``). Setup repair started at -54.5 ps on 687
endpoints::

       33* |  0 |  28 |  0 | ... |  -29.220 |  -19565.1 |  -6363.9 |  687
       43* |  1 |  31 |  5 | ... |  -29.220 |  -19521.4 |  -6125.3 |  687
       50* |  2 |  34 |  7 | ... | -114.702 |  -19609.6 |  -8361.1 |  687
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (306, 89) usage=65535 limit=3400
    Error: global_route.tcl, 121 GRT-0229

Between moves 43 and 50 the repair removed its second buffer and the worst
slack jumped from -29.2 to -114.7 ps with no other large change, and some
forty moves later an edge's usage read 65535, the largest value of its
16-bit counter, so a count had gone below zero. We take the removed
buffer's merged net, rerouted incrementally, as the cause. The fix keeps
the repair from removing buffers in the grade's repair after global
routing (``BGU_GRT_SETUP_ARGS = -skip_buffer_removal`` in
``flow/config_fast.mk``). Buffer removal stays on in the repair after the
tree, which runs on placement parasitics with no incremental route (it
removed 11 buffers there without error), and the releases keep the
repair as it was.

The lock
--------

26391ee also failed ``lock``, because it had changed ``tb/reset_release.sh``,
a locked file, to take the period from outside (found by R33). faae81c
puts the locked text back, so the reset release check runs at 0.943 ns for
every configuration. It checks the release order of the two core reset
synchronizers in RTL, which the period does not change.

Taken on at faae81c
-------------------

From the tree database, the repair after global routing now ran to the
end: setup from -54.5 ps to +0.001 ps on 687 endpoints with 700 cells
resized (582 threshold swaps), 36 buffers and 6 clones, then 805 hold
buffers for 832 misses at a 10 ps margin; after the hold buffers the
global-route reading is -6.91 ps setup (TNS -18.9 ps) and +9.99 ps hold.

Detailed routing took 16 min 29 s at twelve threads (peak 20.7 GB) and
ended with 0 violations. The flow's final report read -2.45 ps of setup
(TNS -2.78 ps) on its own extraction.

The ECO stop
------------

The timing ECO, on sign-off's extraction of the base database, made 2
threshold swaps for setup and 105 for hold, and the hold repair then put
in buffers for 13 endpoints that the swaps had left (``wd_in`` of a
coefficient SRAM, -1.35 ps at FF). The routing of the changed nets then
stopped::

    [INFO FLW-0150] ECO: 20 nets to reroute
    [INFO FLW-0160] ECO: 110187 nets held with 2030524 shapes, 39 nets to route, 19 of them over changed cells
    [ERROR FLW-0161] ECO: 3 unchanged nets have no wire, for example _061680_

In the base database every signal net has a wire. In the ECO database 23
have none: the 20 listed for routing and three more, ``_061680_`` and
``_061690_`` (a solver ``coef_wdata`` flop's output to the next scan input)
and ``scan_in[3]``. None of their cells changed, and the names of the new
buffers skip one number (``hold21831``), so the hold repair had put a
buffer on such nets and taken it out again, and a net that it touches
loses its wire. Commit 1585d57 adds every signal net without a wire to the
nets that the ECO routes again. For the releases this adds nothing, since
their ECOs leave no such net (the checks of ``flow/eco_route.tcl`` would
have stopped them).
