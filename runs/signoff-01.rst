signoff-01: recorded sign-off runs of every level
=================================================

Each level was run whole with ``signoff run signoff/LEVEL.toml --record`` on the layouts
of route-02, the partitions first, because the top's run reads theirs. The figures went
into ``runs/signoff.csv``, against which later runs are compared.

Slice
-----

Commit 6c758f6 (layout of commit f157754), 2,433 s at four jobs::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    SIGNOFF PASS lfe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - report
   * - setup, func, SS
     - 0.047863 ns, ``u_dequeue.data_cell[6]`` to ``u_bank_pins.g_pins[0].addr[0]``
   * - hold, func, FF
     - 0.006451 ns, ``u_dequeue.w_mask[63]`` to ``u_list.g_entry[8].mask_q[70]/SI``
   * - static IR drop
     - VDD 0.519%, VSS 0.321% (at most 2)
   * - power, workload at TT
     - 34.27 mW
   * - coverage
     - lines 299 of 299, branches 115 of 115
   * - mutants
     - 28 of 30 caught (at least 85%), control draw 14 of 20 (at least 70%)

Route map unit
--------------

Commit 6c758f6 (layout of commit f157754), 1,588 s at four jobs::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lfe_route_map: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - report
   * - setup, func, SS
     - 0.027516 ns, ``u_planner.links_q[157]`` to ``u_planner.links_q[164]``
   * - hold, func, FF
     - 0.006219 ns, ``tbl_region`` to ``u_table.region_q``
   * - static IR drop
     - VDD 0.362%, VSS 0.372% (at most 2)
   * - power, workload at TT
     - 24.66 mW
   * - coverage
     - lines 357 of 357, branches 149 of 149
   * - mutants
     - 28 of 30 caught, 2 set aside by rule; control draw 18 of 20

Top
---

Commit 6c758f6 (layout of commit 8446294), 6,133 s at six jobs, most of it in DRC::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst wire11468/A 0.3235 ns (at most 0.32), u_slice3/ret_cell[6] 0.3235 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.052235 ns (at most 0.047059), u_ahb.phase_addr[9]$_DFF_P_/CLK at 0.3754, mean 0.4276; 47 of 289 port registers over
    PASS  slack        39 of 39 items passed
    PASS  crossings    5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL lfe_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both misses now stand in ``signoff/pending``. The clock port skew passed in the top's
first run (layout of commit f157754), before the top's repair aimed 10% under the slew
limit, which moved the tree.

.. list-table::
   :header-rows: 1

   * - item
     - report
   * - setup, func, SS
     - 0.03423 ns, ``qm0_deq_cell[4]`` to ``u_slice0/deq_cell[4]``
   * - hold, func, FF
     - 0.00337 ns
   * - static IR drop of the top's grid
     - VDD 0.813%, VSS 0.917% (at most 1)
   * - power, workload at TT, whole design
     - 164.4 mW
   * - coverage
     - lines 874 of 878, branches 360 of 362 (the sequencer's default state and the
       plan counter's upper-half carry)
   * - mutants
     - 29 of 30 caught, 2 set aside by rule; control draw 18 of 20

What the runs leave out
-----------------------

The command's own notes, as printed:

* The DRC deck ran on 40 of the slice's 200 windows and 36 of the route map unit's 121.
  Markers in 11 rules that stock blocks break too are not judged.
* ASAP7 has no LVS deck, so metal and vias were traced to the cells' pins and no device
  was extracted. The SRAMs are black boxes taken as their LEF pins.
* Paths through the SRAMs rest on their typical-only views and are estimates.
* Equivalence was proved with ``scan_en`` at 0, and the scan outputs were not compared.
  The scan shift simulation of ``make scan-sim`` covers them.
* Static IR drop was computed with ideal supplies on each partition's M6 pins. The top's
  own drop adds to it.
