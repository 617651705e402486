Units and their interfaces
==========================

The top ``bgu`` connects the units below. All signals are in the ``clk``
domain unless the table says ``hclk``. Resets named ``rst_n`` inside a unit
are the synchronized reset of its domain, used synchronously except where an
output port is the AND of a flip-flop and this reset. ``GUIDE_BINS`` is a
parameter of ``bgu`` (6 to 8, default 6) passed to every unit that needs it.

Hierarchy
---------

=======================  ======================  ==========================================
instance                 module                  clock
=======================  ======================  ==========================================
``u_core_reset``         ``bgu_reset_sync``      ``clk``
``u_fabric_reset``       ``bgu_reset_sync``      ``hclk``
``u_regs``               ``bgu_ahb_regs``        ``hclk``
``u_cdc``                ``bgu_cdc``             ``hclk`` and ``clk``
``u_ctrl``               ``bgu_ctrl``            ``clk``
``u_lowres_gate``        ``bgu_clock_gate``      ``clk`` to ``clk_lowres``
``u_slice_gate``         ``bgu_clock_gate``      ``clk`` to ``clk_slice``
``u_splat``              ``bgu_splat_front``     ``clk_lowres``
``u_moments``            ``bgu_moment_store``    ``clk_lowres``, six ``bgu_moment_slice``
                                                 each with one ``bgu_sram_moment``
``u_solver``             ``bgu_solver``          ``clk_lowres``, with ``bgu_recip`` and a
                                                 datapath clock gate on ``clk``
``u_coefs``              ``bgu_coef_store``      ``clk``, three ``bgu_sram_coef``
``u_slicer``             ``bgu_slicer``          ``clk_slice``, with ``bgu_slice_guide``,
                                                 ``bgu_slice_columns``, ``bgu_slice_interp``,
                                                 ``bgu_slice_apply``, ``bgu_out_fifo``,
                                                 three column-set gates on ``clk``
=======================  ======================  ==========================================

Configuration bus
-----------------

``bgu_cdc`` captures the configuration in ``clk`` when a frame starts and
holds it until the next start. The same names are used on the ``hclk`` side
with the suffix ``_h``.

===================  =====  ======================================
signal               width  register field
===================  =====  ======================================
``cfg_grid_cols``    5      ``GRID.GX``
``cfg_grid_rows``    4      ``GRID.GY``
``cfg_cell_w``       7      ``CELL.CW``
``cfg_cell_h``       7      ``CELL.CH``
``cfg_fcell_w``      10     ``FCELL.FW``
``cfg_fcell_h``      10     ``FCELL.FH``
``cfg_x_recip``      18     ``X_RECIP``
``cfg_y_recip``      24     ``Y_RECIP``
``cfg_lambda``       24     ``LAMBDA``
===================  =====  ======================================

Sequencer and clock gates
-------------------------

``bgu_ctrl`` runs the passes.

==================  ===  ==================================================
signal              dir  meaning
==================  ===  ==================================================
``frame_start``     in   pulse from ``bgu_cdc``, configuration valid
``lowres_done``     in   pulse from the solver: last band written
``slice_done``      in   pulse from the slicer: last pixel accepted at the east port
``lowres_start``    out  pulse, one cycle after ``lowres_en`` rises
``slice_start``     out  pulse, one cycle after ``slice_en`` rises
``lowres_en``       out  level, enable of ``u_lowres_gate``
``slice_en``        out  level, enable of ``u_slice_gate``
``frame_active``    out  level, high from ``frame_start`` to ``frame_done``
``frame_done``      out  pulse at the end of the slice pass
==================  ===  ==================================================

Each gate's enable is ``en | ~rst_n`` so that the gated flip-flops take their
reset, and its test enable is ``scan_en``. A start pulse is registered in
``clk`` in the cycle after its enable rose, so the gated clock has an edge
that captures it.

Start handshake
---------------

``bgu_cdc`` carries the start as a four-phase level request and acknowledge.
The fabric side raises ``req`` on an accepted ``START``. The core sees the
synchronized ``req`` rise (its synchronizer and edge flip-flop reset to 1),
captures the configuration and pulses ``frame_start``. At ``frame_done`` the
core raises ``ack`` if it still sees ``req`` high, and holds it until it sees
``req`` low. The fabric side drops ``req`` when it sees ``ack`` high, and
reports the frame done when it then sees ``ack`` low, in the cycle in which
``busy_h`` falls, so that a ``START`` written right after ``DONE`` is
accepted. Two more
levels cross into ``hclk``: the core's reset state and ``frame_active``, each
through a synchronizer that resets to 1.

===================  ====  =====  ================================================
signal               dir   clock  meaning
===================  ====  =====  ================================================
``start_accept``     in    hclk   pulse from ``bgu_ahb_regs``: a ``START`` was accepted
``busy_h``           out   hclk   request, acknowledge or core activity pending
``core_reset_h``     out   hclk   synchronized core reset state
``done_h``           out   hclk   pulse: a started frame finished
``aborted_h``        out   hclk   pulse: a started frame ended by a core reset
``frame_start``      out   clk    pulse to ``bgu_ctrl``
``frame_active``     in    clk    from ``bgu_ctrl``
``frame_done``       in    clk    from ``bgu_ctrl``
===================  ====  =====  ================================================

Splatter to moment store
------------------------

``bgu_splat_front`` counts pairs, forms the products and sends one update a
pair. Both units follow the store's free-running five-phase round. The pair
reaches the store two rounds after it was accepted. ``pair_tready`` is high
only in phase 1, so at most one pair is taken a round.

=======================  ========  =====  ==============================================
signal                   from      width  meaning and timing
=======================  ========  =====  ==============================================
``round_phase``          store     5      one-hot phase: 0 read ``b``, 1 read ``b + 1``
                                          and add ``b``, 2 write ``b`` and add ``b + 1``,
                                          3 write ``b + 1``, 4 solver slot
``store_hold``           store     1      a finished band waits for the solver to
                                          release the other half; the splatter stops
                                          for whole rounds
``update_valid``         splatter  1      the next round carries a pair; loaded at the
                                          end of phase 4 with the fields below
``update_column``        splatter  4      grid column
``update_bin``           splatter  3      bin ``b``
``update_row``           splatter  4      grid row (band)
``update_band_end``      splatter  1      last pair of the band
``update_frame_end``     splatter  1      last pair of the frame
``update_increment``     splatter  440    moment ``k`` in bits ``[20k + 19 : 20k]``:
                                          ``(64 - w) * p`` in phase 1, ``w * p`` in
                                          phase 2
=======================  ========  =====  ==============================================

The solver is granted the port in phase 4 of every round, and in every phase
of a round that carries no pair.

Moment store to solver
----------------------

=====================  ===  =====  ==============================================
signal                 dir  width  meaning
=====================  ===  =====  ==============================================
``band_valid``         out  1      a finished half is owned by the solver
``band_row``           out  4      its grid row
``band_last``          out  1      it is the frame's last band
``band_touched``       out  128    its touched bits, index ``{column, bin}``
``band_release``       in   1      pulse: the solver has finished the half
``cell_req``           in   1      the solver asks for a cell
``cell_addr``          in   7      ``{column, bin}`` in the solver's half
``cell_grant``         out  1      the request was taken in this cycle
``cell_valid``         out  1      read data valid (the cycle after the grant)
``cell_data``          out  704    moment ``k`` in bits ``[32k + 31 : 32k]``
=====================  ===  =====  ==============================================

``band_valid`` and the other band outputs hold until the cycle after
``band_release``. ``cell_req`` holds with a stable address until granted.

Solver and slicer to coefficient store
--------------------------------------

=====================  ===  =====  ==============================================
signal                 dir  width  meaning
=====================  ===  =====  ==============================================
``coef_we``            in   1      write all three macros (solver)
``coef_waddr``         in   11     word address
``coef_wdata``         in   117    ``{channel 2, channel 1, channel 0}``, 39 bits each
``coef_re``            in   1      read all three macros (slicer)
``coef_raddr``         in   11     word address
``coef_rdata``         out  117    read data, valid the cycle after ``coef_re``
=====================  ===  =====  ==============================================

The two never act in the same cycle. ``bgu_solver`` pulses ``lowres_done``
after the last band's last word is written.

Solver timing
-------------

The solver's last step on a touched cell comes 197 cycles after the cell's
read, and an untouched cell takes 4 cycles. The next read can follow one
cycle later, but while pairs flow the solver is granted the port only in
phase 4, so a touched cell then takes 200 cycles. A touched cell that follows
untouched ones can wait up to 4 more cycles for its read slot. The first read
of a band comes 6 cycles after the write of the band's last pair, the half is
released 200 cycles after the last read, and the solver looks at
``band_valid`` again two cycles after ``band_release``. With every cell
touched, the solver keeps up with five clocks per pair when a band of ``P``
pairs meets ``5P >= GX * GUIDE_BINS * 200 + 6``: 3,842 pairs at ``GX = 16``
and 6 bins, and 5,122 at 8. The product target's band holds 57,600 pairs.
``bgu_recip`` returns its result 10 cycles after ``start``.

The solver uses one 32 x 32 signed multiplier (radix-4 Booth rows and a
carry-save tree) for every step. A result can feed the next step 8 cycles
after issue.

Slicer
------

``bgu_slicer`` takes ``slice_start``, the configuration, ``pixel_*``,
``sliced_*``, the coefficient read port and ``scan_en`` (for its column-set
gates), and pulses ``slice_done``.

Memory wrappers
---------------

``bgu_sram_moment`` and ``bgu_sram_coef`` have the kit macro's ports
(``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) and
instantiate ``fakeram_256x128`` and ``fakeram7_2048x39``. The project's own
models of both macros (``tb/models/``) have the same ports and read timing
with an overwriting write, and are named as the macros' models in every
simulation. Read data is valid in the cycle after the edge that took
``ce_in`` with ``we_in`` low. The design uses it only in that cycle.
