signoff-09: release 1.3, commit 6ace898
=======================================

Release run of commit 6ace898: the layouts of route-07 and eco-05, the testbench with the
held dequeue fix and the cases for slice mutant 21, ECO slice mutant 107 and top mutant 23, and
the tops' record of signoff-08. A fresh clone of commit c48ae6a, with ``build/`` linked to an
empty folder, built every level, the ECO and the hand-off views with ``make route``, ``make eco``
and ``make handoff`` from 00:18 to 00:36. The clone was then brought to 6ace898, which changes
only ``runs/signoff.csv``, and ran ``make signoff`` from 01:16 with ``SIGNOFF_FLAGS=--release``,
``SIGNOFF_STAGGER=60`` and ``SIGNOFF_JOBS=5`` given in the environment. Given on the command line,
a ``SIGNOFF_*`` setting then reached each level's flow variables and sent every level back to
its floorplan; commit 2408943 leaves these settings out of the flow variables. The target's
own ``make route``, ``make eco`` and ``make handoff`` redid only the top's fill stage, and the
DEFs equal those of route-07 and eco-05: slice ``fffb4948...``, route map unit
``b1534645...``, top ``c5737791...``, ECO slice ``ab6a3ea0...``.

Verdicts
--------

::

   lfe_slice: SIGNOFF PASS lfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_route_map: SIGNOFF PASS lfe_route_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_top: SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lfe_slice_eco: SIGNOFF PASS lfe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lfe_top_eco: SIGNOFF PASS lfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks failed: none
   eco: own checks failed: none
   eco nets: PASS: only new and reconnected nets differ
   make signoff failed: none

The partitions ended at 02:01 and the tops at 03:57, the tops' DRC again the longest check.

Figures
-------

Every figure of the five configurations equals signoff-08's (see that record), so the record
check passes at every configuration. The mutant draws changed with the new cases:

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all and control
     - survivors
     - coverage, lines and branches
   * - lfe_slice
     - 28 of 30, 17 of 20
     - 7, 23; control 97, 103, 106
     - 100% / 100%
   * - lfe_route_map
     - 29 of 30, 19 of 20
     - 5; control 101
     - 100% / 100%
   * - lfe_slice_eco
     - 28 of 30, 17 of 20
     - 7, 21; control 96, 101, 103
     - 98.4% / 98.4%
   * - lfe_top
     - 29 of 30, 20 of 20
     - 10
     - 99.6% / 99.5%
   * - lfe_top_eco
     - 30 of 30, 20 of 20
     - none
     - 99.0% / 98.9%

The gate-level runs pass 24 of 24 at every configuration. The hand-off views of this build give
the clock-to-output table in the integration notes (Hand-off views).
