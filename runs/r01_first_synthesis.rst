R01 First synthesis and the guide bin count
===========================================

The whole block was synthesized with the project's flow settings
(``flow/config.mk``, ``flow/synth.tcl``: hierarchical mapping then flattening,
Kogge-Stone carry chains, LVT and RVT, flip-flops kept off ``DFFHQx4``) on one
copy of the RTL, once with ``GUIDE_BINS = 8`` and once with 6. The slicer's
files in that copy were the ones committed in the slicer commit that follows
this record; every other unit was as committed in f303317.

==============  ===========  ======================  ==================
GUIDE_BINS      cells        area with macros (um2)  standard cells (um2)
==============  ===========  ======================  ==================
8               120,112      33,814.3                15,226.5
6               116,172      33,304.7                14,716.9
==============  ===========  ======================  ==================

Both are far above the planned 50,000 cells. The bin count moves the size
less than the plan expected, because the per-pixel datapath of the slicer
(two column sets, twelve coefficients, guide and x interpolation, apply) does
not depend on it; only the column-set storage and the bin-select muxes do.
The specification's size bound (``cells = 100000`` in the locked limits, with
sign-off allowing synthesis 1.5 times that, buffers aside) is met by both.

We build with six bins, the count nearest the plan, as the requirements
allow 6 to 8. The cases were regenerated for six bins.

Where the cells go, from a unit-by-unit synthesis of an earlier copy at eight
bins (cells, flip-flops): slicer interpolation 32,008 and 3,078, slicer column
sets 26,204 and 5,129, solver 17,989 and 2,111, splatter 11,734 and 1,564,
moment store 10,761 and 2,526, slicer apply 10,558 and 591, reciprocal 5,824
and 437. The slicer holds more than half of the block.

Not run here: placement, any timing after placement.
