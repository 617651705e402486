R09 Netlist against the RTL
===========================

Run R07's final netlist failed sign-off's ``rtl`` check on 151 solver
registers, 535 undecided points, 200 registers without a partner and the
six moment-SRAM clock pins, although ``equiv`` proved it equal to the
synthesized netlist and the gate-level bench passed on it. To find the
stage where the items start to fail, we ran ``signoff run signoff/bgu.toml
--only rtl`` at one or two threads, with an ``--out`` folder of its own
each time, on the stages of run R08's clean build (the RTL of c89cf1c)
and on copies of its placed database with the clock-tree hooks applied.

Where the items fail
--------------------

The check already fails on the synthesized netlist, before any hook::

    OPEN  rtl          5 of 6 items passed, 648 s
            fail registers: 351 of 16011 registers' next states differ from
            the RTL: u_solver.cell_slot[1][0], u_solver.cell_slot[1][10], ...
            note: 314 registers of the RTL have no partner: u_solver.partial[0][4], ...
            note: 288 registers of the final netlist have no partner: _103851_,
            _103852_, _103853_, u_solver.cell_slot[0][100]_reg, ...

Its ``points.txt`` lists 151 registers that differ, the same count as in
R07: ``cell_slot[1]`` and ``cell_slot[2]``, ``solution[1]`` and
``solution[2]`` (32 bits each), ``step_kind[0]`` and 22 bits of the issue
register. Beside them stand 200 registers that it cannot match (the
AHB-Lite read data among them) and 515 undecided ones.

==================================================  ==============  ============  ==========  =======
database                                            registers       outputs       macros      passed
==================================================  ==============  ============  ==========  =======
synthesized netlist                                 351 of 16,011   pass          pass        5 of 6
after the gate merge and scan swap (floorplan)      15,122 of       pass          pass        5 of 6
                                                    15,237
after stitching (global placement)                  325 of 15,980   20 of 70      pass        4 of 6
placed, with the SRAM-buffer hook                   325 of 15,980   20 of 70      pass        4 of 6
placed, with the clone and SRAM-buffer hooks        325 of 15,984   11 of 70      6 of 993    3 of 6
==================================================  ==============  ============  ==========  =======

The floorplan database cannot be judged, because the swapped scan flops
keep SE and SI open until the chains are stitched. The outputs that fail
after stitching are ``hrdata`` bits, whose registers then sit behind port
buffers. With the clone hook, the six SRAM clock pins hang on five clones of
``u_lowres_gate.u_icg`` (``clk_lowres_clone_5``, ``_33``, ``_34``, ``_50``
and ``_52``), and the check lists those clones as registers that only the
netlist has, while it proves the clocks of every register behind the other
clones.

The cones
---------

In the RTL, ``cell_slot[1][0]`` loads ``cell_data[32]`` and is written
back when ``norm_write_target[1]`` is set or the write index is 1. The
register of that name in the synthesized netlist loads ``cell_data[256]``
and is written when ``norm_write_target[8]_reg`` is set, so it holds the
RTL's ``cell_slot[8][0]``. The clock gate of ``solution[1][0]_reg`` opens
only for ``result_dest_kind`` 2 (``DEST_SOLUTION``) with
``result_dest_index`` 4, so that flop is the RTL's ``solution[4][0]``. The
synthesis log and its memory dump show why:

==============  ============  =====================  ============================
array           RTL words     after memory_share     flop names in the netlist
==============  ============  =====================  ============================
``cell_slot``   22 x 32       4 x 256                ``cell_slot[0..2][0..255]``
``solution``    12 x 32       4 x 128                ``solution[0..2][0..127]``
``partial``     3 x 64        1 x 256                ``partial[0][0..191]``
==============  ============  =====================  ============================

Every word of these arrays is written through a port of its own with a
constant index, so ``memory_share`` merges neighbouring ports into wide
ones, ``opt_mem_widen`` reshapes the array and ``memory_map`` names each
flop after the reshaped row. The ``fsm`` pass does the same to the state
registers: ``step_kind`` (two bits) becomes four one-hot flops named
``step_kind[0..3]_reg``, and ``band_state`` seven.

Cause
-----

The netlist is right and so is the RTL. Synthesis gives flops the RTL's
names on other bits, and the check pairs registers by name wherever a name
matches, so netlist ``cell_slot[1][0]_reg`` is compared with RTL
``cell_slot[1][0]``, their next states differ over random cycles, and the
true partners are left unpaired. The registers that read them (the issue
and operand registers) then cannot be proved. The AHB-Lite read data and
the SRAM clock pins behind the clones pass once the names are right,
although synthesis still merges ``status_valid`` into ``config_rst_n``, so
we take their failures as consequences of the wrong pairs. No hook
connects anything wrong.

The R05 record lists ``rtl`` among the checks that were not run, and the
solver of the R05a RTL (7b29777) gives the same 4 x 256 and 4 x 128 arrays
under this synthesis script, so the stated pass on R05a has no run behind
it.

Fix
---

``flow/synth.tcl`` now runs the coarse steps of ``synth`` itself, without
``fsm`` and with ``memory -nomap -nowiden``, so every flop keeps the name of
the RTL bit that it holds. Both parts are needed. With only the memory
change, ``step_kind[0]`` and the issue register still differ::

    OPEN  rtl          4 of 6 items passed, 541 s
            fail outputs: 2 of 70 outputs differ from the RTL: hrdata[0], hrdata[1]
            fail registers: 304 of 16261 registers' next states differ from
            the RTL: u_solver.issue_a_select[0], ...

We synthesized with the new script into a trial folder, placed the result
through the project's merge, swap and stitching hooks, and applied the clone
and SRAM-buffer hooks to a copy of the placed database. Every item passes
on the synthesized netlist and on that copy::

    FAIL  rtl          7 of 8 items passed, 656 s
            fail pending/*: nothing fails under the pending row bgu:rtl: remove the row
            note: not a full proof: 22 of 49833 compare points rest on 20000
            random cycles (u_slicer.u_columns.channel[0].next_set[10], ...)

==================================  ================  ==============
figure                              committed script  new script
==================================  ================  ==============
``rtl`` on the synthesized netlist  5 of 6 items      all items pass
``rtl`` after the tree hooks        3 of 6 items      all items pass
cells synthesized                   100,871           100,851
cell area                           31,967 um2        31,962 um2
flip-flops and clock gates          16,323            16,310
==================================  ================  ==============

The only failure left is the ``bgu:rtl`` row in ``signoff/pending``, which
must go once a flow run with the new script reaches the final netlist.

Not checked
-----------

* The state registers now keep their binary codes, so every state decode
  (``band_state`` into the solver's datapath gate enable, for one) is a
  compare instead of one flop. Timing with the new synthesis is not known.
  The trial placement ran at two threads instead of six and gave WNS
  -35.2 ps (TNS -0.27 ns) on ideal clocks, against -16.5 ps (-0.075 ns)
  for the flow's own placement, with its worst path on the moment-SRAM
  read. Placements at different thread counts differ, so these figures do
  not compare.
* No tree, routing, ``equiv``, ``gatesim`` or bench run on the new netlist.
  ``rtl`` proves it against the RTL but for the 22 points on random cycles.
* The clock-tree database of the running flow did not exist during this
  run. The tree hooks were applied to copies of the placed database
  without building the tree, which adds only buffers.
* Every database here was built with the hooks of this checkout, which
  also buffer the scan outputs and take each clone's test enable from its
  nearest scan-enable leaf. Both act only in scan mode, which the check
  holds off.
