R29 release 1.2 with the stage's leaf split
===========================================

R27 signed off release 1.2 with one BUFx8 driving all 40 flops of the
added stage, which gave the block's worst clock-pin slew, 56.5 ps at TT
against the bar of 60. Commit deead6c copies that leaf buffer so that each
of four drives ten of the stage's flops by place. R29 is ``make
range-signoff`` at deead6c in R27's clone (release 1.0's final database
already there, equal to R17's), from 08:45 to 09:38 (53 min), followed by
``make range-handoff HANDOFF_RUN=R29``. It gave ``SIGNOFF PASS`` for
``bgu_range`` (28 checks passed, none pending) and every own check passed.
Release 1.2 is this run.

::

    SIGNOFF PASS bgu_range: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

============================  ==============================  ==============================================
figure                        R29                             R27
============================  ==============================  ==============================================
worst clock-pin slew, TT      23.9 ps                         56.5 ps, a stage flop
setup at SS, TT, FF           +4.19, +102.9, +142.9 ps        +4.19, +102.5, +142.2 ps
setup in ``shift`` at SS      +3.19 ns                        +3.19 ns
hold at SS                    +23.9 ps                        +23.9 ps
hold at FF                    +1.96 ps, ``pair_tdata[41]``    +4.93 ps, into coefficient SRAM 0 (estimate)
frozen: added, moved          701, 0                          701, 0
frozen: resized, rerouted     3, 2,039                        6, 2,051
timing ECO                    46 swaps, 33 buffers            50 swaps, 36 buffers
clk insertion at SS           297.2 / 326.2 / 362.8 ps        297.2 / 326.3 / 362.8 ps
clk spread at SS, FF          65.6, 55.4 ps                   65.6, 55.4 ps
power, IR drop (estimates)    62.1 mW, 0.85%                  62.1 mW, 0.85%
============================  ==============================  ==============================================

Scan shift (8 chains, 16,266 flops), the four-state reset check on the
patched RTL and bench, the reset release check, the SRAM model check and
``check-block`` at SS and FF passed. The hold margin at FF is back on
release 1.0's thin input path, ``pair_tdata[41]`` (R17: +1.79 ps); the
functional ECO's extraction read it above the timing ECO's 5 ps margin, so
the ECO made no hold repair there. The run drew the routed block with the
ECO's cells in red again, and ``doc/images/routed_range.png`` is that
picture, byte for byte.

New logic's paths
-----------------

After the run, the new logic's own worst paths were timed on R29's
sign-off outputs (the clone's ``build/signoff/bgu_range``) in ``func``
mode with the script that gave R27's table. It reads sign-off's libraries,
final database and SPEF of one corner with ``constraints/bgu_func.sdc`` of
deead6c and reports the worst path of each class. The script is not in
the repository.

=====================================  =======  =======  ====================================================
path                                   SS (ps)  FF (ps)  end points at SS
=====================================  =======  =======  ====================================================
setup, sum registers to the stage      +427.3   +674.0   ``channel[0].sum[15]`` to ``channel[0].above_range``
setup, captured range to the stage     +164.7   +533.1   ``cfg_range_high[6]`` to ``channel[2].above_range``
setup, captured range to the FIFO      +181.6   +527.1   ``cfg_range_high[6]`` to ``read_data[16]``
setup, stage to the FIFO head          +56.3    +491.8   ``channel[2].below_range`` to ``read_data[21]``
setup, fabric to captured (943 ps)     +524.7   +722.1   ``cfg_range_low_h[7]`` to ``cfg_range_low[7]``
setup, into the register block         +471.7   +823.0   ``hready`` to ``hrdata[1]``
setup, request to the captured range   +144.9   +518.1   ``u_request_sync.q`` to ``cfg_range_low[4]``
hold, into the stage                   +30.6    +6.98    ``channel[1].pair_second[20]`` to the scan input
                                                         of ``channel[0].clamped_delay[7]``
hold, out of the stage                 +50.7    +21.0    ``channel[0].clamped_delay[2]`` to the scan input
                                                         of ``channel[0].red_low_part[8]``
hold, into the captured range          +29.5    +12.0    ``cfg_range_low[3]`` to the scan input of
                                                         ``cfg_range_low[1]``
hold, into the register block          +39.7    +14.6    ``cfg_grid_cols_h[1]`` to the scan input of
                                                         ``cfg_range_high_h[5]``
=====================================  =======  =======  ====================================================

At FF the end points are the same, except that the two setup paths from
the captured range start at ``cfg_range_high[9]`` (to
``channel[1].above_range``) and ``cfg_range_high[3]`` (to
``read_data[3]``).

Compared with R27's table (*R27 release 1.2 signed off*, section
Sign-off), setup out of the stage gained most, and the paths into the stage
gave up some of their margin at SS.

- Stage to the FIFO head rose from +23.6 to +56.3 ps at SS and from +472.2
  to +491.8 ps at FF.
- Sum registers to the stage fell from +443.0 to +427.3 ps at SS, and the
  captured range to the stage from +182.4 to +164.7 ps.
- Hold into the stage fell from +41.4 to +30.6 ps at SS. At FF, where it
  was R27's thinnest class at +5.40 ps, it rose to +6.98 ps.
- The worst hold out of the stage (+50.7 ps at SS) now ends at a scan input
  outside the stage, where R27's (+58.5 ps) ended inside it.

The paths that do not touch the stage moved by 6 ps or less. The captured
range to the FIFO was left out of R27's table, and the same script read
+181.7 ps at SS on R27. The only build change between the two runs is
deead6c, which copies the stage's leaf buffer so that each of four drives
ten of its flops by place and stands at their centre. Both runs placed and
routed the new logic afresh on release 1.0's database, so the stage's
wiring differs as well as its clock edge, and we did not separate the two
in these shifts. Every class keeps at least +6.98 ps, above the timing
ECO's 5 ps margin.
