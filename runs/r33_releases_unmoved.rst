R33 releases 1.0, 1.1 and 1.2 unmoved by the speed grade
=========================================================

Commits 203461d and 26391ee add the 1.15 GHz grade ``bgu_fast`` beside
release 1.0 (``bgu``, R17), release 1.1 (``bgu_compact``, R18) and release
1.2 (``bgu_range``, R29). They change these files, which the three releases
also read:

- ``constraints/bgu_func.sdc`` keeps ``set clk_period 943`` and lets
  ``BGU_CLK_PERIOD`` replace it. Only the grade's configuration sets it.
- ``flow/common.mk`` exports ``BGU_CLONE_SINKS`` (64),
  ``BGU_TRUNK_TAP_FANOUT`` (12) and ``BGU_TRUNK_TAP_CELL`` (BUFx12f), and
  ``flow/clock_gate_clone.tcl`` and ``flow/cts_trunk.tcl`` read them in
  place of those literals.
- ``scripts/check_block.tcl`` takes the SDC file and ``BGU_CLK_PERIOD`` from
  the configuration. At 26391ee ``tb/reset_release.sh`` and
  ``scripts/own_checks.mk`` also took the period from the Makefile's
  ``CLK_PERIOD_NS`` (0.943 for ``bgu`` and ``bgu_compact``); faae81c takes
  that back (below).
- The Makefile gains the grade's configuration branch, its targets, a
  design description prerequisite and a CI target, and
  ``scripts/block_checks.mk`` gains a failure test.
- ``signoff/bgu.toml``, ``bgu_compact.toml`` and ``bgu_range.toml`` set
  ``clk_period = "943"``, which ``signoff/bgu_common.toml`` passes to the
  func mode as ``BGU_CLK_PERIOD``.

No RTL, bench, synthesis, floorplan, placement, routing or ECO script
changed. We checked the changed files in scratch clones as follows.

Constraints
-----------

Each case was read in its own OpenROAD session on R17's sign-off database,
loaded as sign-off loads it (the SS Liberty list, ``final.odb`` and the SS
extraction), with ``/opt/signoff/sdc.tcl`` sourced and
``::clock_tree_built`` set, and written back with ``write_sdc``.

=====================================  ========  ================================================================
SDC read                               bytes     sha256 as written
=====================================  ========  ================================================================
c2f88bf                                107,997   a8bd4d3b0a81e6a53d26ab238274ee722b3ae0430e4b4587531ef2f175e0907d
26391ee, ``BGU_CLK_PERIOD`` unset      107,997   5ec530921868b38a58b4fd54ed7e124999094e40fa1ff951479f317a044e444a
26391ee, ``BGU_CLK_PERIOD=943``        107,997   5ec530921868b38a58b4fd54ed7e124999094e40fa1ff951479f317a044e444a
=====================================  ========  ================================================================

The files differ only in their third line, where ``write_sdc`` puts the
time of writing, and the first case was written two seconds before the
others. Without that line all three are 107,970 bytes with sha256
``dcad2676b2833bda0e9c851d8bafe1a8a23c00bdc47ef242839d5162490a5b70``, and
``diff`` finds nothing. Each holds ``clk`` at 943 ps and the same 480 port
delays, each referenced to a register clock pin at the mean arrival.

Clock tree of releases 1.0 and 1.1
----------------------------------

In a copy of 26391ee made with ``git archive``, R17's ``3_place.odb`` and
``3_place.sdc`` were placed in ``build/flow`` and ORFS ran
``do-4_1_cts`` alone with ``flow/config.mk``, the project's
``DONT_USE_CELLS`` and ``NUM_CORES=12``, as R17's ``make final`` ran it.
Release 1.1 followed with ``flow/config_compact.mk`` and R18's placement in
``build/flow-compact``. No other job of this check ran beside either
step, which took 464 s and 401 s (R17 429 s, R18 407 s). R17 was built at 6137e88 and R18 at
4a5f442, so the comparison also covers the flow commits made between
those and 26391ee.

=============================================  ================================================================  ================================================================
file (``results/asap7/bgu/base/``)             R17 or R18                                                        26391ee
=============================================  ================================================================  ================================================================
release 1.0 ``3_place.odb``, input             16e70bd8c45aa3b74370cab4eb739edcb6483bb50482ed9b5eafd911ddb46159  copy
release 1.0 ``4_1_cts.odb``                    60c72c830f78bd9b5d115608b0aa084d586d8c8e6380f3eb5aac9d8a40104bba  60c72c830f78bd9b5d115608b0aa084d586d8c8e6380f3eb5aac9d8a40104bba
release 1.0 DEF of ``4_1_cts.odb``             c00f100f2eb94c31b6262969525a3e2bbf3f1ebaeece88cb70c1cf76245c9daa  c00f100f2eb94c31b6262969525a3e2bbf3f1ebaeece88cb70c1cf76245c9daa
release 1.0 ``4_cts.sdc``                      81b70323c116dad222470f76c74f06dcfcbf4dbb1e073c7fd389e1969a8f2f10  e25b33b320c4777b5d1a163a0c892fb0418e91034983a9a933eaed298d0d6b4d
release 1.0 ``4_cts.sdc``, lines sorted        1bb0511b5ab72d3483e290b57429ad522362bb2cadbe1c2ea680c0ba3142c6b2  1bb0511b5ab72d3483e290b57429ad522362bb2cadbe1c2ea680c0ba3142c6b2
release 1.1 ``3_place.odb``, input             a628f75d4ee462e10e19781450a5510991df5d26884f8468aefacf02948f75d9  copy
release 1.1 ``4_1_cts.odb``                    47b83ef28b0a616a57ed1b07157ef045c6766a8b760b3a616cdbac347970f5a4  47b83ef28b0a616a57ed1b07157ef045c6766a8b760b3a616cdbac347970f5a4
release 1.1 DEF of ``4_1_cts.odb``             1c13ce89fff3ccfdae34916f6d209c1d8302fd508d84d2fe8f34fe8bc5643cb5  1c13ce89fff3ccfdae34916f6d209c1d8302fd508d84d2fe8f34fe8bc5643cb5
release 1.1 ``4_cts.sdc``                      944aa3b78dc0ef7a2e5dde4db80a8f893018a53d1feea351bfce68a01ea61f02  944aa3b78dc0ef7a2e5dde4db80a8f893018a53d1feea351bfce68a01ea61f02
=============================================  ================================================================  ================================================================

Both tree databases are byte for byte the releases' own, and so are their
DEFs (``read_db``, ``write_def``; 37,632,651 and 34,210,510 bytes).

Release 1.0's ``4_cts.sdc`` differs only in the order of two pairs of lines.
The written SDC gives each SRAM derate twice, and in the second group the
rebuild wrote ``fakeram7_2048x39`` before ``fakeram_256x128``, where R17
wrote them the other way round::

    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

The database and the constraints read were the same, so this order is not
fixed from one OpenROAD session to the next. The lines and values are the
same, and each derate applies to its own cell whatever the order.

The tree script's own log lines are R17's and R18's:

=========================================  =================================  =================================
log line                                   release 1.0                        release 1.1
=========================================  =================================  =================================
FLW-0144 clock gate clones                 498                                525
FLW-0155 trunk buffers, levels 1 to 4      101, 17, 6, 1                      98, 18, 6, 1
FLW-0159 late subtrees upsized             147                                185
FLW-0148 round 0, median and padded        345.5 ps, 187 of 2117              324.4 ps, 248 of 2157
FLW-0148 round 1                           345.9 ps, 51                       324.9 ps, 90
FLW-0148 round 2                           345.9 ps, 3                        325.2 ps, 13
FLW-0148 round 3                           345.9 ps, 1                        325.3 ps, 4
=========================================  =================================  =================================

Every line of the step's log tagged INFO, WARNING or ERROR is the same as
in the release's log (15,259 lines for release 1.0, 15,657 for 1.1).

``scripts/check_block.tcl`` of c2f88bf and of 26391ee, run at SS on R17's
``base/6_final.odb`` as ``make check-block`` runs it, gave the same rows and
``check-block: PASS``, with the latest clk pin at 355.9 ps against the bar
of 377.2 ps. The new script adds one information row::

    constraints                                                 bgu_func.sdc, clk 943 ps                     info

Make targets
------------

``make -n`` ran in a clone at c2f88bf and then in a clone at 26391ee at the
same path, each with a ``build`` folder of links to R17's and R18's build
files. ``ci`` was compared with ``CI_JOBS=1`` because with parallel jobs
the order of its output is not fixed.

=====================================  ======================================================================
target                                 26391ee against c2f88bf
=====================================  ======================================================================
``signoff``                            same but for ``RELEASE_PERIOD_NS=0.943`` on the reset release check
``signoff-compact``                    same, and ``CONFIG=bgu_compact signoff`` differs by the same variable
``handoff HANDOFF_RUN=R17``            same
``handoff-compact HANDOFF_RUN=R18``    same, and so is ``CONFIG=bgu_compact handoff HANDOFF_RUN=R18``
``eco``                                same
``final``                              same
``check-block``                        same
``own-checks``                         same but for ``RELEASE_PERIOD_NS=0.943``
``check-xprop``                        same
``routed-image``                       same
``range-signoff``                      ``RELEASE_PERIOD_NS=0.943``, and four longer ORFS command lines
``ci``                                 ``RELEASE_PERIOD_NS=0.943`` twice, and ``ci-placed-fast`` (49 lines)
=====================================  ======================================================================

``signoff-compact`` and ``handoff-compact`` call make through the variable
``COMPACT``, which ``make -n`` does not expand, so the compact recipes were
also printed with ``CONFIG=bgu_compact``. In ``range-signoff`` the synthesis
of the patched RTL runs ORFS after unsetting every flow variable, and that
list now also names the three exported tree variables. Nothing else in
those lines changed. In ``ci`` the check and its failure test both take the
period, and the grade's flow, floorplan checks and early sign-off are
added. The new design description prerequisite is ``design.json`` itself
for the releases, which no rule makes, so it adds no command.

Sign-off configurations
-----------------------

``signoff run --only lock,design,size,structure -j 4`` ran from a checkout
at c2f88bf and at 26391ee with ``signoff/bgu.toml`` on R17's folder (``-D
work=`` its ``build/flow``, ``-D variant=eco``) and with
``signoff/bgu_compact.toml`` on R18's ``build/flow-compact``. As committed,
the lock check fails at both commits:

- c2f88bf lacks ``signoff/bgu_fast.limits.toml``, the grade's locked
  limits.
- 26391ee's ``tb/reset_release.sh`` differs from its locked copy, because
  203461d changed the locked script.

With the locked files copied into each checkout, all four runs passed with
the same items and figures, and ``report.json`` differs only in the
seconds of each check.

==================  ==============  ======  ========  ======  =========  ==========================================
configuration       commit          lock    design    size    structure  figures
==================  ==============  ======  ========  ======  =========  ==========================================
``bgu``             c2f88bf         3 of 3  14 of 14  2 of 2  7 of 7     synth 100,842, logic 95,076, regs 16,196
``bgu``             26391ee         3 of 3  14 of 14  2 of 2  7 of 7     synth 100,842, logic 95,076, regs 16,196
``bgu_compact``     c2f88bf         3 of 3  14 of 14  2 of 2  7 of 7     synth 100,842, logic 95,076, regs 16,196
``bgu_compact``     26391ee         3 of 3  14 of 14  2 of 2  7 of 7     synth 100,842, logic 95,076, regs 16,196
==================  ==============  ======  ========  ======  =========  ==========================================

26391ee as committed fails the lock check of every configuration, the
releases' included. Commit faae81c puts ``tb/reset_release.sh`` back to
its locked text and takes ``RELEASE_PERIOD_NS`` out of
``scripts/own_checks.mk`` again, and ``signoff lock`` then passes. The
reset release check therefore runs the bench at 0.943 ns for every
configuration, the grade's included. It is an RTL simulation of the order
in which the two core reset synchronizers release, whose outcome does not
depend on the clock period, and the locked script takes no period from
outside.

Release 1.2
-----------

No ECO file changed between c2f88bf and 26391ee (``eco/``,
``flow/eco_timing.tcl``, ``flow/eco_route.tcl``, ``flow/range_logic.tcl``).
Release 1.2 starts from release 1.0's ``eco/6_final.odb`` and the SDC written
with it. The constraints read the same (first section), the tree step
gives R17's database byte for byte (second section), and the three
exported tree variables are read by the two tree scripts alone, so release
1.0's final database does not move. What release 1.2 reads that changed is
the SDC, read in func mode with ``BGU_CLK_PERIOD=943`` from
``clk_period`` in ``signoff/bgu_range.toml`` (the third case of the first
section), and ``RELEASE_PERIOD_NS=0.943`` in its own checks. No range ECO
was run.

Commit faae81c
--------------

faae81c also adds ``BGU_GRT_SETUP_ARGS`` to the setup repair after global
routing. ``flow/common.mk`` exports it empty and only the grade sets it
(``-skip_buffer_removal``), so for the releases ``{*}$::env(BGU_GRT_SETUP_ARGS)``
adds no word to the command. ``make -n`` of the targets above at faae81c,
in a clone at the same path, against c2f88bf: ``signoff``,
``signoff-compact``, ``handoff``, ``handoff-compact``, ``eco``, ``final``,
``check-block``, ``own-checks``, ``check-xprop``, ``routed-image`` and the
compact recipes print the same commands. ``range-signoff`` differs in the
four ORFS lines whose list of variables to unset now also names the three
tree variables and ``BGU_GRT_SETUP_ARGS``, and ``ci`` by the grade's
49 lines.

Commits 1585d57 and 85047bd
---------------------------

Both change only ``flow/eco_timing.tcl``. 1585d57 routes again every signal
net that has lost its wire, and 85047bd buffers each hold miss that the
hold repair left on an unchanged path. The first adds no net unless the
repair took a wire away, and the second runs only where hold misses remain
after the threshold swaps, which is where the repair runs at all. The ECOs
of releases 1.0 and 1.1 end with the swaps (R17: 73 swaps, R18: 54, no
hold buffer, no net routed again), and release 1.2's timing ECO put in no
hold buffer in R29. Their logs give the worst hold slack after the swaps
as +2.04 ps (release 1.0, the rebuild of R28), +5.06 ps (release 1.1, R18)
and +1.64 ps (release 1.2, R29), so the hold branch is never entered and
``hold_misses`` stays empty, and no net lost its wire there (the routing
step would have stopped on it). This is read from the scripts and the
releases' logs; none of those ECOs was run again at the new commits.

Not run: a whole ``make signoff``, ``make signoff-compact`` or ``make
range-signoff`` at 26391ee or faae81c, the steps after the clock tree, the
reset release check with either script, ``check_block.tcl`` at FF, and the
sign-off subset with ``signoff/bgu_range.toml``.
