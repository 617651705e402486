Assemblage-BGU interface
========================

The block has two AXI4-Stream slaves, one AXI4-Stream master, an AHB-Lite
register slave with an interrupt, and scan. The arithmetic behind the data
ports is given in the specification (``doc/specification.rst``).

Ports
-----

===================  ====  =====  ======  ===================================================
port                 dir   width  clock   function
===================  ====  =====  ======  ===================================================
``clk``              in    1              core clock, 943 ps
``rst_n``            in    1              core reset, active low, asserted asynchronously
``hclk``             in    1              fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``          in    1              fabric reset, active low, released on ``hclk``
``pair_tvalid``      in    1      clk     low-resolution pair valid (north)
``pair_tready``      out   1      clk     pair ready
``pair_tdata``       in    60     clk     ``{out_b, out_g, out_r, in_b, in_g, in_r}``
``pair_tlast``       in    1      clk     last pair of a row (not used)
``pair_tuser``       in    1      clk     first pair of a frame
``pixel_tvalid``     in    1      clk     full-resolution pixel valid (west)
``pixel_tready``     out   1      clk     pixel ready
``pixel_tdata``      in    30     clk     ``{b, g, r}``
``pixel_tlast``      in    1      clk     last pixel of a row (not used)
``pixel_tuser``      in    1      clk     first pixel of a frame
``sliced_tvalid``    out   1      clk     sliced pixel valid (east)
``sliced_tready``    in    1      clk     sliced pixel ready
``sliced_tdata``     out   30     clk     ``{b, g, r}``
``sliced_tlast``     out   1      clk     last pixel of each row
``sliced_tuser``     out   1      clk     first pixel of the frame
``hsel``             in    1      hclk    AHB-Lite select (south)
``haddr``            in    12     hclk    byte address
``htrans``           in    2      hclk    transfer type
``hwrite``           in    1      hclk    write
``hsize``            in    3      hclk    transfer size, only 2 (word) is accepted
``hwdata``           in    32     hclk    write data
``hready``           in    1      hclk    bus ready
``hreadyout``        out   1      hclk    slave ready
``hrdata``           out   32     hclk    read data
``hresp``            out   1      hclk    response, 1 is ERROR
``irq``              out   1      hclk    interrupt, active high level
``scan_en``          in    1      both    scan shift enable
``scan_mode``        in    1      both    scan test mode
``scan_in``          in    8      both    chain inputs, bits 0 to 6 in ``clk``, bit 7 in ``hclk``
``scan_out``         out   8      both    chain outputs, as ``scan_in``
===================  ====  =====  ======  ===================================================

Every output leaves from a flip-flop. Each AXI4-Stream ready and valid is the
AND of its flip-flop and the domain's synchronized reset.

Streams
~~~~~~~

A transfer happens on a rising ``clk`` edge with ``tvalid`` and ``tready``
both high. ``pair_tready`` rises at most once every five cycles. Inputs with
``tvalid`` low are ignored whatever their data. ``tlast`` on the inputs is not
used: rows are counted from the grid registers.

After ``START``, the pair port accepts and discards pairs until one has
``pair_tuser`` set. That pair is the frame's first, and the next
``GX * CW * GY * CH - 1`` transfers complete the frame whatever their
``tuser``. The pixel port does the same in the slice pass with
``GX * FW * GY * FH`` pixels. Outside its pass a port's ready is low.

The sliced stream carries ``GX * FW * GY * FH`` pixels in raster order.
``sliced_tuser`` is set on the first and ``sliced_tlast`` on the last pixel of
each row. Once ``sliced_tvalid`` is high it stays high, with the same data,
until the transfer completes.

Registers
---------

Registers are 32 bits wide at word addresses. Only word transfers
(``hsize`` 2) are accepted. Fields not listed read as 0 and ignore writes.

=======  ==============  ======  =========================================================
offset   name            access  fields
=======  ==============  ======  =========================================================
0x000    ``ID``          RO      0x42475501
0x004    ``CTRL``        WO      bit 0 ``START``: write 1 to start a frame; reads 0
0x008    ``STATUS``      RO      bit 0 ``BUSY``, bit 1 ``CORE_RESET`` (core domain in reset)
0x00C    ``IRQ_STATUS``  W1C     bit 0 ``DONE``, bit 1 ``ABORTED``
0x010    ``IRQ_ENABLE``  RW      bit 0 ``DONE``, bit 1 ``ABORTED``; reset 0
0x020    ``GRID``        RW      [4:0] ``GX`` (1 to 16), [11:8] ``GY`` (1 to 9); reset 16, 9
0x024    ``CELL``        RW      [6:0] ``CW`` (1 to 64), [22:16] ``CH`` (1 to 64); reset 60, 60
0x028    ``FCELL``       RW      [9:0] ``FW`` (48 to 1023), [25:16] ``FH`` (1 to 1023); reset 240, 240
0x02C    ``X_RECIP``     RW      [17:0], software writes ``floor(2^23 / FW + 1/2)``; reset 34,953
0x030    ``Y_RECIP``     RW      [23:0], likewise for ``FH``; reset 34,953
0x034    ``LAMBDA``      RW      [23:0] regularization; reset 4,096
=======  ==============  ======  =========================================================

``irq`` is ``IRQ_STATUS & IRQ_ENABLE`` reduced by OR, from a flip-flop, so it
follows a change one ``hclk`` cycle later. ``BUSY`` is high from an accepted
``START`` until the frame is done or aborted, and while the core is still
running a frame that began before a fabric reset.

The core's state reaches the status through two-flop synchronizers. The times
below are those of a read whose address phase ends on the given ``hclk`` edge.
``CORE_RESET`` reads 1 from the third edge after ``rst_n`` falls, or from the
fourth when the fall comes too close to the first edge to be sampled. If a
frame started since the last fabric reset is running, ``ABORTED`` is set and
``BUSY`` falls together one ``hclk`` cycle after ``CORE_RESET`` rises, or two
when the ``START`` completes on that edge. A reset that follows the frame's
last sliced transfer can end it as done instead ("Where requests meet"). For a
frame that began before a fabric reset, ``BUSY`` falls as ``CORE_RESET`` rises
and nothing is set. At the end of a frame ``DONE`` is set in the cycle in
which ``BUSY`` falls, and it reads 1 at most 6 ``clk`` cycles plus 9 ``hclk``
cycles after the ``clk`` edge of the frame's last sliced transfer.

Responses
~~~~~~~~~

Reads and accepted writes complete with OKAY. A write to ``CTRL``, ``GRID``,
``CELL`` or ``FCELL`` takes one wait state (``hreadyout`` low, ``hresp`` low)
in which its data is checked, because ``hreadyout`` leaves a flip-flop and the
write data arrives only in the data phase. Every other transfer takes no wait
state, except in the three cycles after a fabric reset ("Where requests
meet"). A write is decided on the status that a ``STATUS`` read returns at the
edge that ends its last wait state, or its address phase when it has none. A
refused transfer gets the two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high), after the wait state where there is one, and
changes nothing. During an ERROR response ``hrdata`` holds the data of the
last read that completed with OKAY, or 0 if none has completed since the last
fabric reset. A transfer is refused when:

* ``hsize`` is not 2, at any address, at once and without the wait state of
  a checked write;
* it writes ``GRID``, ``CELL``, ``FCELL``, ``X_RECIP``, ``Y_RECIP`` or
  ``LAMBDA`` while ``BUSY`` is high;
* it writes a field of ``GRID``, ``CELL`` or ``FCELL`` with a value outside its
  range;
* it writes ``CTRL`` with ``START`` set while ``BUSY`` or ``CORE_RESET`` is
  high.

Word writes to read-only registers and word transfers to unmapped addresses
complete with OKAY and change nothing. Unmapped addresses read 0.

Where requests meet
-------------------

==================================================  =============================================
case                                                outcome
==================================================  =============================================
configuration write while busy                      refused with ERROR, register unchanged
``START`` while busy                                refused with ERROR
``START`` during a core reset                       refused with ERROR (``CORE_RESET`` is 1); a
                                                    start accepted in the two ``hclk`` cycles
                                                    before the reset is seen ends as ABORTED
write to ``START`` and a configuration register     the configuration write completes first,
in consecutive transfers                            because AHB-Lite orders them; a configuration
                                                    write after an accepted ``START`` is refused
read of a register in the transfer after a write    returns the new value
to it
``IRQ_STATUS`` write-1-to-clear in the same cycle   the event wins and the bit stays set
as a new event
core reset while a frame runs, before its last      frame ends, no ``DONE``; ``ABORTED`` set if
sliced transfer                                     the frame was started since the last fabric
                                                    reset
core reset after the frame's last sliced            the frame ends as ``DONE`` (within its bound)
transfer, before ``DONE`` reads 1                   or as ``ABORTED``, and always as ``DONE``
                                                    when ``rst_n`` falls more than 2 ``clk``
                                                    cycles plus one ``hclk`` cycle after the
                                                    ``clk`` edge of that transfer (5 ``clk``
                                                    cycles at 943 ps and 2.5 ns)
fabric reset while a frame runs                     frame runs to its end in the core, no
                                                    interrupt; ``BUSY`` reads 1 until it ends
fabric reset during the data phase of a ``START``   no frame starts
fabric reset after a ``START`` has completed        its frame runs with the configuration written
                                                    before it; ``BUSY`` reads 1 until it ends,
                                                    no interrupt
AHB transfer whose address phase falls in the       waits until the internal reset has ended
first, second or third cycle after ``hresetn``      (three, two or one wait states, the check of a
rises                                               checked write included), then completes
                                                    normally
last pair of a band written while the solver        the port takes up to two pairs of the next
holds the other half                                band, which wait in the splatter;
                                                    ``pair_tready`` then stays low until the
                                                    solver releases the half; no pair is lost
pixels arriving before the coefficients of the      ``pixel_tready`` stays low until the column
first row are loaded                                sets are ready
next pair updating the cell just written            forwarded from the held sum; the result is as
                                                    if the updates were applied in order
``sliced_tready`` low                               the slicer keeps computing into the FIFO, and
                                                    ``pixel_tready`` falls at the latest when 20
                                                    pixels are held (*Assemblage-BGU
                                                    specification*, "Pipeline and output FIFO")
pairs or pixels arriving outside their pass         not accepted (ready low)
==================================================  =============================================

No handshake completes on a port while its domain is in reset.

Release 1.2: output range
-------------------------

Release 1.2 adds one register and a programmable output range, and keeps
everything above. Software tells the releases apart by ``ID``.

=======  ==============  ======  =========================================================
offset   name            access  fields
=======  ==============  ======  =========================================================
0x000    ``ID``          RO      0x42475502 (0x42475501 in releases 1.0 and 1.1)
0x038    ``RANGE``       RW      [9:0] ``LOW``, [25:16] ``HIGH``; reset 0, 1023
=======  ==============  ======  =========================================================

In releases 1.0 and 1.1, 0x038 is unmapped and reads 0.

A write to ``RANGE`` takes the wait state of a checked write, like ``GRID``,
``CELL`` and ``FCELL``. It is refused with the ERROR response, changing
nothing, while ``BUSY`` is high or when ``LOW`` > ``HIGH``. ``LOW`` = ``HIGH``
is accepted. The register resets with the other configuration registers,
one ``hclk`` cycle after the fabric reset.

The core captures ``RANGE`` at ``START`` with the rest of the configuration.
A core reset returns the captured copy to 0 and 1023 while ``RANGE`` keeps
its value, so the frame after the next ``START`` uses ``RANGE`` again. Each
channel of every sliced pixel, after the rounding and the clamp to 0..1023,
becomes ``min(max(x, LOW), HIGH)`` with the frame's captured bounds, in that
order. A captured copy with ``LOW`` > ``HIGH``, which only a scan shift can
load, therefore gives ``HIGH``. With the reset values the sliced stream is
release 1.0's.

The range adds one stage to the slice pipeline, so the latency without
backpressure, from the ``clk`` edge of a pixel's transfer on ``pixel_*`` to
the edge of its transfer on ``sliced_*``, is 15 cycles (14 in release 1.0,
limit 20). Throughput and every port are unchanged.

==================================================  =============================================
case                                                outcome
==================================================  =============================================
``RANGE`` write while busy                          refused with ERROR, register unchanged
``RANGE`` write with ``LOW`` > ``HIGH``             refused with ERROR, register unchanged
``RANGE`` write with ``LOW`` = ``HIGH``             accepted; every channel reads ``LOW``
core reset after ``RANGE`` was set                  captured copy 0..1023 until the next ``START``
fabric reset after ``RANGE`` was set                ``RANGE`` returns to 0 and 1023
==================================================  =============================================
