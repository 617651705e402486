Assemblage-BGU specification
============================

Assemblage-BGU is the bilateral guided upsampling engine of the camera ISP.
For every frame it fits a 3x4 affine colour model to each cell of a grid of
up to 16 x 9 cells and ``GUIDE_BINS`` guide bins (6 in this build, chosen
from the 6 to 8 that the requirements allow because the first synthesis came
out far above the planned cell count), from a low-resolution
stream of input and output pairs, and then applies the interpolated models to
the full-resolution frame at one pixel per clock. The block is one hardened
partition, ``bgu``, closed flat on ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C).

The ports, the registers and the outcome of every request that can meet
another are given in the interface specification (``doc/interface.rst``).
This document gives the arithmetic, the units, the frame sequence, the
resets, the floorplan and the clocking. The arithmetic is bit-exact: the
reference model in ``model/`` computes the same integers, and the testbench
compares every output pixel against it.

Frame sequence
--------------

A frame runs in two passes, started by one write of ``CTRL.START``.

#. The low-resolution pass accepts pairs on ``pair_*``. The splatter derives a
   guide bin and weight from the input luma, forms 22 moment products and adds
   them into the moment store, one grid row (a band) at a time. When a band
   ends, the two halves of the moment store swap, and the solver solves the
   finished band while the next one is accumulated.
#. After the last band has been solved, the slice pass accepts full-resolution
   pixels on ``pixel_*`` and streams sliced pixels on ``sliced_*``.
#. When the last sliced pixel has been accepted at the east port, the frame is
   done. ``IRQ_STATUS.DONE`` is set and ``STATUS.BUSY`` falls.

The passes never overlap, so the coefficient grid is single-buffered. The
splatter, moment store and solver are clock-gated during the slice pass and
the slicer during the low-resolution pass.

Each input pass discards transfers until one arrives with ``tuser`` set, and
counts the frame from that transfer. A source that was interrupted by a core
reset is therefore realigned by the first frame start it sends.

Grid and frame sizes
--------------------

The grid has ``GX`` columns and ``GY`` rows (registers ``GRID``). A
low-resolution cell is ``CW`` x ``CH`` pairs and a full-resolution cell
``FW`` x ``FH`` pixels (registers ``CELL`` and ``FCELL``). The frame sizes
follow:

======================  =================  ==========================
frame                   width              height
======================  =================  ==========================
low resolution (pairs)  ``GX * CW``        ``GY * CH``
full resolution         ``GX * FW``        ``GY * FH``
======================  =================  ==========================

The product target is ``GX = 16``, ``GY = 9``, ``CW = CH = 60`` and
``FW = FH = 240``, which gives 960 x 540 pairs and 3840 x 2160 pixels.

=========  ================  ===================================================
field      range             reason
=========  ================  ===================================================
``GX``     1 to 16           four column bits in the moment and coefficient address
``GY``     1 to 9            the coefficient store holds 9 grid rows
``CW``     1 to 64           with ``CH`` at most 64, a cell has at most 4,096 pairs
``CH``     1 to 64           so that a full cell at the largest weight fits 32 bits
``FW``     48 to 1023        a cell of 48 pixels or more lets the slicer load the
                             next column set while the current cell is sliced
``FH``     1 to 1023
=========  ================  ===================================================

Formats and rounding
--------------------

Pixels and pairs carry 10-bit unsigned channels. All arithmetic is on
integers. Two helpers are used throughout::

    rnd(v, s) = v                              if s == 0
              = floor((v + 2^(s-1)) / 2^s)     if s > 0     (round half up, also for v < 0)
    sat(v, n) = min(max(v, -2^(n-1)), 2^(n-1) - 1)

Every rounding in the block is ``rnd``. In the formulas, ``>>`` is a plain
right shift (floor) and ``&`` selects bits, and a rounding constant written
before ``>>`` is part of the formula. Coefficients are 13-bit two's
complement: gains are s2.10 (1.0 is 1024) and offsets are s10.2 (one code is
4).

Luma and guide
~~~~~~~~~~~~~~

The splatter and the slicer use the same rule on input RGB::

    Y = (77*R + 150*G + 29*B + 128) >> 8                 0 to 1023
    t = min((Y * (GUIDE_BINS - 1) + 8) >> 4, 64 * (GUIDE_BINS - 1) - 1)
    b = t >> 6                                            0 to GUIDE_BINS - 2
    w = t & 63                                            guide weight of bin b + 1

Bin ``b`` carries weight ``64 - w`` (1 to 64) and bin ``b + 1`` weight ``w``
(0 to 63). The saturation keeps ``b + 1`` inside the bins for luma 1023.

Moments
-------

For a pair with input ``x = [R, G, B, 1023]`` and output ``y = [R', G', B']``,
the 22 products are rounded to 14 bits (at most 16,352)::

    p(i, j) = rnd(x[i] * x[j], 6)          i <= j, ten products
    q(i, c) = rnd(x[i] * y[c], 6)          i = 0..3, c = 0..2, twelve products

Moment ``k`` of a cell is the sum over its pairs of the product times the bin
weight: ``(64 - w) * product`` for bin ``b`` and ``w * product`` for bin
``b + 1``. Each increment is at most 1,046,528 (20 bits). Moments are
unsigned 32-bit sums. A cell of 4,096 pairs at weight 64 sums to at most
4,286,578,688, so no moment overflows.

=====  ==================  =====  ==================
index  product             index  product
=====  ==================  =====  ==================
0      ``R * R``           11     ``R * G'``
1      ``R * G``           12     ``R * B'``
2      ``R * B``           13     ``G * R'``
3      ``R * 1023``        14     ``G * G'``
4      ``G * G``           15     ``G * B'``
5      ``G * B``           16     ``B * R'``
6      ``G * 1023``        17     ``B * G'``
7      ``B * B``           18     ``B * B'``
8      ``B * 1023``        19     ``1023 * R'``
9      ``1023 * 1023``     20     ``1023 * G'``
10     ``R * R'``          21     ``1023 * B'``
=====  ==================  =====  ==================

Moment store
------------

The moment store holds two halves of one band: ``16`` columns by
``GUIDE_BINS`` bins of 22 moments each (704 bits a cell). It is built from six
``fakeram_256x128`` macros behind ``bgu_sram_moment``. All six are addressed
together with ``{half, column[3:0], bin[2:0]}``. Macros 0 to 3 hold moments
``4s`` to ``4s + 3`` and macros 4 and 5 hold moments 16 to 18 and 19 to 21.
Moment ``4s + j`` lies in bits ``[32j + 31 : 32j]`` of its word, and the top
32 bits of macros 4 and 5 are written as zero.

The accumulate round
~~~~~~~~~~~~~~~~~~~~

The macros have one port, which runs a fixed round of five cycles during the
low-resolution pass: read bin ``b``, read bin ``b + 1``, write ``b``, write
``b + 1``, and one solver slot. A pair is taken at most once per round, so the
splatter sustains five clocks per pair.

Read data passes from the macro through the forward mux and a 32-bit adder
into the slot's sum register, and the write in the next phase stores that
register. This path closes in one cycle and is never pipelined, because the
next pair may update the same cell.

Each slice holds the last sum of both slots with the address it was written
to. An update whose address matches a held sum skips the read and adds to the
held sum instead:

* the new ``b`` may take the held ``b`` or the held ``b + 1``;
* the new ``b + 1`` may take only the held ``b + 1``.

When the new ``b + 1`` equals the old ``b`` (the guide fell by one bin), the
held sum has already been replaced by the new ``b`` one cycle earlier, so the
macro is read. It is current because every round writes both bins. A flat
frame therefore reads the macros only when a pair enters a new cell, and every
other pair uses the forward path.

Touched bits
~~~~~~~~~~~~

Each half keeps one touched bit for each of its 128 cells. The bits of a half
are cleared after reset and whenever the half is handed to the splatter. The
first update of an untouched cell adds to zero instead of the read data, so
the macros are never cleared and their power-up contents are never used. An
update with weight 0 still writes and still sets the touched bit. A held sum
is forwarded only from the current band, so nothing crosses a swap.

Band swap
~~~~~~~~~

After the last pair of a band has been written, the splatter's half is handed
to the solver together with its grid row and touched bits. If the solver still
holds the other half, the splatter waits. A pair reaches the store two rounds
after it is accepted, so the port has by then taken up to two pairs of the
next band, which wait in the splatter. ``pair_tready`` then stays low until
the solver releases the half, and no pair is lost. After the last band of the
frame the solver may use every phase of the round.

Solver
------

The solver takes one finished half at a time. It reads each touched cell whole
(704 bits) in one solver slot, solves it and writes its coefficients. An
untouched cell is not read and gets the prior model: unit gain on its own
channel, zero on the others and a zero offset. A cell is processed in the
order of column (0 to ``GX - 1``) and, inside a column, of bin. Columns from
``GX`` on are neither read nor solved.

System and regularization
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``M[k]`` the cell's moments and ``LAMBDA`` the register value::

    L = max(LAMBDA, rnd(M[9], 12) + 1)
    A[i][j] = M[index(i, j)] + (L if i == j else 0)         i, j = 0..3, symmetric
    B[c][i] = M[10 + 3*i + c] + (L if i == c else 0)        c = 0..2, i = 0..3

``index(i, j)`` is the moment of ``x[i] * x[j]`` from the table above. Each
rounded product is off by at most half a unit, so the rounded matrix differs
from the exact one by at most ``2 N`` in spectral norm, where ``N`` is the
cell's weight sum. ``M[9]`` is about ``16,352 N``, so the lower bound on ``L``
keeps ``A`` positive definite in every cell, including dark flat ones where
the rounded moments alone would give a negative pivot or saturated
coefficients.

Every entry of ``A`` and ``B`` is at most ``A[3][3]``. The system is
normalized so that ``A[3][3]`` fits 20 bits, then scaled to 10 fraction
bits::

    e = bit length of A[3][3]
    s = max(0, e - 20)
    N[i][j]  = rnd(A[i][j], s) * 2^10
    NB[c][i] = rnd(B[c][i], s) * 2^10

Number formats
~~~~~~~~~~~~~~

=========  ===========================  ==============================================
value      format                       held in
=========  ===========================  ==============================================
N, U, D,   signed 32 bits, 10 fraction  normalized matrix, off-diagonal products,
NB, Z                                   pivots, forward-substituted right-hand sides
Lf, Y, X   signed 32 bits, 24 fraction  factor entries, divided and final solutions
R          unsigned 25 bits, 24         reciprocal mantissa, with its exponent P
           fraction
=========  ===========================  ==============================================

Every value in the table is saturated to 32 bits with ``sat(v, 32)`` when it is
stored. A sum of several rounded products is formed exactly and saturated once.

Reciprocal
~~~~~~~~~~

``bgu_recip`` returns ``(R, P)`` for a pivot ``D`` (at least 1,024). It is the
only divider::

    p = bit length of D - 1
    m = D * 2^(23 - p)                 if p <= 23
      = rnd(D, p - 23)                 if p > 23
    if m == 2^24:  m = 2^23, p = p + 1
    i  = (m >> 15) & 255
    r0 = T[i]
    e  = 2^40 - m * r0
    r1 = rnd(r0 * rnd(e, 16), 15)
    R = r1, P = p

The seed table holds ``T[i] = floor(2^25 / (513 + 2i) + 1/2)``, which is
``2^16`` over the centre of the mantissa interval ``i``; ``T[0]`` is 65,408
and ``T[255]`` is 32,800. ``R`` is about ``2^47 / m``, so ``X / D`` with ``X``
in 10 fraction bits is ``rnd(X * R, P)`` in 24 fraction bits.

Factorization and solution
~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver factors ``A = L D L^T`` with ``U[i][j] = Lf[i][j] * D[j]`` and
solves three right-hand sides. All index ranges are in increasing order::

    for j in 0..3:
        D[j] = sat(N[j][j] - sum(rnd(Lf[j][k] * U[j][k], 24) for k < j), 32)
        if D[j] < 1024: the cell is singular
        R[j], P[j] = recip(D[j])
        for i in j+1..3:
            U[i][j]  = sat(N[i][j] - sum(rnd(Lf[i][k] * U[j][k], 24) for k < j), 32)
            Lf[i][j] = sat(rnd(U[i][j] * R[j], P[j]), 32)

    for c in 0..2:
        for i in 0..3:
            Z[c][i] = sat(NB[c][i] - sum(rnd(Lf[i][k] * Z[c][k], 24) for k < i), 32)
            Y[c][i] = sat(rnd(Z[c][i] * R[i], P[i]), 32)
        for i in 3..0:
            X[c][i] = sat(Y[c][i] - sum(rnd(Lf[k][i] * X[c][k], 24) for k > i), 32)

A pivot below 1.0 (``D[j] < 1024``) cannot occur with exact arithmetic and the
bound on ``L``. If rounding produces one, the cell gets the prior model.

Coefficients
~~~~~~~~~~~~

For output channel ``c``, ``X[c][0..2]`` are the gains on R, G and B, and
``X[c][3]`` is the offset divided by 1023::

    gain[c][i] = sat(rnd(X[c][i], 14), 13)            s2.10, i = 0..2
    offset[c]  = sat(rnd(X[c][3] * 1023, 22), 13)     s10.2

Coefficient store
-----------------

Three ``fakeram7_2048x39`` macros behind ``bgu_sram_coef`` hold the whole
grid. Macro ``c`` holds output channel ``c``. For each grid cell the
coefficients of all bins are packed in order of bin, then ``gain_r``,
``gain_g``, ``gain_b`` and offset. Coefficient ``n`` of a cell lies in word
``n / 3`` at bits ``[13 (n mod 3) + 12 : 13 (n mod 3)]``, and unused bits are
zero. A cell takes ``WPC = ceil(4 * GUIDE_BINS / 3)`` words (11 at 8 bins)
from address ``(row * 16 + column) * WPC``. The 16 x 9 grid uses 1,584 of
2,048 words at 8 bins.

The solver writes a cell's words as they fill, so a word is never written in
part. The store is written only by the solver in the low-resolution pass and
read only by the slicer in the slice pass. Words of cells outside the
``GX`` x ``GY`` grid are never written and never read.

Slicer
------

Grid position
~~~~~~~~~~~~~

A full-resolution pixel at column ``x`` is placed between the centres of two
grid columns. Positions outside the outer centres are clamped::

    D = 2x + 1 - FW
    if D < 0:                  jx = 0,       ax = 0
    elif D div (2FW) >= GX-1:  jx = GX - 1,  ax = 0
    else:                      jx = D div (2FW)
                               ax = min(rnd((D mod 2FW) * X_RECIP, 16), 256)

``X_RECIP`` is a register that software sets to ``floor(2^23 / FW + 1/2)``
(18 bits for ``FW`` of 48 or more; ``Y_RECIP`` has 24 bits because ``FH`` may
be 1), so
``ax`` is the distance from the centre of column ``jx`` in 1/256 of a cell.
Rows use the same rule with ``y``, ``FH``, ``GY`` and ``Y_RECIP``, giving
``jy`` and ``ay``. The left column set is grid column ``jx`` and the right set
column ``jx + 1``; with ``ax = 0`` the right set does not affect the result.

Column sets
~~~~~~~~~~~

A column set holds, for one grid column, the coefficients of every bin and
channel, interpolated in y for the current output row from grid rows ``jy``
and ``jy + 1`` (row ``GY - 1`` is used for both when clamped)::

    C[bin][c][k] = rnd((256 - ay) * top[bin][c][k] + ay * bottom[bin][c][k], 8)

Three sets are kept: left, right and next. The next set is loaded from the
coefficient store (22 reads at 8 bins) while the current cell is sliced, and
the sets shift at each crossing of a column centre.

Per pixel
~~~~~~~~~

::

    Y, b, w as for the splatter
    for each set S in (left, right), channel c, coefficient k:
        G[S][c][k] = rnd((64 - w) * C_S[b][c][k] + w * C_S[b+1][c][k], 6)
    for each c, k:
        H[c][k] = rnd((256 - ax) * G[left][c][k] + ax * G[right][c][k], 8)
    for each c:
        acc[c] = H[c][0]*R + H[c][1]*G + H[c][2]*B + H[c][3] * 2^8
        out[c] = min(max(rnd(acc[c], 10), 0), 1023)

All interpolations are convex, so ``C``, ``G`` and ``H`` stay within 13 bits.

Pipeline and output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

The slice pipeline never stalls. Every valid pipeline output is written to the
tail of ``bgu_out_fifo`` whatever ``sliced_tready`` is, so the east-edge ready
moves only the FIFO's read pointer, its count and the output register.

The block counts the pixels it holds (accepted on ``pixel_*`` and not yet
accepted on ``sliced_*``). ``pixel_tready`` is granted only while a new pixel
keeps that count at 20 or less. A pixel can therefore wait behind at most 19
others, and the latency without backpressure, from the ``clk`` edge of a
pixel's transfer on ``pixel_*`` to the edge of its transfer on ``sliced_*``,
stays within 20 cycles, including after a stall. The pipeline depth from the
input register to the output register is at most 14 cycles, so the count stays
below the limit at full rate.

In the slice pass, once the first row's column sets are loaded and until the
frame's last pixel is accepted, ``pixel_tready`` is high whenever 17 or fewer
pixels are held, except in the cycle after one in which the frame's last pixel
could have been accepted. The ready is registered and counts a pixel offered
while it is high as accepted, so it can fall with 18 or 19 pixels held.

Output range (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the ``RANGE`` register, whose fields and responses the
interface specification gives under "Release 1.2: output range". The core
captures it at ``START`` into ``bgu_cdc`` beside the other configuration
fields, on the ungated clock, because the slicer's gate is closed then. A core reset returns the captured
copy to 0 and 1023.

Each channel, after the rounding and the clamp to 0..1023, is raised to
``LOW`` and then limited to ``HIGH``: ``min(max(x, LOW), HIGH)``. The
comparisons of the clamped value with both bounds, and of the bounds with
each other, are registered with the value in ``bgu_slice_apply``
(``below_range``, ``above_range``, ``clamped_delay``), and two selects after
that register feed the FIFO. Comparing after the existing clamp in its own
cycle would have added about 490 ps where 351 ps were left (run R25). The
side-band delay line takes one more stage with it, so the pipeline is 15
cycles deep and the bound of 20 still holds.

Solver throughput and the smallest band
---------------------------------------

The solver gets one read slot per round while pairs flow, in phase 4. A band
of ``P`` pairs gives ``5P`` cycles. A touched cell is solved 197 cycles after
its read, and the next read could follow one cycle later, but it waits for the
next solver slot, so a touched cell takes ``C = 200`` cycles while pairs flow.
A band's first read comes 6 cycles after the write of its last pair, and the
half is released 200 cycles after the band's last read. With every one of the
``GX * GUIDE_BINS`` cells touched, the solver therefore keeps up when
``5P >= GX * GUIDE_BINS * 200 + 6``, so at ``GX = 16`` the smallest band is
3,842 pairs at 6 bins and 5,122 at 8. The product target's band holds 57,600
pairs. A shorter band stalls the splatter, which the testbench checks with a
short-band run.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``hresetn`` the fabric
(``hclk``) domain. Each is asserted asynchronously and released through
``bgu_reset_sync``. Every other flip-flop resets synchronously, because the
kit's scan flip-flops have no asynchronous reset. A reset must be held for at
least four edges of its clock, and every clock gate is forced open while its
domain is in reset. ``rst_n`` must also be held for at least two ``hclk``
cycles, so that the fabric sees the core reset. Each AXI4-Stream ready and
valid is the AND of its flip-flop and the synchronized reset, so it falls as
soon as the domain enters reset. These port gates take a second two-flop synchronizer of the core reset,
next to the main one, so that they do not wait behind the reset's buffer tree.
The two may release on edges one cycle apart. No ready or valid can rise in
that cycle, because each rises only after a frame has started, and a start
needs the request to cross a two-flop synchronizer after the reset. ``hresetn`` must be released on a rising edge of ``hclk``, as AHB-Lite
requires, because the AHB address-phase registers also take it directly as a
synchronous reset. It is timed with the AHB-Lite inputs.

A reset of one domain leaves the other running.

* A core reset ends any frame. The fabric side sees the core in reset, drops
  the start request, sets ``IRQ_STATUS.ABORTED`` if a frame started since
  the last fabric reset was running and the core's acknowledge of its end
  was not sampled in ``hclk`` before the reset, and refuses ``START`` until
  the core is out of reset. The acknowledge rises two ``clk`` cycles after
  the frame's last sliced transfer, so a reset that comes after that
  transfer can still end the frame as done. The core's request synchronizer
  resets to 1, so the core starts a frame only on a request that it has seen
  low after the reset. The moment store needs no clearing, because every
  touched bit is cleared.
* A fabric reset returns the registers to their reset values and drops the
  start request. A frame already running in the core continues to its end.
  The core's active level is synchronized into ``hclk`` by flip-flops that
  reset to 1, so ``STATUS.BUSY`` reads 1 and writes of configuration and
  ``START`` are refused until the core is seen idle. The finished frame sets
  no interrupt.

Clocks and clock gates
----------------------

============  ============  ==============================================
clock         period        domain
============  ============  ==============================================
``clk``       943 ps        splatter, moment store, solver, coefficient
                            store, slicer, sequencer
``hclk``      2.5 ns        AHB-Lite registers and the fabric side of the
                            start handshake
============  ============  ==============================================

The two clocks are asynchronous and meet only in ``bgu_cdc``. Start is a
four-phase level request and acknowledge, each through a two-flop
``bgu_sync``. The configuration is held static in ``hclk`` while the request is
high and is captured in ``clk`` when the synchronized request rises, a
qualified crossing. No crossing uses a toggle.

Clock gates (``bgu_clock_gate`` on ``ICGx1_ASAP7_75t_R`` in the RTL, which
the flow swaps to ``ICGx2_ASAP7_75t_SL``, test enable ``scan_en``):

* one for the splatter, moment store and solver, open in the low-resolution
  pass;
* one for the slicer, open in the slice pass;
* one for each slicer column set and one for the solver's datapath, open while
  they load or compute.

Every gate takes the ungated ``clk``, so that every register sits behind one
gate at most and the clock tree has one level of gated branches. The column-set
and datapath gates have the enable of their pass gate ANDed into their own.
Synthesis adds a gate for each group of four or more registers that share an
enable. Where such a gate falls behind one of the gates above, the flow moves
it onto ``clk`` with the two enables ANDed in the same way. Both gates latch
their enable while the clock is low, so the gated clock is the same edge for
edge.

Before the clock tree is built, every gate with more than 64 registers, or
with registers more than 40 um apart, is split into clones that share its
clock and enable, each placed among its registers. Each moment SRAM gets a
clone of its own at its clock pin, and every SRAM clock pin is driven by one
strong buffer of its own. The coefficient SRAMs sit on the ungated ``clk``
and hang on the trunk behind that buffer alone. Almost every
register then sits behind one of about 520 gates with a subtree of one or
two buffer levels.

The ``clk`` tree has three parts:

* a buffer at the ``clk`` pin, which drives the 150 um to the centre of the
  core;
* a trunk of four levels of strong buffers grouped by tile (one root, then
  160 um and 80 um tiles, then taps of at most twelve gates, registers or
  SRAM buffers within 24 um), so that no buffer drives more than about
  100 um of wire;
* the subtrees below the gates, built by the tree builder without
  insertion-delay balancing.

The leaves are then balanced. Every leaf buffer stands at the centre of its
registers, and a leaf that arrives more than 20 ps ahead of the median gets
a chain of delay buffers, one for every 25 ps. The ungated registers (the
reset synchronizers and the crossings) need such chains, since they skip a
gate and its subtree, and so do the coefficient SRAMs, whose chains stand
ahead of their clock buffers. The scan chains are stitched again
after this, leaf by leaf, so that a shift path joins two registers of one
leaf wherever the chain allows. The tree and the gates use SLVT cells, about
4% of all cells. The insertion delay at SS must stay within 40% of the period
(377 ps) and the spread of the arrivals within 10% (94 ps).

Floorplan
---------

The die is a 1.4:1 rectangle of 305.424 x 218.16 um, and the core lies
2.16 um inside each edge (301.104 x 213.84 um). It was sized at the first
synthesis for 53% utilization:

==========================================  ===============
item                                        area (um2)
==========================================  ===============
standard cells as synthesized               14,718.0
scan swap, 13,033 x (0.3645 - 0.2916)       950.1
macros, 3 x 20.33 x 166.6 + 6 x 16.72 x 84  18,587.8
core at 53%                                 64,633.8
==========================================  ===============

The core height is rounded to 99 rows of 2.16 um (213.84 um), so that both
macro rows have their pins on M4 tracks, and the width follows from the
aspect ratio as 697 sites (301.104 um). The margin keeps the edge rails
inside the die. This outline is release 1.0's and never grows.

The compact derivative (release 1.1) keeps everything in this section but
the outline: a die of 272.16 x 194.4 um (core 267.84 x 190.08 um, 88 rows
of 2.16 um and 620 steps of 0.432 um), which starts at 67.3% utilization
by the same formula and is placed at a density of 0.72. Its derivation and
row densities are in the floorplan record of run R18.

The data flow sets the macro places:

* The three coefficient macros stand upright at the west edge, flush with the
  south edge. C0 (mirrored) is flush with the west edge and faces C1 across a
  20 um pin channel, and C2 (mirrored) stands back to back with C1, so its
  pins face the slicer.
* The six moment macros stand flush with the north edge in three mirrored
  pairs. Each pair faces a 20 um channel that holds its two slices' adders,
  sum registers and forward muxes. The last macro is flush with the east edge.
* The solver and the splatter front end lie under the moment row, and the
  slicer fills the southern part of the core from the coefficient pins east to
  the output FIFO.
* Every macro has a 2.16 um halo. Rows beside a macro are cut to match.

Pins are placed by edge: ``pair_*`` north on M7 over the two back-to-back
joints of the moment row, ``pixel_*`` west on M6 over C0, ``sliced_*`` east
on M4, and the register bus, interrupt, scan, clocks and resets south on M5.
Signals route on M2 to M7. M8 and M9 carry power, and the M9 straps are the
supply pins.

The power grid has M1 and M2 rails, straps on M5 (0.12 um at 4.32 um pitch),
M6 (0.288 um at 8.64 um), M7 (0.544 um at 17.28 um) and M8 and M9 (1.6 um at
17.28 um), and M5 straps over each macro, whose supply pins are on M4.

Test
----

Scan is full: every flip-flop except the reset synchronizers and the first
stages of clock-domain synchronizers. Seven chains are in ``clk`` and one in
``hclk``. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both
clocks run at 10 ns, ``scan_mode`` is 1, the resets are held inactive and
``scan_en`` is timed. In ``scan_mode`` each synchronized reset follows its
pin directly, because the reset synchronizers are not in the chains.
