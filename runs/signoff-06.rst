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

Clock, slew and threshold-voltage figures
-----------------------------------------

These figures were read after the run from its reports in the same build: the clock tree and
threshold-voltage tables of the own checks of both revisions, and the clocks and electrical
checks of the sign-off reports. Insertion and skew are at SS. The bench's case with four
destinations on the failed link took 1,066 cycles in both revisions.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - insertion inside the slice, the route map unit
     - 241.3 to 276.0 ps, 177.8 to 211.8 ps
     - 248.3 to 282.7 ps, as the base
   * - insertion from the top's pin, ``clk`` and ``ref_clk``
     - 384.2 to 463.7 ps, 95.0 to 100.3 ps
     - 384.2 to 470.4 ps, 95.0 to 100.3 ps
   * - skew inside the slice, the route map unit, across the hierarchy
     - 34.7, 34.0, 79.5 ps
     - 34.4, 34.0, 86.2 ps
   * - port registers from the mean arrival (slice, route map unit, top)
     - 15.3, 15.7, 27.5 ps
     - 16.8, 15.7, 27.5 ps
   * - worst slew at SS (slice, route map unit, top)
     - 241.3, 183.0, 276.6 ps
     - 284.4, 183.0, 276.6 ps
   * - SLVT cells (slice, whole design)
     - 255 of 27,018 (0.9%), 1,026 of 141,481 (0.7%)
     - 255 of 27,181 (0.9%), 1,026 of 142,133 (0.7%)

::

   lfe_slice                clk           5963     241.3     276.0    34.7
   hierarchy                clk                    384.2     463.7    79.5
   port_skew/func/SS/clk: 0.027539 ns (at most 0.047059), u_ahb.phase_write$_DFF_P_/CLK at 0.3734, mean 0.401; 0 of 288 port registers over
   slew/func/SS: 0 pins over; worst eco_gate_127/A2 0.2844 ns (at most 0.32)

The top's 12,715 placed standard cells of this run are the 12,720 instances without taps and fill
that route-06 counts, less the four slices and the route map unit.
