signoff-03: release 1.0, both revisions
=======================================

Every configuration of both revisions was run with ``signoff run --release`` on one build,
made in a fresh clone of commit 29b472e with an empty ``build/``. ``make route``, ``make
eco``, ``make eco-route`` and ``make handoff`` rebuilt every layout first (about 12
minutes), each DEF equal byte for byte to the one in the working tree: route-03 for the
base, eco-01 for the ECO slice. The release bars leave nothing open, and each run compared
its figures with ``runs/signoff.csv`` (the ``record`` check).

::

   lfe_slice: SIGNOFF PASS lfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_route_map: SIGNOFF PASS lfe_route_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_slice_eco: SIGNOFF PASS lfe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lfe_top: SIGNOFF PASS lfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   lfe_top_eco: SIGNOFF PASS lfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Order of the runs
-----------------

A top's power check adds the partitions' power from their reports, and takes it only from a
whole run. The tops' recorded power was measured on the workload window of the earlier
testbench, so it had to be recorded again once the partitions' whole runs existed. The runs
therefore went in three steps on the same build:

1. The slice, the route map unit and the ECO slice side by side, 5 cores each, on commit
   29b472e, which holds their recorded figures: the bench and power figures of the
   128-destination testbench, and the ECO slice's rows from eco-01.
2. ``--only bench,power,levels --record`` on the top (163.9 mW, commit 43106ae), and the
   ECO top's figure set with ``levels`` (164.6 mW, commit 0d05db4).
3. ``lfe_top`` on 43106ae and ``lfe_top_eco`` on 0d05db4, side by side.

The commits between 29b472e and 0d05db4 change the ECO nets check, CI and the recorded
figures, and nothing that a sign-off run reads but ``runs/signoff.csv``. Each report lists
the hash of every file it read. Release 1.0 is commit 0d05db4.

Report lines
------------

.. list-table::
   :header-rows: 1

   * - configuration
     - item
     - report
   * - ``lfe_slice``
     - setup / hold
     - +48.2 ps (func, SS) / +7.1 ps (func, FF)
   * - ``lfe_slice``
     - mutants, coverage
     - 28 of 30, 17 of 20 in control logic; lines and branches 100%
   * - ``lfe_route_map``
     - setup / hold
     - +27.5 ps / +6.2 ps
   * - ``lfe_route_map``
     - mutants, coverage
     - 29 of 30 (21 and 25 set aside by rule and redrawn), 19 of 20; lines and branches 100%
   * - ``lfe_slice_eco``
     - frozen, goals
     - 8 of 8; ``eco_cells`` 147 (at most 250)
   * - ``lfe_slice_eco``
     - setup / hold, port skew
     - +41.3 ps / +7.4 ps, 15.0 ps
   * - ``lfe_slice_eco``
     - mutants, coverage
     - 26 of 30, 16 of 20; lines 98.3%, branches 98.3%
   * - ``lfe_top``
     - setup / hold
     - +10.0 ps (``ahb_hwdata[0]`` to ``u_ahb.enable``) / +13.3 ps
   * - ``lfe_top``
     - port skew, IR drop
     - 42.5 ps (at most 47.1), 0.92% (at most 1)
   * - ``lfe_top``
     - mutants, coverage
     - 29 of 30 (21 and 29 set aside by rule and redrawn), 20 of 20; lines 99.5%, branches 99.4%
   * - ``lfe_top``
     - levels, gatesim
     - 2 of 2, 24 of 24
   * - ``lfe_top_eco``
     - frozen, equiv, levels
     - 4 of 4 (netlist, clock tree, ports and logic as the base top's), 6 of 6, 2 of 2
   * - ``lfe_top_eco``
     - setup / hold, IR drop
     - +10.0 ps / +13.3 ps, 0.92%
   * - ``lfe_top_eco``
     - mutants, coverage
     - 29 of 30 (21 and 29 set aside by rule and redrawn), 20 of 20; lines 99.0%, branches 98.9%

Every gate-level check passed 24 of 24 runs, the scan shift around a hit included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-02)
     - base (this run)
     - ECO (this run)
   * - ``failover_cycles``, all 128 destinations on the failed link
     - not measured
     - 1,191
     - 1,191
   * - failover with four destinations on the failed link
     - 1,066
     - 1,066
     - 1,066
   * - slice power, workload at TT
     - 34.4 mW
     - 34.1 mW
     - 34.3 mW
   * - whole design power
     - 164.9 mW
     - 163.9 mW
     - 164.6 mW

The power figures moved with the testbench's workload window (20,593 to 29,573 ns, where it
was 9,087 to 17,168 ns). The layouts are those of signoff-02.

Not run or not judged
---------------------

* DRC: the kit's deck runs on a sample of windows, 40 of 200 at the slice, 36 of 121 at the
  route map unit and 297 of 1,485 at each top, with the default seed. The router reported no
  violation on the whole of each layout. A second seed was not run.
* ``antenna`` has nothing to judge in the kit, no view is listed under ``[[rebuilt]]`` and no
  ``[[fault]]`` is listed. ``levels`` does not apply to the partitions.
* The top's top-level slack is taken with the partitions' Liberty views. Flat timing of
  both netlists comes from the own checks.

Own checks
----------

``make own-checks`` and ``make own-checks REVISION=eco`` on the same build both ended with
``own checks failed: none``: 64 chains shift with none wrong, 0 unknown values after reset,
flat setup +2.6 ps and hold +4.7 ps (ECO +1.4 and +6.4 ps), SLVT 0.9% of the slice, and the
clock figures of route-03 and eco-01. ``make check-eco-nets`` fails, as on eco-01: 1,541
nets that kept their pins were routed anew.
