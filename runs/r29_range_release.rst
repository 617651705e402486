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
the ECO made no hold repair there. Not run on R29: the new logic's own path
script of R27.
