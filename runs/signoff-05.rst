signoff-05: release run of commit a19f468, release 1.1
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from 20:40 to 22:41 (2 hours) on a fresh clone of
commit a19f468 with an empty ``build/``, on a machine set up anew since signoff-04. The files that
the runs read are those of 773a1bb, the commit proposed as release 1.1 in signoff-04: the three
commits between them change only the README, the routed top picture and the record of
signoff-04. The command rebuilds every level to GDS, the ECO on the routed base slice and the
hand-off views, runs the sign-off command with the release bars on the slice, the route map unit
and the ECO slice side by side, then on the two tops, then the own checks of both revisions and
the ECO nets check. Each record check compares the run's figures with ``runs/signoff.csv`` as
committed.

Layouts
-------

``make route``, ``make eco``, ``make eco-route`` and ``make handoff`` rebuilt every DEF byte for
byte equal to the records': route-03 for the slice (md5 ``1b479c57...``) and the route map unit
(``b1534645...``), route-04 for the top (``d95e47e8...``) and eco-04 for the ECO slice
(``55841a99...``).

Verdicts
--------

The command ended with ``make signoff failed: none`` and exit status 0::

   lfe_slice: SIGNOFF PASS lfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_route_map: SIGNOFF PASS lfe_route_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_top: SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lfe_slice_eco: SIGNOFF PASS lfe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lfe_top_eco: SIGNOFF PASS lfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every run passed its record check (21 of 21 items at the slice and the route map unit, 22 of 22 at
the others) and ``levels`` passed at both tops, which read the partitions' whole runs of the same
GDS.

.. list-table:: Figures of the run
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
     - +40.4
     - +8.8
     - 163.9 (whole design)
     - 0.81% / 0.92%
     - 29 of 30, 20 of 20
     - 99.5% / 99.4%
   * - lfe_top_eco
     - +40.4
     - +7.6
     - 164.7 (whole design)
     - 0.81% / 0.92%
     - 30 of 30, 20 of 20
     - 99.0% / 98.9%

Gate-level runs passed 24 of 24 at every configuration, LVS and DRC passed at every level (the
deck ran on a fifth of each die's windows at the default seed: 40 of 200 at a slice, 36 of 121
at the route map unit, 297 of 1,485 at a top). ``failover_cycles`` is 1,191 in both revisions.
The top's DRC took 48 and 50 minutes of the tops' runs.

The ECO revision's four survivors that were not equivalent (slice 2, 10 and 107, top 10) are
caught: the ECO slice's survivors are 6, 21, 96, 101 and 103 and the ECO top has none, all as
argued in runs/mutants.rst. The base top's survivor is 10, whose check lives only in the ECO
testbench patch, since the base testbench is locked.

The whole design's power is 163.9 mW in the base revision and 164.7 mW in the ECO revision,
equal within 0.1% to release 1.0's record (163.9 and 164.6 mW), so route-04's top, with 6,314
fewer cells than route-03's, left the whole design's power where it was. The top's own cells
(partitions excluded) take 2.7 mW of it: 1.5 mW logic and flops, 1.1 mW clock buffers and gates,
0.08 mW repair and hold buffers.

Own checks and ECO nets
-----------------------

``make own-checks`` passed on both revisions (``own checks failed: none``): flat setup +9.5 ps
and hold +6.8 ps at the slow and fast corners in both, SLVT 0.7% of the design's 142,071 cells,
threshold voltages, clocks, floorplan, scan shift and the four-state reset run. ``make
check-eco-nets`` passed: 164 cells new, 1 removed, 257 nets reconnected and rerouted, none of the
27,707 held nets rerouted, 422 nets differ.

The command's summary printed the last line of the own-checks logs, which is make's "Leaving
directory" line rather than their verdict; the verdicts above are read from the logs.
