R28 releases 1.0 and 1.1 unmoved by release 1.2
================================================

Release 1.2 changes files that the builds of releases 1.0 and 1.1 also
read: the Makefile (an include of ``eco/range.mk`` and one more CI
target), ``flow/eco_timing.tcl``, ``flow/eco_route.tcl``,
``scripts/reset_xcheck.sh``, ``scripts/handoff.mk``, ``flow/image.py`` and
the sign-off configurations ``bgu.toml``, ``bgu_compact.toml`` and
``bgu_common.toml``. No RTL, bench, constraint, synthesis, floorplan,
placement, clock or routing file of either release changed. We checked
the changed files as follows.

Release 1.0 rebuilt
-------------------

In the clone of R27, ``make final`` and ``make eco`` at commit 1cea825
(before any release 1.2 change) and ``make eco`` again at commit a4820fb
(with the changed ECO scripts) both gave R17's final database:

========================================  ================================================================
file (``results/asap7/bgu/eco/``)         sha256
========================================  ================================================================
``6_final.def``, R17 (clean-s14)          6a040551437ed1951017d9834a4f5c2060ebfac51371f5f18f2d1a8dbfb55301
``6_final.def``, 1cea825                  6a040551437ed1951017d9834a4f5c2060ebfac51371f5f18f2d1a8dbfb55301
``6_final.def``, a4820fb                  6a040551437ed1951017d9834a4f5c2060ebfac51371f5f18f2d1a8dbfb55301
``6_final.v``, 1cea825 and a4820fb        365e54f837c93444375bfbef00523a1f4fadb5ad844cd075dde52509f5c6d96a
========================================  ================================================================

The ECO of releases 1.0 and 1.1 makes threshold swaps only (73 in this
rebuild, as in R17), so ``flow/eco_route.tcl`` takes its first branch and
routes nothing::

    [INFO FLW-0150] ECO: 0 nets to reroute
    [INFO FLW-0167] ECO: no net changed, routing kept as it is

The held-wire and guide changes of R24 lie in the other branch, and the
size guard of ``flow/eco_timing.tcl`` runs only when ``ECO_NEW_INSTS`` is
set, which only ``make range-timing`` does.

Make targets
------------

``make -n`` of ``signoff``, ``signoff-compact``, ``handoff
HANDOFF_RUN=R17``, ``handoff-compact HANDOFF_RUN=R18``, ``eco``, ``final``,
``check-block``, ``own-checks``, ``check-xprop`` and ``routed-image`` prints the same commands at 1cea825 and
at 9d85cc8, the release 1.2 commit (clones under ``/tmp``, paths made equal). Only
``ci`` differs, by the target ``range-function``. The four-state check
takes release 1.0's bench unless ``XPROP_TB`` names another, the hand-off
manifest names ``CONFIG`` unless ``HANDOFF_CONFIG`` is given, and the
picture script draws marks only when ``IMAGE_MARKS`` is set.

Sign-off configurations
-----------------------

The design description and the synthesized netlist became variables of
each configuration, so that ``bgu_range`` can name its own, and an allow
reason no longer quotes release 1.0's ``ID``. ``signoff run --only
lock,design,size,structure`` with the configurations of 1cea825 and of the
new commit gave the same items and figures on R17's database (``-D
work=`` its build, ``-D variant=eco``) and on R18's. The first version
named release 1.0's netlist by a fixed path, which did not follow ``-D
work=`` and failed ``size`` on R17's folder; commit e71e7b2 fixed it.

Not run: a whole ``make signoff`` or ``make signoff-compact`` of either
release at the new commit.
