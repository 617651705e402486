R03 Placement after the port and select fixes
=============================================

The RTL of commit 1878cc3 (port input registers, one-hot FIFO pointer,
copied guide selects, pipelined solver) was placed twice at 943 ps, once per
ABC script (runs A and B), with the floorplan of commit 8c1be4f. Run C then
placed the RTL of commit 4681718, which fixes the two classes that run A
still showed.

=====  ======================  ========  =========  ===========  ===========  ============
run    RTL, ABC script         cells     placed     WNS global   WNS detailed TNS detailed
                               (synth)   area (um2) place (ps)   place (ps)   place (ns)
=====  ======================  ========  =========  ===========  ===========  ============
A      1878cc3, default        100,973   33,587     -175.6       -183.1       -1.33
B      1878cc3, speed          115,950   35,011     -74.6        -87.8        -1.21
C      4681718, default        101,062   33,598     -49.0        -67.7        -0.23
=====  ======================  ========  =========  ===========  ===========  ============

Our own OpenSTA pass over the global-placement databases (placement
parasitics, SS, the flow's SDC) grouped the failing endpoints:

=======================================================  ==========  ==========
path                                                     run A (ps)  run B (ps)
=======================================================  ==========  ==========
slicer pixel register to luma (three constant multiplies  -184.8      -83.5
in one stage)
configuration to the splatter's counter compares          -48.0       above 0
synchronized core reset to the ``pixel_tready`` and       -20.3       -29.2
``sliced_tvalid`` port gates
next worst class                                          +2.2        +14.1
=======================================================  ==========  ==========

The port classes of R02 are gone in both runs: ``pixel_*`` and ``pair_*``
reach only their input registers, and ``sliced_tready`` has +23.7 ps (A) and
+25.8 ps (B) at the FIFO head.

Commit 4681718 registers the three weighted channels of the slicer's luma
beside the first pipeline stage and registers the splatter's counter ends
when the pass starts. The reset-to-port gates are left to timing repair
after the clock tree: each is one AND gate behind a buffer tree of the
block's synchronous reset.

Run C placed with -49.0 ps after global placement and -67.7 ps after
detailed placement. Its failing endpoints were the synchronized core reset
into ``pair_tready`` (-67.7 ps) and ``sliced_tvalid``, and the moment
macros' read data into the slices' registers (-24.6 ps at global placement,
154 endpoints). Every other class had at least +4.2 ps. The stream port
gates then got their own copy of the last reset stage (commit 916b582), run
R04.
