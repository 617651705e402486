Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below is a case
that breaks the plan as first written. The table gives the fix now in the
specification and the test or run that covers it. A second set of cases came
from a later reading of the plan (R1 to R6), and two from the first run to
the clock tree (R7, R8), whose fixes changed the clock plan and were read
again in the same way. The clock tree built by our own trunk (run R08) was
read once more, with its run's figures (R9 to R12). The plan of the compact
derivative (release 1.1, a die of at most 53,305 um2) was read in the same
way against the budgets of release 1.0 (C1 to C5), and the plan of the
output range added to release 1.0 as a functional ECO (release 1.2) against
the project's RTL, constraints, ECO scripts and sign-off configuration (E1
to E5). The plan of the 1.15 GHz grade (release 1.3, release 1.0's RTL and
outline at 870 ps) was read against the project's constraints, clock and
ECO scripts, checks and records and the kit's and SRAMs' timing views (F1
to F5). The state column says what has been run. "Open" means
the covering test or run does not exist or has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Three coefficient macros stacked in one column are 499.8 um high in a
       core of about 189 um.
     - Serious
     - The three stand upright side by side at the west edge with one shared
       pin channel, and the solver and splatter front end move under the
       moment row.
     - Floorplan script and the CI floorplan check (positions, orientations,
       inside the core, no overlap); placed layout picture.
     - Floorplan check passed on the placed database of R04 (commit 916b582);
       placement and macro checks passed on the routed database in the
       sign-off run of R07
   * - 2
     - Pair P updates bins 3 and 4, the next pair Q in the same cell bins 2
       and 3. Q's ``b + 1`` matches P's first slot, whose sum Q's ``b``
       replaced one cycle earlier, so bin 3 is written with bin 2's total.
     - Serious
     - The new ``b`` forwards from the held ``b`` or ``b + 1``, the new
       ``b + 1`` only from the held ``b + 1``; otherwise the macro is read.
     - Testbench run ``random`` on case ``random_a`` (guide one bin up and
       down inside a cell), bit-exact; run ``flat`` for same-bin forwarding.
     - Bench and gate-level bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - 3
     - Only the solver cleared a cell, so band 0 of the first frame after reset
       added onto the macros' power-up contents.
     - Serious
     - A touched bit per cell and half; the first update of an untouched cell
       adds to zero and the solver skips untouched cells.
     - Gate-level runs from random and all-ones memory starts; the four-state
       simulation; the reset runs of the testbench followed by a bit-exact
       frame.
     - Passed: bench reset runs and the gate-level bench from three random
       starts and from all ones on the synthesized and final netlists, in
       the sign-off runs of R07, R12 and R17 (RTL of c89cf1c); four-state check on the same RTL
   * - 4
     - At 240 x 60 on a 16 x 9 grid a band has about 1,600 pairs; reading 22
       moments one per slot and 72 multiplies a cell dropped the flat frame
       to 5.8 to 8.8 clocks a pair.
     - Serious
     - A whole cell is read in one slot, untouched cells are skipped, the flat
       measurement uses 60 x 60 cells, and the smallest band at which the
       solver keeps up is stated in the specification.
     - ``FIGURE flat_pair_clocks`` (goal at most 5.0); run ``shortband``.
     - Passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c): 5.00 clocks a
       pair, and the short-band run stalled 15,210 cycles
   * - 5
     - ``rst_n`` falls 300 ps after an edge with ``pair_tvalid`` and
       ``pair_tready`` high; with only synchronous resets the ready stays high
       to the next edge and a pair is accepted while the front end is
       cleared.
     - Serious
     - Each AXI4-Stream ready and valid is the AND of its flip-flop and the
       synchronized reset; ``hreadyout`` is high in reset and no address phase
       is registered then.
     - Testbench reset runs with an assertion that no handshake completes
       while the domain is in reset, and an access in the first cycle after
       each reset.
     - Bench reset runs passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - 6
     - With synchronous resets, a clock gate whose enable resets to 0 passes no
       edge, so flip-flops behind it never take their reset.
     - Serious
     - Every gate is forced open while its domain is in reset, and a reset
       lasts at least four edges.
     - Four-state Icarus simulation (no control output unknown after reset);
       gate-level runs.
     - Passed: four-state check on the RTL of c89cf1c, gate-level bench on
       the synthesized and final netlists in the sign-off run of R07
   * - 7
     - Start and done toggles misfire when one domain is reset alone: a false
       done, a frame nobody started, a lost start, and configuration written
       2.5 ns after start racing the core's capture.
     - Serious
     - Four-phase level request and acknowledge, each domain's reset state
       synchronized into the other, an aborted flag, busy set by the start
       write itself and configuration writes refused from then on.
     - Testbench reset and register runs; the crossings check of the sign-off
       run.
     - Bench and crossings check passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - 8
     - OpenROAD's scan insertion cannot use the kit's scan flip-flops, which
       have only an inverted output and no test description.
     - Serious
     - The project's own script swaps flip-flops to scan flip-flops and
       stitches eight chains by placement.
     - Scan shift simulation through every chain on the final netlist; CI
       floorplan check counting the flip-flops in each chain.
     - Passed: scan shift through all eight chains on the final netlists of
       R07 (16,199 flip-flops) and R12 (16,186); chains counted by the
       floorplan check on every CI run's globally placed database
   * - 9
     - The kit's macro models OR each write into the old word, so no run can
       be bit-exact.
     - Serious
     - The project's own models of both macros with an overwriting write,
       named as the macros' models in every simulation.
     - The testbench and gate-level runs with those models; the model check
       ``check-sram-models``, which writes a word and then its inverse to the
       same address of each model and reads back the second.
     - Bench and gate-level bench passed with the project's models in
       the sign-off runs of R07, R12 and R17 (RTL of c89cf1c). ``check-sram-models``
       passed on both models, and ``check-sram-models-fail`` showed it failing
       on copies with the kit's OR write. CI and ``make signoff`` run it
   * - 10
     - Column sets drawn apart from the bin select send 2,496 bits across the
       slicer band, about 93% of the M4 and M6 tracks.
     - Serious
     - Column sets, bin-select muxes and guide interpolation sit together next
       to the coefficient pins, so about 600 bits travel east.
     - Global-route congestion map and overflow of the first routed run.
     - Passed: global routing of R06c, which R07 continued, ended with no
       overflow (M4 at 10.0% and M6 at 9.2% of their resources), and detailed
       routing of R07 and R12 with no violation. In R12 the overflow that
       global routing removed lay only on the tree builder's rule nets, none
       in the slicer band
   * - 11
     - Luma 1023 gave ``t = 448``, so bin ``b + 1`` reached bin 8.
     - Minor
     - ``t`` saturates at ``64 * (GUIDE_BINS - 1) - 1`` in the splatter, the
       slicer and the model.
     - Cases ``random_a`` and ``white`` (R = G = B = 1023 in both passes).
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - 12
     - About 9,000 scan flip-flops alone take about 3,300 um2, so the cell
       area estimate of 6,000 um2 was low.
     - Minor
     - The estimate is raised and the outline is sized at the first synthesis.
     - First synthesis area report and its run record.
     - Done: record R01 and the floorplan in the specification
   * - 13
     - With the output FIFO empty, ``sliced_tready`` chose between bypass and
       a FIFO write and so enabled 768 storage flip-flops.
     - Minor
     - Every valid pipeline output is written to the FIFO's tail; the ready
       moves only the read pointer, the count and the output register.
     - Placed and signed-off timing of ``sliced_tready``; run with random
       ready patterns.
     - Random ready runs passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c);
       setup met on every path in both modes at SS, TT and FF (worst
       +5.6 ps) on the routed database. The slack of ``sliced_tready`` alone
       was not recorded; it was +21.8 ps after global placement (R03C)
   * - 14
     - 3,600 pairs x 64 x 16,352 exceeds 2^31; a signed accumulator
       overflows.
     - Minor
     - Moments are unsigned and a cell holds at most 4,096 pairs (``CW`` and
       ``CH`` at most 64).
     - Case ``white`` (4,096 pairs at weight 64, largest ``1023 * R'`` sum).
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - R1
     - After an 8-cycle stall of ``sliced_tready`` eight pixels stay queued
       while input and output both move one pixel a clock, so every later
       pixel takes about 22 cycles.
     - Serious
     - The block counts pixels held from input to output, and ``pixel_tready``
       is granted only while that count stays at 20 or less.
     - Backpressure run asserting at most 20 pixels held and the latency bound
       after a stall.
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c), at most 20
       pixels held
   * - R2
     - A dark flat cell (input 5, output 10, 3,600 pairs at weight 62) rounds
       ``R * R`` to 0 and gives a negative last pivot at ``L = 2^16``.
     - Serious
     - ``L`` is at least ``rnd(M[9], 12) + 1``, which exceeds the worst
       rounding error of ``2 N`` in spectral norm.
     - Model test of the dark flat cell with and without the bound; case
       ``random_b`` bit-exact.
     - Model test passed (commit 0b5596c); bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - R3
     - A core reset of four edges during a frame ends before the fabric side
       drops the request, so the core sees a rise and starts a frame that
       software sees as aborted.
     - Serious
     - The core's request synchronizer and edge flip-flop reset to 1, so a
       frame starts only on a request seen low after the reset.
     - Reset run with a four-edge core reset while the request is high.
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - R4
     - A fabric reset during a frame clears busy, so a second start collides
       with the running frame.
     - Serious
     - The core's active level is synchronized into ``hclk`` by flip-flops that
       reset to 1; busy stays high and writes are refused until it falls.
     - Fabric reset run: ``BUSY`` and refused writes during the old frame.
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - R5
     - The first AHB transfer in the cycle after ``hresetn`` rises is
       acknowledged while the internal synchronized reset still holds the
       registers, so the write is lost.
     - Serious
     - The address-phase registers reset from ``hresetn`` directly, and
       ``hreadyout`` stays low in the data phase until the internal reset has
       ended.
     - Fabric reset run with a write in the first cycle after the reset.
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - R6
     - After a core reset in mid-pass the source keeps sending its old frame,
       and a counter-based sequencer takes the remainder as the top of the new
       frame.
     - Serious
     - After each start every input pass discards transfers until one has
       ``tuser`` set.
     - Core reset runs in both passes with the source continuing its frame,
       then a bit-exact frame.
     - Bench passed in the sign-off runs of R07, R12 and R17 (RTL of c89cf1c)
   * - R7
     - With the unit gates behind the pass gates and synthesized gates behind
       both, a solver register sits behind three gates and three trees
       (850 ps from ``clk`` at SS before balancing), and the builder pads
       every shallower branch to it (run R05).
     - Serious
     - Every gate takes the ungated ``clk``. Unit gates AND the pass enable
       into their own, and the flow moves synthesized gates ahead of the
       gate they fall behind in the same way.
     - Clock-tree run with the block check's insertion and skew bars;
       equivalence of the final netlist; bench.
     - Passed: bench, gate-level bench and equivalence pass on the routed
       R07, R12 and R13 databases. R13's registers arrive 290.2 to 355.9 ps
       from ``clk`` at SS on sign-off's extraction, a spread of 65.7 ps, and
       ``make check-block`` passes (run R13; R12 missed with 136.7 ps)
   * - R8
     - The core reset's first synchronizer stage drives both the last stage
       and the port-gate copy. A first stage that drives two flops is not a
       synchronizer that the crossings check accepts (run R05).
     - Minor
     - The port-gate copy is a two-flop synchronizer of its own. The two
       chains may now release one edge apart, which is harmless because no
       ready or valid can rise before a frame starts, and a start takes more
       than two cycles to cross.
     - Crossings check of the sign-off run; reset runs of the bench; the
       reset release check, which holds one chain an edge longer than the
       other, in both orders, during the bench's core reset runs.
     - Crossings and bench passed (routed R07 and R12 databases, RTL of
       c89cf1c).
       Reset release check passed in both orders on the RTL of c89cf1c; CI
       and ``make signoff`` run it (``make check-reset-release``)
   * - R9
     - The trunk is not four levels deep everywhere. The tree builder's
       clock-net repair split the 300 um root net with three buffers, so
       sinks pass 0, 1 or 2 extra buffers; the north-west branch holds the
       latest pin (393.1 ps at SS on placement parasitics, bar 377.2 ps) and
       the pair input registers.
     - Serious
     - Equal arms from the root, each with one repeater, kept from the
       clock-net repair, and a trunk depth report that fails on unequal
       depths.
     - Clock-tree stage of the next run, with ``make check-block``.
     - Fixed in the scripts. R12 and R13 routed the tree with equal arms;
       R12's latest pins hung on a leaf net, not on the trunk, and R13
       meets the block check's bars (runs R12 and R13).
   * - R10
     - The timed-path skew row of the block check takes
       ``report_clock_skew -setup``, which includes the clock-gating checks.
       A gate's clock pin is about 110 ps ahead of its registers by design,
       so the row reads 147.3 ps at SS (94.3 ps allowed) while the arrivals
       spread 95.7 ps.
     - Serious
     - The row is judged only when the report's worst pair ends at a
       register. When it ends at a clock gate the row is printed for
       information, the registers are judged by the spread of all their
       arrivals, and the gate enables by their slack.
     - ``make check-block`` on the clock-tree database of R11 (e7).
     - Fixed. On e7 the worst pair ends at the gate ``_103856_/CLK``
       (124.5 ps); the spread is 59.8 ps against 94.3 ps. Holding the gates'
       CLK to ENA arcs off with ``set_disable_timing`` left the figure
       unchanged, and disabling the ENA pins crashed the report.
   * - R11
     - Clones of one gate differ in size (2 to 5 registers beside 32 to 64),
       so neighbours 8 um apart get subtrees of different depth. In R08's
       tree, ``u_splat.g_product[7].g_serial.high[0]`` and ``high[6]`` are
       clocked 127.8 ps apart for hold at SS.
     - Minor
     - Groups under about 16 registers join their nearest sibling, or every
       clone of one gate gets the same depth.
     - Hold at FF in the sign-off run; ``report_clock_skew -hold`` at the
       clock-tree stage.
     - Covered by hold repair. Merging the small groups (run R11) made the
       merged clones wider than 40 um and moved the latest pins out by
       29 ps, so it was taken out again. R17's sign-off run meets hold at
       SS and FF in both modes (+1.79 ps worst, at FF on an input path).
   * - R12
     - The coefficient SRAMs are clocked from the ungated ``clk``, so they
       get no gate clone and are the earliest pins (190.8 ps at FF); the plan
       said every SRAM gets one.
     - Minor
     - The plan says so, and the early SRAMs get delay chains ahead of their
       clock buffers like any early leaf.
     - Specification; ``make check-block``.
     - Plan corrected; the chains are in the scripts, tried on R11's
       placement (``runs/r11_fixed_synthesis.rst``).
   * - C1
     - Macros and halos keep their size, so 20% off the die is 31% off the
       rows. At 272.16 x 194.4 um the cells with one-site padding fill
       about 61% of the rows at global placement and 65% routed (42% and
       44% in release 1.0), above the ``PLACE_DENSITY`` of 0.60.
     - Serious
     - The floorplan record gives the row density with and without the
       padding for each outline, and the derivative sets its own density
       (0.72, 7 points above the placer's own 65%).
     - Floorplan record R18; runs R18 to R20.
     - Answered. A placed at 64.9% of the placer's figure under 0.72 and
       routed with no violation (R18). C, two steps smaller at 0.78,
       stopped in global routing (R20). B without the padding routed worse
       (R19). D, one step under A at 0.75, passed global routing with
       setup -1.36 ps and was not run in full (R23).
   * - C2
     - ``check_block.tcl`` holds a starting utilization of 52.5 to 53.5%
       and release 1.0's die, and the floorplan check 50 to 60% placed,
       which no compact outline can pass.
     - Serious
     - The 53% start and the frozen outline belong to release 1.0. Each
       configuration file states its own outline and bands, with no
       default; a check given a file without them fails.
     - ``make check-block`` and ``check-floorplan`` for each
       configuration; ``make check-config-cross`` in CI.
     - Passed. Each configuration's checks reject the other's database
       (outline and starting utilization), and a file without its band or
       outline fails (R21).
   * - C3
     - The checks and make files that both releases share change, and a
       database checksum cannot show that they still hold release 1.0.
     - Serious
     - The checks and failure tests of 6137e88 and of the new commit are
       run on release 1.0's databases, and a changed flow file is shown not
       to move release 1.0's database.
     - Run R21.
     - Passed. The tables agree apart from run time, and the floorplan,
       global and detailed placement DEFs equal R17's byte for byte (R21).
   * - C4
     - Global routing showed no overflow from R05 on while detailed
       routing took 14 min to 3 h 12 min, and hold at FF reads 3.7 ps
       optimistic on global-route parasitics, more than R17's margin.
     - Serious
     - Candidates are judged after global routing and after two
       iterations of detailed routing (violations by kind and place,
       against R13's 20,314 and 1,832), and the chosen one's hold is read
       on sign-off's extraction before sign-off.
     - Runs R18 to R20 and R23.
     - Answered. A: 21,721 and 1,874 violations, routed in 14 min; B:
       22,233 and 2,449; D: 21,671 and 2,114; C stopped in global
       routing. A's ECO read hold at
       -3.21 ps on sign-off's extraction and repaired it by 42 swaps
       (R18).
   * - C5
     - The moment row stays on the north edge and the pair inputs still
       cross it, so the moment read data (+4.09 ps setup at SS in R17) and
       ``pair_tdata[41]`` (+1.79 ps hold at FF) keep their lengths while
       the room under the row shrinks.
     - Serious
     - Both path groups are compared with R17's at every stage; the levers
       are placement under the row, the tree and the threshold swaps.
     - Runs R18 and R19.
     - Answered. On sign-off's extraction R18's moment read data sets up
       by +13.5 ps at SS (R17 +4.09 ps) and ``pair_tdata[41]`` holds by
       +32.0 ps at FF (R17 +1.79 ps); the block's worst paths are now
       elsewhere (+5.80 ps setup, +5.06 ps hold). Global routing read
       +0.47 ps and +11.4 ps for the two groups (R18, R19).
   * - E1
     - The design description lists twelve bench runs, the most that
       sign-off allows, and all must finish within 40 s; a thirteenth run
       for the range cases fails ``design``.
     - Serious
     - The range cases go into the runs ``registers``, ``core_reset``,
       ``fabric_reset`` and two random runs, and the total time is
       measured.
     - The patched bench in CI (``make range-function``) and the sign-off
       run's ``design`` and ``bench``.
     - Passed. The twelve runs carry the range cases; in R27's sign-off
       run they took 2.41 s of simulation together (R17: 2.43 s), and
       ``design`` and ``bench`` passed.
   * - E2
     - The apply stage and the output FIFO are clocked by clones of the
       slicer's clock gate, which is closed when ``START`` captures the
       configuration, so a captured copy on a nearby leaf keeps 0..1023
       and ``equiv`` fails on twenty registers.
     - Serious
     - The captured range sits in the crossing block beside
       ``cfg_lambda`` on the ungated clock, on the leaves of the other
       captured registers with their balance pads. The added stage goes on
       a clone of the slicer's gate within the clone step's caps.
     - The range slice passes at gate level, ``equiv``, and the spread in
       ``check-block``.
     - Passed. ``equiv`` passes on the functional ECO's netlist and on the
       final one, the range slice passes pass at gate level, and the clk
       spread is 65.6 ps at SS (R27).
   * - E3
     - The ECO router also rips up held nets with M1 or M2 shapes over a
       new cell (R13: 292 routed for 134 changed), and the timing ECO
       removes all filler, so goals set from the resynthesis alone fail
       ``frozen``.
     - Serious
     - ``cells_added`` and ``nets_rerouted`` are derived from the scripts'
       own counts in the plan record before the run; ``cells_moved`` is 0
       with every cell of release 1.0 locked, resized ones too.
     - The frozen check's figures against the goals.
     - Passed. Goals in the plan record (R25); the frozen check counts no
       filler. R27: 701 cells added (goal 800), none moved, 2,051 nets
       routed again (goal 2,600).
   * - E4
     - Only the register's write check prevents ``LOW`` > ``HIGH``; the
       captured copy can still hold it after a scan shift, and ``equiv``
       compares such states. With 900..100 and a value of 500 one clamp
       order gives 100, the other 900.
     - Serious
     - One order everywhere: raise to ``LOW``, then limit to ``HIGH``, so
       ``LOW`` > ``HIGH`` gives ``HIGH``. The comparison registers of the
       added stage are in the RTL patch under the ECO's names.
     - ``equiv`` on the functional ECO's netlist before the timing ECO.
     - Passed on the functional netlists of R26 and R27 and on R27's final
       netlist. The bench cannot load ``LOW`` > ``HIGH`` into the captured
       copy, so only ``equiv`` covers the order there (listed in the
       README).
   * - E5
     - A configuration must include the locked limits of its own name, so
       an ECO configuration that includes ``bgu.limits.toml`` fails
       ``lock``.
     - Minor
     - ``bgu_range.limits.toml`` is locked with the limits of ``bgu``, and
       the configuration is named ``bgu_range``.
     - ``signoff lock`` and the sign-off run's ``lock``.
     - ``signoff lock`` passes in the project folder; the sign-off run's
       ``lock`` had no locked copy to compare with in R27's clone.
   * - F1
     - The ``macro_data`` flops that capture the moment read data also
       drive the SRAM's ``wd_in`` (50 ps hold on a typical-only view) and a
       scan input. An SLVT capture flop gains about 13.5 ps of setup and
       loses about 9 ps of hold on ``wd_in``, which the timing ECO's 5 ps
       hold margin refuses. The solver's write registers into the
       coefficient SRAMs stand the same way.
     - Serious
     - Hold at FF on the SRAM inputs is planned first (delay on the
       ``wd_in`` and scan branches by the flow's hold repair, which carry
       no setup path of the accumulate), then the capture flops are
       swapped. The plan record counts them (232 failing at 870 ps, 222
       LVT and 10 RVT).
     - Sign-off hold at FF on the SRAM pins and setup of the accumulate
       at SS.
     - Passed in R35 and R36: the flow's hold repair and the ECO's threshold swaps
       held the SRAM inputs (worst +0.32 ps at FF on a coefficient SRAM's
       ``wd_in``, an estimate) while the accumulate met setup by +2.18 ps
       at SS. R34 had missed that pin by 1.35 ps, because the ECO's hold
       repair took its buffer out again (fixed in 85047bd).
   * - F2
     - Only an earlier SRAM clock helps the read path, and the SRAM
       outputs hold by about 180 ps at FF, so a skew bound "within the
       hold margin" allows almost any skew. The insertion and spread bars
       bind first (no pin before 261 ps at the grade's bars), and the
       SRAM's own input pins lose what the clock gains.
     - Serious
     - Skew, if used, moves SRAM clocks earlier within both bars and the
       input pins' setup. The plan record gives the pins' arrivals and
       ``ce_in``'s +14.5 ps at 870 ps, which bounds any advance; R32 uses
       no skew.
     - ``check-block`` and sign-off setup at the SRAM pins.
     - Passed without skew in R35 and R36: setup at the SRAM input pins and at the
       accumulate is met at SS, and ``check-block`` passes the spread
       (53.3 ps against 87).
   * - F3
     - R17's latest clk pin is 355.9 ps at SS against the grade's 348 ps,
       and ``check-block`` read release 1.0's SDC by a fixed path, so it
       would have judged the grade against 377.2 and 94.3 ps and passed.
     - Serious
     - ``check-block`` takes the SDC and the period from the
       configuration. The tree
       gets smaller gate clones and lighter trunk taps in the grade's
       configuration (R30: the latest pin 30.6 ps earlier on R17's
       placement).
     - ``make check-block-grade-fail`` (R17's database must fail the
       grade's insertion bar and only that) and ``check-block`` on the
       grade's database.
     - Passed. The failure test fails R17's database on the insertion row
       alone (355.9 ps against 348.0), and the grade's database passes at
       323.4 ps (R34, R35, R36).
   * - F4
     - The design description gives ``clk`` 0.943 ns, the bench runs at
       it, and sign-off's power item needs the main clock within 1% of the
       SDC's period.
     - Serious
     - The grade's design description is release 1.0's with ``clk`` at
       0.870 ns, made by make under ``build/fast`` and named by
       ``signoff/bgu_fast.toml``. Power is expected near 61.9 x 943 / 870
       = 67 mW, IR near 0.92%.
     - Sign-off's ``power``, ``ir`` and ``bench`` on ``bgu_fast``.
     - Passed in R35 and R36: ``bench`` and ``gatesim`` at 0.870 ns, ``power``
       68.2 mW, ``ir`` 0.87% (estimates).
   * - F5
     - At 870 ps the top keeps 565.5 ps on the east link (47.5 ps less),
       391.5 ps on the west and 348 ps on the north, and the east link is
       set mostly by wire across the die.
     - Serious
     - The integration notes give each edge's outside budget at both
       grades and flag the east link for re-timing at the top.
     - The integration notes.
     - Done (integration notes, release 1.3).
