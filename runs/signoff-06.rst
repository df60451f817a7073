signoff-06: release run of commit 359d106, release 1.2
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from 23:18 to 01:06 (1 hour 48 minutes) on a fresh
clone of commit 359d106 with an empty ``build/``. Release 1.2 differs from release 1.1 in the
top's global route stage alone: ``flow/scripts/hold_trim.tcl`` takes out the hold pads of that
stage that its margin does not need (route-06). Its figures were recorded at 3dcdd0a, as
route-06 describes, and each record check of this run compares with ``runs/signoff.csv`` as
committed at 359d106.

Layouts
-------

Every DEF was rebuilt byte for byte equal to the records': route-03 for the slice (md5
``1b479c57...``) and the route map unit (``b1534645...``), eco-04 for the ECO slice
(``55841a99...``) and route-06 for the top (``419ab649...``), from which the ECO top is derived.

Verdicts
--------

The command ended with ``make signoff failed: none`` and exit status 0::

   lfe_slice: SIGNOFF PASS lfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_route_map: SIGNOFF PASS lfe_route_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_top: SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lfe_slice_eco: SIGNOFF PASS lfe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lfe_top_eco: SIGNOFF PASS lfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks failed: none
   eco: own checks failed: none
   eco nets: PASS: only new and reconnected nets differ
   make signoff failed: none

Every run passed its record check and both tops passed ``levels``.

.. list-table:: Figures of the run (release 1.1, signoff-05, in brackets where they moved)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW, workload at TT)
     - IR drop VDD / VSS
     - mutants, all and control
     - coverage, lines and branches
   * - lfe_slice
     - +48.2
     - +7.1
     - 34.1
     - 0.52% / 0.25%
     - 28 of 30, 17 of 20
     - 100% / 100%
   * - lfe_route_map
     - +27.5
     - +6.2
     - 24.7
     - 0.36% / 0.37%
     - 29 of 30, 19 of 20
     - 100% / 100%
   * - lfe_slice_eco
     - +41.0
     - +6.8
     - 34.3
     - 0.52% / 0.27%
     - 28 of 30, 17 of 20
     - 98.3% / 98.3%
   * - lfe_top
     - +46.1 (+40.4)
     - +8.3 (+8.8)
     - 163.9 (163.9, whole design)
     - 0.81% / 0.92%
     - 29 of 30, 20 of 20
     - 99.5% / 99.4%
   * - lfe_top_eco
     - +46.1 (+40.4)
     - +7.1 (+7.6)
     - 164.7 (164.7, whole design)
     - 0.81% / 0.92%
     - 30 of 30, 20 of 20
     - 99.0% / 98.9%

The top's cell area is 1,978.5 um2 (2,025.2) and its own cells take 2.7 mW of the whole design's
power, as in release 1.1; its repair and hold buffers draw 0.08 mW in both releases. Gate-level runs passed 24 of 24
at every configuration, LVS and DRC at every level (the deck on a fifth of each die's windows at
the default seed). ``failover_cycles`` is 1,191 in both revisions.

Own checks: flat setup +9.5 ps and hold +6.8 ps in both revisions, SLVT 0.7% of the design's
141,481 cells, clocks, floorplan, scan shift and the four-state reset run pass. ECO nets: 164
cells new, 1 removed, 257 nets reconnected and rerouted, none of the 27,707 held nets rerouted.
