R21 release 1.0 unmoved by the compact configuration
=====================================================

Commit 4a5f442 split the flow configuration into ``flow/common.mk`` and one
file for each outline, moved the outline and the utilization bands of
``scripts/check_block.tcl`` and ``scripts/check_floorplan.tcl`` into those
files, and made the make files choose folders by ``CONFIG``. A database
checksum cannot show that the shared checks still hold release 1.0, so
both were compared on release 1.0's own databases.

Flow
----

``flow/config.mk`` exports the same variables with the same values as
before, plus the two bands (read with make from both versions of the file).
No Tcl script of the flow changed. Release 1.0 was synthesized and placed
again from a clean clone of 4a5f442 (``make synth``, then ORFS ``place``
at the configuration's six threads), and each stage's database was written
as DEF and compared with R17's, a rebuild of 6137e88:

==================  ================================================================
stage               SHA-256 of the DEF, 4a5f442 and R17 alike
==================  ================================================================
2_floorplan         e802c3ef03091fb1835475ebd7e4d474e9911aeb722864373cc190c72aa82979
3_3_place_gp        d88fe3e00d16159d68be8986b41fe48134b8ccded901434274f06863b59b7810
3_place             0685ecddab3eda6f5d7b7c3d93c84295a4623d9cadebb3d7d34c4fec3fb35927
==================  ================================================================

The synthesized netlists differ only in the clone's path in the ``src``
attributes, and ``1_synth.sdc`` only in the order of two derate lines. The
stages after placement read no changed file, so the routed database of
release 1.0 stays R17's.

Checks
------

The scripts and make files of 6137e88 (a work tree of that commit) and of
4a5f442 were run on R17's databases: ``make check-block`` on the signed-off
ECO database at SS and FF, and the CI targets ``check-floorplan``,
``check-floorplan-fail`` and ``ci-block-fail`` on R17's globally placed
database. With the run-time rows and the folder names taken out, every
table and message is the same, line for line (SS run time 107 s against
106 s). The only other line that differs is the command that writes the
failure test's M8 configuration, which now appends the setting to a copy
of the file instead of editing the include.

::

    clk insertion min/mean/max (ps)    max at most 377.2     290.2 / 319.1 / 355.9   pass
    clk skew, max minus min (ps)       at most 94.3          65.7                    pass
    starting utilization               53% (52.5 to 53.5)    53.2%                   pass
    check-block: PASS                                                 (both, SS and FF)
    check-floorplan-fail: the moved macro, the lost supply and the M8 setting were rejected
    check-block-fail: die outline, SLVT share and M8 wire were rejected

Cross test
----------

``make check-config-cross`` runs each configuration's floorplan check and
block check (SS, placement parasitics) on the other configuration's
globally placed database. On R17's database the compact configuration gave:

::

    FAIL core area differs from CORE_AREA in the configuration
    FAIL utilization 52.2% is outside 64% to 74%
    die outline (um)       0 0 272.16 194.4        0 0 305.424 218.16     FAIL
    core outline (um)      2.16 2.16 270 192.24    2.16 2.16 303.264 216  FAIL
    starting utilization   67.3% (66.8 to 67.8)    53.2%                  FAIL

CI runs the target for both configurations on their own placed databases.

Missing settings
----------------

Each check fails when the configuration it is given lacks one of its own
settings, or takes it from an included file. Tried once by hand on R17's
globally placed database, with copies of the configuration files:

::

    FAIL no_band.mk sets no BGU_PLACED_UTILIZATION
    FAIL band_in_include.mk takes BGU_PLACED_UTILIZATION from common_with_band.mk
    configuration      no_die.mk      no_die.mk sets no DIE_AREA      FAIL

Hand-off
--------

``make handoff HANDOFF_RUN=R17`` at commit c540a1b, with ``build/flow`` and
``build/signoff/bgu`` pointing at R17's folders, collected the same 17 files
from the same sources with the same SHA-256 as R17's hand-off of 6137e88.
Its manifest gained one line, ``config bgu``.
