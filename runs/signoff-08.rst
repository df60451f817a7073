signoff-08: sign-off of commit 45710cf, with the gate-level fix of the testbench
================================================================================

Commit 45710cf holds the layouts of signoff-07 (route-07, eco-05) and the testbench fix of
dbb8716, which writes every word of the held dequeue case's map rows and reach rows. The sign-off
command ran with ``--record`` on the build of signoff-07's fresh clone, brought to 45710cf with
``git pull`` and ``make build/eco/bench.applied``. Nothing in the layouts' inputs changed, so the
layouts were not built again. The partitions ran side by side from 22:43 with ``-j 5`` and ended
at 23:25, and the two tops ran from 23:25 to 01:12. ``make own-checks``, ``make own-checks
REVISION=eco`` and ``make check-eco-nets`` followed on the same build.

Verdicts
--------

::

   lfe_route_map: SIGNOFF PASS lfe_route_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lfe_slice: SIGNOFF PASS lfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lfe_slice_eco: SIGNOFF PASS lfe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   lfe_top: SIGNOFF PASS lfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   lfe_top_eco: SIGNOFF PASS lfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks failed: none
   eco: own checks failed: none
   eco nets: PASS: only new and reconnected nets differ

The gate-level runs that failed in signoff-07 pass at every configuration::

   PASS  gatesim      24 of 24 items passed, 1377 s      (lfe_slice)
   PASS  gatesim      24 of 24 items passed, 1592 s      (lfe_top)

The record check is not applicable in a ``--record`` run. The tops' DRC took 6,264 and 6,308 s.

Figures
-------

.. list-table:: Figures of the run (signoff-07 or, for the tops, release 1.2 in brackets)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW, workload at TT)
     - IR drop VDD / VSS
     - mutants, all and control
     - coverage, lines and branches
   * - lfe_slice
     - +59.1 (+59.1)
     - +6.5 (+6.5)
     - 34.1 (34.1)
     - 0.53% / 0.21%
     - 27 of 30, 17 of 20
     - 100% / 100%
   * - lfe_route_map
     - +27.5 (+27.5)
     - +6.2 (+6.2)
     - 24.7 (24.7)
     - 0.36% / 0.37%
     - 29 of 30, 19 of 20
     - 100% / 100%
   * - lfe_slice_eco
     - +25.3 (+25.3)
     - +6.0 (+6.0)
     - 34.3 (34.3)
     - 0.53% / 0.23%
     - 28 of 30, 16 of 20
     - 98.4% / 98.4%
   * - lfe_top
     - +42.0 (+46.1)
     - +6.7 (+8.3)
     - 163.7 (163.9)
     - 0.81% / 0.92%
     - 28 of 30, 20 of 20
     - 99.6% / 99.5%
   * - lfe_top_eco
     - +42.0 (+46.1)
     - +6.7 (+7.1)
     - 164.5 (164.6)
     - 0.81% / 0.92%
     - 29 of 30, 20 of 20
     - 99.0% / 98.9%

The mutant survivors are those of signoff-07: slice 7, 21 and 23 (control 97, 103, 106), ECO
slice 7 and 21 (control 96, 101, 103, 107), route map unit 5 (control 101), top 10 and 23, ECO top
23. The top synthesizes to 7,040 cells (6,935 in release 1.2) with 1,944.6 um2 of cell area.
The tops' figures were written into ``runs/signoff.csv`` by this run and committed in 6ace898.
The partitions' rows did not change.

Own checks: flat timing reads setup +9.5 ps and hold +6.8 ps in the base revision and +3.5 ps
and +6.8 ps in the ECO revision, the scan shift check passes at every level (slice 12 chains,
561 cycles, none wrong), and the clock tree, SLVT, reset, link state and floorplan checks pass.
