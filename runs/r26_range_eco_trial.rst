R26 output range ECO, first full pass
=====================================

R26 is the whole ECO of release 1.2 run once in the working folder, on a
copy of R17's final database, before the clean build (R27): the functional
ECO, the equivalence check on its netlist, sign-off's extraction of its
routed database, the timing ECO, the views, a whole sign-off run of
``bgu_range`` (without ``--record``) and the project's own checks. The
scripts were those of commits ee782f4 to a4820fb; the model and bench
patches were their state of the same hour. It found two faults, fixed
before R27, and it decided two details of the scripts.

Functional ECO
--------------

``flow/range_logic.tcl`` added 665 cells and changed 882 nets::

    [INFO FLW-0175] range ECO: chain lengths before 2288, 2289, 2289, 2288, 2289, 2289, 2289, 165
    [INFO FLW-0177] range ECO: 665 cells added
    [INFO FLW-0181] range ECO: 665 new cells placed, at most 5.329 um from their start
    [INFO FLW-0180] range ECO: 0 flops moved between chains, lengths 2297, 2298, 2297, 2298, 2297, 2297, 2297, 185
    [INFO FLW-0182] range ECO: 882 nets to route

============================  =====  ===============================================
group                         cells  place on the routed database (um)
============================  =====  ===============================================
register block decode         46     x 128.5 to 139.6, y 2.2 to 8.9
write-data order check        45     x 135.6 to 144.0, y 5.4 to 15.1
fabric ``RANGE`` and read     102    x 126.4 to 158.3, y 2.4 to 26.2; 20 flops on
                                     ten hclk leaves
captured copy                 63     flops x 119.1 to 177.0, y 15.7 to 111.8 on
                                     five ``u_cdc.cfg_*`` leaves; gates x 148.4
                                     to 184.9
bounds and shared compares    64     x 187.2 to 238.6, y 51.8 to 71.5
stage clock                   3      gate clone and two buffers at x 239, y 61
comparisons, three channels   231    x 230.8 to 268.6, y 41.0 to 66.7
stage flops                   40     x 214.4 to 271.0, y 48.6 to 69.7
selects and side band         71     x 163.8 to 274.7, y 50.0 to 68.0
============================  =====  ===============================================

The equivalence check on its netlist (``make range-equiv``) passed in 87
s. The first version had failed on four registers, ``tag_delay[44]`` to
``[47]``: the loop that moved stage 11's loads to stage 12 had moved the
new flop's own input too. The ECO router routed the 882 nets and 1,191 held
nets with M1 or M2 shapes over a new cell, from 2,980 violations after
iteration 0 to none after iteration 6, in 6 min 38 s at six threads.

Stage chains
------------

The stage's 40 flops go into every clk chain in runs, each after the
chain's flop nearest to it. Three runs start 83 to 140 um from their
chain's flop. A variant that stitched the runs only into the chains
passing within 25 um of the stage needed 91 single-flop moves to even the
chains out and 1,064 changed nets, against none and 882, so the runs stay
in every chain.

Timing ECO
----------

Sign-off's extraction of the functional ECO's routed database read -25.41
ps of setup and -10.82 ps of hold. The timing ECO made 50 threshold swaps
(one for setup, 43 for slew, six for hold), then 33 buffers on 14 nets for
slew and capacitance and 3 hold buffers, and rerouted 53 changed nets and
147 held ones. Its first version failed: with every cell of release 1.0
marked do-not-touch, the resizer refused to buffer a new flop's output
that drives a held flop's scan input::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '...bottom_coarse\[12\]_reg/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net range_flop_net_625

The script now lets the repair run freely and gives any cell of release 1.0
whose size it changed back its size (none in R26), so that those cells keep
their outline and stay locked. Its routing round also failed at first: 95
held nets ripped up over new cells had no route guides, because the
functional round had cleared them. ``flow/eco_route.tcl`` now keeps the
held nets' guides across a round (R24 shows it on R14's case).

Sign-off and own checks
-----------------------

The sign-off run passed 29 checks and failed only ``record``, which needs
the rows that the signing run writes::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bgu_range: run once with --record, and commit it
    SIGNOFF FAIL bgu_range (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=============================  =========================  ===================
figure                         R26                        R17 (release 1.0)
=============================  =========================  ===================
setup at SS, TT, FF            +4.19, +102.5, +142.2 ps   +4.09, +102.9, +142.9
setup in ``shift`` at SS       +3.19 ns                   +3.19 ns
hold at SS, FF                 +23.9, +4.93 ps            +23.6, +1.79 ps
frozen: added, moved, resized  701, 0, 6                  n/a
frozen: nets rerouted          2,051                      n/a
bench latency                  15 cycles                  14 cycles
power, IR drop (estimates)     62.1 mW, 0.85%             61.9 mW, 0.85%
=============================  =========================  ===================

The new logic's own worst paths, timed on the sign-off run's extraction in
``func`` mode (a script of sign-off's libraries, database and SPEF with the
project's SDC):

=====================================  =========  ========  ===================================
path                                   SS (ps)    FF (ps)   worst endpoint at SS
=====================================  =========  ========  ===================================
setup, sum registers to the stage      +443.0     +680.9    ``channel[0].above_range``
setup, captured range to the stage     +182.4     +543.9    ``channel[1].below_range``
setup, stage to the FIFO               +23.6      +472.2    ``u_out_fifo.read_data[21]``
setup, fabric to captured (943 ps)     +530.4     +724.7    ``u_cdc.cfg_range_low[7]``
setup, into the register block         +470.6     +819.8    ``u_regs.hrdata[1]``
hold, into the stage                   +41.4      +5.40     scan input of ``clamped_delay``
hold, stage to the FIFO                +58.5      +21.4     scan input
hold, into the captured range          +29.6      +12.1     scan input
hold, into the register block          +39.8      +14.6     scan input
=====================================  =========  ========  ===================================

Scan shift passed on all eight chains (16,266 flops), and the reset
release check, the SRAM model check and ``check-block`` at SS and FF
passed. The four-state reset check failed: it compiled the locked bench
of release 1.0, which expects ID 0x42475501::

    reset_xcheck_tb: at 29.120 ns ID reads 42475502
    reset_xcheck_tb: 454 clk and 163 hclk samples, 2 failures

``scripts/reset_xcheck.sh`` now takes the bench folder from ``XPROP_TB``
(release 1.0's by default), and ``eco/range/reset_check.patch`` gives the
copy's bench the new ID. Run on R26's database with the patched copy, the
check passed (0 failures).
