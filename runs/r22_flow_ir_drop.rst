R22 the flow's IR drop against sign-off's
=========================================

The flow's final report of R17's ECO database gives 5.45% static drop on
VDD and 4.95% on VSS, and sign-off gives 0.85% and 0.78%. We reproduced the
flow's figures in our own OpenROAD session on R17's ``6_final.odb`` and
``6_final.spef`` (both corners loaded, as the flow loads them) and then
changed the sources and the current one at a time. The scripts were
scratch work and are not kept.

What the flow's analysis uses
-----------------------------

``final_report.tcl`` of ORFS sets the net voltage from the platform's
``PWR_NETS_VOLTAGES`` (VDD 0.63 V, the WC corner's supply, since the
configuration sets ``CORNER = WC``) and calls ``analyze_power_grid -net``
with no corner, source file or source type:

- The corner is the first one defined, slow (SS libraries).
- The current is the timer's power at that corner with its default
  activity, since the report reads no VCD or SAIF and sets no activity:
  181 mW, 23.4 mW of it in the nine SRAMs from their typical views.
- The sources are the net's M9 pin shapes, the 18 straps that ``pdn.tcl``
  makes the block's pins. The default source type and the ``STRAPS`` and
  ``FULL`` types all added exactly one source to each M9 node (6,642 on
  VDD, 6,678 on VSS), and a source file with a point at every M8 crossing
  of the 18 pin shapes gave the same figure. This was read from the
  solver's node counts; the solver's source code is not installed here.

Figures
-------

==================================  =========  ========  ========
analysis (one change at a time)     power      VDD       VSS
==================================  =========  ========  ========
flow's final report                 181 mW     5.45%     4.95%
reproduced, same settings           181 mW     5.45%     4.95%
sources at the 18 pin shapes        181 mW     5.45%     4.95%
TT corner, default activity         215 mW     5.49%     4.97%
SS, cells scaled to 61.9 mW         61.9 mW    1.41%     1.28%
TT, cells scaled to 61.9 mW         61.9 mW    1.17%     1.06%
sign-off (R17, workload activity)   61.9 mW    0.85%     0.78%
==================================  =========  ========  ========

For the 61.9 mW rows the macros took the specification's 2 and 3 mW and
every standard cell's vectorless power was scaled by one factor. In this
OpenROAD build ``set_pdnsim_inst_power`` adds to the timer's power instead
of replacing it, so each instance was given the difference; half the flow's
power gave 2.73% against the 2.725% expected, which checks the method.

Cause
-----

The supplies are the same in both analyses: every M9 strap of the net is an
ideal source along its whole length. The difference is the current. The
flow's default activity puts about three times the workload's power into
the grid, and the drop scales with it. At the workload's power the flow's
own analysis gives 1.17% and 1.06% at TT. The rest of the gap to sign-off
(1.17% against 0.85%) was not resolved: the uniform scaling keeps the hot
spot of the default activity (an M1 rail near x 222, y 86 um in the flow's
run), while the workload's activity per cell would move it, and sign-off's
grid model was not examined.

Not checked: why a session with the slow corner alone gives 5.38% and 4.64%
against 5.45% and 4.95% with both corners loaded.
