R10 CI time
===========

CI ran every item in turn and took about 47 minutes, over the 20-minute
aim. The flow went through detailed placement, and the function checks of
the sign-off tool, the floorplan and scan check, its failure test, the
block check's failure test and the early sign-off run each waited for the
item before. We timed each item, then cut the flow after global placement,
ran the independent items side by side and made the floorplan check
faster. CI now takes 19.7 minutes.

Both measurements ran on the 15-core machine while two other flows were
running (load average 5 before, 6 to 9 after), so the figures read long.
The flow kept its six threads and signoff ran at ``-j 6``. Synthesis
changed between the two runs (another synthesis script), so the netlists
differ by a few hundred cells (99,813 and 100,052 placed cells).

Where the time went
-------------------

The flow took 36 of the 47 minutes. Two of its steps took most of that:
global placement itself (395 s of the timing-driven ``global_placement``
call) and detailed placement with the resizer before it (686 s), which the
specification does not ask of CI. Each stage also wrote the stock timing
reports, which took about two minutes in the first floorplan step and
about 100 s after global placement::

    2_1_floorplan                    172           1242 6f35ba9cfb4a7c0a907a
    3_3_place_gp                     581           2172 f76379c8f80c67b96f27
    3_4_place_resized                241           1433 f76379c8f80c67b96f27
    3_5_place_dp                     444           3157 d46c4b0bde3d4788f371

The floorplan and scan check took 64 s, of which 58 s went to finding the
clock port of each of the 16,199 scan flops, because every flop walked the
same high-fanout clock nets back to the port again. Its failure test ran
the check twice more.

Changes
-------

* The flow stops at ORFS's ``3_3_place_gp`` target, with the scan chains
  stitched by the hook after global placement. ``SKIP_REPORT_METRICS=1`` is
  given for CI only. It leaves the database unchanged (the same checksum,
  ``f76379c8``, with and without it) and took the first floorplan step
  (``2_1_floorplan``) from 172 to 43 s.
* ``make ci`` runs a sub-make at ``-j 6``, so that the model tests, the
  function checks and both four-state checks run beside the flow. Once the
  flow has placed the design, the floorplan and scan check, its failure
  test, the block check's failure test and the early run go at the same
  time. ORFS itself runs at ``-j 1``, because under ``make -j`` it stopped
  at once with ``No rule to make target .../2_1_floorplan.sdc``.
* ``scripts/check_floorplan.tcl`` remembers the clock port of every net
  that it has traced, which took the scan section from 58 s to 2 s.
* The function run and the early run write below the build folder of the
  flow or ``FUNCTION_OUT``, and the block check's failure test works in the
  flow folder, instead of fixed folders.

The function checks take 318 s beside a flow of about 1,000 s, so a higher
``-j`` for them would not shorten CI. It would only take cores from global
placement, and we kept ``-j 6``.

Checks on a globally placed database
------------------------------------

The floorplan check failed at first on the globally placed database, on
cells that global placement leaves in the macro halos until legalization::

    FAIL place10663 lies within the halo of u_moments.u_slice5.u_sram.u_macro
    FAIL 196 failures of the kind 'halo' in all

At that stage 36 cells even have their centre over a macro. The keep-out
check now holds the rows to the halos, which is what keeps legalized cells
out, and with ``CHECK_LEGALIZED=0`` holds only the cells on a row site (the
taps) to them. Without that setting every cell must be on a row site,
and the globally placed database fails with 99,805 such cells. The detailed
placement database of the first run passes in that mode.

Detailed placement also ran the flow's supply and endpoint hook, which CI
no longer reaches. The floorplan check now connects new cells by the
stored rules as that hook does, requires every supply pin to be on VDD or
VSS, and runs ``check_power_grid`` on both nets. Before legalization no
cell reaches the rails, and the full grid check then fails::

    [ERROR PSM-0069] Check connectivity failed on VDD.

so with ``CHECK_LEGALIZED=0`` the grid check leaves the standard cells out
(``-floorplanning``). Unconstrained endpoints are judged by the early run's
``constrained`` item in every mode. The block check and the early run
needed no change on the globally placed database.

Results
-------

Before, each item ran alone, in CI's order. After, all ran in one ``make
ci``. Times are wall time in seconds. After the change, the items in each
group run at the same time, and the time of the group is that of its last
item.

=======================================  ======  =======
item                                     before  after
=======================================  ======  =======
model tests                              16      17
function checks (signoff, ``-j 6``)      339     316
four-state check and its failure test    3       2
synthesis                                212     242
floorplan                                265     201
global placement                         631     548
detailed placement and resizer           686     not run
make between flow steps                  287     in the rows above
check-flow-logs                          0       0
floorplan and scan check                 64      16
its failure test                         111     61
block check failure test                 47      59
early sign-off run                       169     173
total                                    2,830   1,179
=======================================  ======  =======

Before, the flow steps are the times that ORFS logged, and the time make
took between steps is given on its own row. After, the synthesis, floorplan
and placement rows count from the end of one stage to the end of the next,
so they include it. The failure test now also covers a lost supply.

Bad inputs rejected in the CI run:

::

    FAIL u_moments.u_slice5.u_sram.u_macro is not flush with the east core edge
    FAIL _092101_/VDD is not on VDD
    FAIL MAX_ROUTING_LAYER is M8, not M7
    check-block-fail: die outline, SLVT share and M8 wire were rejected
    check-xprop-fail: the flop without reset was found: PASS

What failed or was not checked
------------------------------

* The early run failed in both measurements on its pending row. The locked
  limits in the working tree now give ``hresetn`` the AHB-Lite budget, so
  nothing fails under ``early/bgu:sdc:input_delay/func`` and signoff asks
  for the row to be removed::

      fail pending/input_delay/func: nothing fails under the pending row early/bgu:sdc:input_delay/func: remove the row

  Every other early item passed on the globally placed database.
* Physical contact of the standard cells with the rails cannot be checked
  before legalization. It stays in the flow's hook after detailed placement,
  which ``make signoff`` runs.
* The 19.7 minutes were measured once, under the load of two other flows.
  An unloaded run was not measured.
