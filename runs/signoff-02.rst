signoff-02: the base revision signed off from a clean checkout
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit fc8da84 with an
empty ``build/``. It synthesized and routed every level (the layouts of route-03, equal
byte for byte to those of the working tree), wrote the hand-off views, ran the sign-off
command on the slice and the route map unit side by side and then on the top, and then the
own checks. It ended with ``make signoff failed: none`` after about 2 h 40 min. The figures
went into ``runs/signoff.csv``.

::

   lfe_slice: SIGNOFF PASS lfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lfe_route_map: SIGNOFF PASS lfe_route_map: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lfe_top: SIGNOFF PASS lfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks failed: none

The not-applicable checks are the same at each level: no [frozen] table (the base is no
ECO), no antenna rules in the kit, no [[rebuilt]] view, no [[fault]], and ``record``,
which writes the figures instead of comparing them in a recording run. The partitions
have no ``levels`` check, since they hold no hardened block.

Report lines
------------

.. list-table::
   :header-rows: 1

   * - level
     - item
     - report
   * - slice
     - setup, func, SS
     - 0.048241 ns, ``u_list.head[8]`` to ``u_return.ret_mask[68]``
   * - slice
     - hold, func, FF
     - 0.007102 ns, ``scan_in[6]`` to ``u_bank_pins.g_pins[3].wdata[104]/SI``
   * - slice
     - port skew, func, SS
     - 0.015338 ns (at most 0.047059), 0 of 1633 port registers over
   * - route map unit
     - setup, func, SS
     - 0.027516 ns, ``u_planner.links_q[157]`` to ``u_planner.links_q[164]``
   * - route map unit
     - hold, func, FF
     - 0.006219 ns, ``tbl_region`` to ``u_table.region_q``
   * - top
     - setup, func, SS
     - 0.010038 ns, ``ahb_hwdata[0]`` to ``u_ahb.enable``
   * - top
     - hold, func, FF
     - 0.013302 ns, ``link_down[56]`` to ``u_link_capture.link_down_q[56]``
   * - top
     - port skew, func, SS
     - 0.042476 ns (at most 0.047059), ``u_ahb.tbl_wdata[0]`` at 0.3696, mean 0.4121; 0 of 289
       port registers over
   * - top
     - slew, func, SS
     - 0 pins over; worst ``u_stranded.eighth_count[6][4]/SE`` 0.1909 ns (at most 0.32)
   * - top
     - static IR drop
     - VDD 0.813%, VSS 0.917% (at most 1)
   * - top
     - power, workload at TT
     - 164.9 mW for the whole design
   * - top
     - levels
     - ``lfe_slice`` and ``lfe_route_map`` reports say PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-01 (route-02)
     - signoff-02 (route-03)
   * - top verdict
     - FAIL, two misses listed as pending
     - PASS
   * - top, worst slew at SS
     - 0.3235 ns, 8 pins over 0.32
     - 0.1909 ns, none over
   * - top, port skew at SS
     - 52.2 ps, 47 of 289 over 47.1
     - 42.5 ps, none over
   * - top, setup / hold
     - +34.2 / +3.4 ps
     - +10.0 / +13.3 ps
   * - slice, setup / hold
     - +47.9 / +6.5 ps
     - +48.2 / +7.1 ps
   * - route map unit, setup / hold
     - +27.5 / +6.2 ps
     - +27.5 / +6.2 ps
   * - top, static IR drop
     - 0.92%
     - 0.92%
   * - whole design, workload power at TT
     - 164.4 mW
     - 164.9 mW
   * - flat timing, worst setup / hold
     - +4.4 / +1.4 ps
     - +2.6 / +4.7 ps

The top's setup margin fell from 34.2 to 10.0 ps. The worst path is an AHB input, whose
register now arrives at the mean and whose path carries hold buffers for the fast corner
(route-03). The own checks' figures are in route-03; the clean run's own checks gave the
same figures.

The testbench of this run is that of commit fc8da84. Testbench changes that landed after it
were run with the bench, coverage and mutant checks alone (``runs/mutants.rst``).
