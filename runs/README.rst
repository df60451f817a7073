Runs
====

Each row is one run of a level through placement (``make place``) or further. Setup
figures are taken at the slow corner (SS, 0.63 V, 100 C). At placement they come from
the report of ``make place-timing``, after detailed placement, with ideal clocks and
placement parasitics. Routed figures come from the slack check of sign-off on the
final DEF, with extracted parasitics, and the overflow is that left at the end of global
routing. Hold is judged only once the clock tree is built, at the fast corner (FF,
0.77 V, 25 C). Utilization is given at the start (synthesized cells and macros over the
core) and after the last stage run (scan flops, taps, clock and repair buffers
included, fill left out). The SRAM views are typical only, with the constraints'
derate, so every figure that crosses a bank is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization (%)
     - die (um)
     - record
   * - place-01
     - slice
     - 3_place
     - +43.3
     - 0
     - not judged
     - not run
     - not run
     - 23,236
     - 49.6 / 53.4
     - 95.04 x 187.92
     - `<place-01.rst>`_
   * - place-01
     - route map unit
     - 3_place
     - +5.9
     - 0
     - not judged
     - not run
     - not run
     - 21,045
     - 51.4 / 56.8
     - 100.66 x 101.52
     - `<place-01.rst>`_
   * - place-01
     - top
     - 3_place
     - -348.2
     - -9,285
     - not judged
     - not run
     - not run
     - 23,410
     - n/a / 60.8
     - 436.32 x 319.68
     - `<place-01.rst>`_
   * - place-02
     - slice
     - 3_place
     - +34.6
     - 0
     - not judged
     - not run
     - not run
     - 23,267
     - 49.6 / 53.4
     - 95.04 x 187.92
     - `<place-02.rst>`_
   * - place-02
     - route map unit
     - 3_place
     - +5.9
     - 0
     - not judged
     - not run
     - not run
     - 21,045
     - 51.4 / 56.8
     - 100.66 x 101.52
     - `<place-02.rst>`_
   * - place-02
     - top
     - 3_place
     - -497.7
     - -12,466
     - not judged
     - not run
     - not run
     - 23,420
     - n/a / 60.8
     - 436.32 x 319.68
     - `<place-02.rst>`_
   * - place-03
     - top
     - 3_place
     - -569.7
     - -17,428
     - not judged
     - not run
     - not run
     - not recorded
     - n/a / 60.8
     - 436.32 x 319.68
     - `<place-03.rst>`_
   * - place-04
     - top
     - 3_place
     - -493.7
     - -12,449
     - not judged
     - not run
     - not run
     - 23,719
     - n/a / 60.8
     - 436.32 x 319.68
     - `<place-03.rst>`_
   * - place-05
     - slice
     - 3_place
     - +34.0
     - 0
     - not judged
     - not run
     - not run
     - 23,267
     - 49.6 / 53.4
     - 95.04 x 187.92
     - `<place-05.rst>`_
   * - place-05
     - route map unit
     - 3_place
     - +5.7
     - 0
     - not judged
     - not run
     - not run
     - 21,045
     - 51.4 / 56.8
     - 100.66 x 101.52
     - `<place-05.rst>`_
   * - place-05
     - top
     - 3_place
     - -387.1
     - -11,946
     - not judged
     - not run
     - not run
     - 23,629
     - n/a / 60.8
     - 436.32 x 319.68
     - `<place-05.rst>`_
   * - place-06
     - slice (20 list entries)
     - 3_place
     - +11.5
     - 0
     - not judged
     - not run
     - not run
     - 25,929
     - 49.5 / 53.8
     - 96.34 x 192.24
     - `<place-06.rst>`_
   * - place-07
     - slice
     - 3_place
     - +11.5
     - 0
     - not judged
     - not run
     - not run
     - 25,933
     - 49.5 / 54
     - 96.34 x 192.24
     - `<place-07.rst>`_
   * - place-07
     - route map unit
     - 3_place
     - -21.3
     - -60.6
     - not judged
     - not run
     - not run
     - 20,652
     - 51.4 / 57
     - 100.66 x 101.52
     - `<place-07.rst>`_
   * - place-07
     - top
     - 3_place
     - -162.6
     - -1,087
     - not judged
     - not run
     - not run
     - 23,707
     - n/a / 61
     - 441.50 x 324.00
     - `<place-07.rst>`_
   * - place-08
     - slice
     - 3_place
     - +64.7
     - 0
     - not judged
     - not run
     - not run
     - 26,123
     - 49.4 / 53.7
     - 96.77 x 192.24
     - `<place-07.rst>`_
   * - place-08
     - route map unit
     - 3_place
     - +36.1
     - 0
     - not judged
     - not run
     - not run
     - 20,653
     - 51.4 / 56.8
     - 100.66 x 101.52
     - `<place-07.rst>`_
   * - place-08
     - top
     - 3_place
     - +23.1
     - 0
     - not judged
     - not run
     - not run
     - 23,783
     - n/a / 61
     - 443.23 x 324.00
     - `<place-07.rst>`_
   * - route-01
     - slice
     - 6_final
     - +47.9
     - 0
     - +6.5
     - 4 edges (1 track each over the reserve)
     - 0
     - 29,175
     - 49.4 / 56
     - 96.77 x 192.24
     - `<route-01.rst>`_
   * - route-01
     - route map unit
     - 6_final
     - +27.5
     - 0
     - +6.2
     - 0
     - 0
     - 21,863
     - 51.4 / 58
     - 100.66 x 101.52
     - `<route-01.rst>`_
   * - route-02
     - slice
     - 6_final
     - +47.9
     - 0
     - +6.5
     - 4 edges (1 track each over the reserve)
     - 0
     - 29,175
     - 49.4 / 56
     - 96.77 x 192.24
     - `<route-02.rst>`_, `<signoff-01.rst>`_
   * - route-02
     - route map unit
     - 6_final
     - +27.5
     - 0
     - +6.2
     - 0
     - 0
     - 21,863
     - 51.4 / 58
     - 100.66 x 101.52
     - `<route-02.rst>`_, `<signoff-01.rst>`_
   * - route-02
     - top
     - 6_final
     - +34.2
     - 0
     - +3.4
     - 5 edges (1 track each over the reserve)
     - 0
     - 30,791
     - n/a / 62
     - 443.23 x 324.00
     - `<route-02.rst>`_, `<signoff-01.rst>`_
   * - route-03
     - slice
     - 6_final
     - +48.2
     - 0
     - +7.1
     - 6 edges (1 track each over the reserve)
     - 0
     - 29,168
     - 49.4 / 56
     - 96.77 x 192.24
     - `<route-03.rst>`_, `<signoff-02.rst>`_, `<signoff-03.rst>`_
   * - route-03
     - route map unit
     - 6_final
     - +27.5
     - 0
     - +6.2
     - 0
     - 0
     - 21,859
     - 51.4 / 58
     - 100.66 x 101.52
     - `<route-03.rst>`_, `<signoff-02.rst>`_, `<signoff-03.rst>`_
   * - route-03
     - top
     - 6_final
     - +10.0
     - 0
     - +13.3
     - 61 edges (63 tracks over the reserve)
     - 0
     - 31,626
     - n/a / 62
     - 443.23 x 324.00
     - `<route-03.rst>`_, `<signoff-02.rst>`_, `<signoff-03.rst>`_
   * - eco-01
     - ECO slice
     - 6_final
     - +41.3
     - 0
     - +7.4
     - not judged
     - 0
     - 27,164 placed (147 added)
     - 49.4 / 56
     - 96.77 x 192.24
     - `<eco-01.rst>`_, `<signoff-03.rst>`_
   * - eco-02
     - ECO slice, held wiring
     - 6_final
     - +24.6
     - 0
     - +6.5
     - not judged
     - not run
     - 27,166 placed (149 added)
     - 49.4 / 56
     - 96.77 x 192.24
     - `<eco-02.rst>`_
   * - eco-03
     - ECO slice, held wiring
     - 6_final
     - +41.0
     - 0
     - +6.8
     - not judged
     - 0 (40 of 200 windows)
     - 27,181 placed (164 added)
     - 49.4 / 56
     - 96.77 x 192.24
     - `<eco-03.rst>`_
   * - eco-04
     - ECO slice, held wiring (the only ECO route)
     - 6_final
     - +41.0
     - 0
     - +6.8
     - not judged
     - 0
     - 27,181 placed (164 added)
     - 49.4 / 56
     - 96.77 x 192.24
     - `<eco-04.rst>`_
   * - route-04
     - top
     - 6_final
     - +40.4
     - 0
     - +8.8
     - 1 edge (1 track over the reserve)
     - 0
     - 25,312
     - not recomputed
     - 443.23 x 324.00
     - `<route-04.rst>`_, `<diag-01.rst>`_
   * - route-05 (t5, not adopted)
     - top, hold repair on the first global route
     - 6_final
     - +36.0
     - 0
     - +8.4
     - 1 edge (1 track over the reserve)
     - not run
     - 24,984 (1,382 hold buffers)
     - not recomputed
     - 443.23 x 324.00
     - `<route-05.rst>`_
   * - route-06
     - top, surplus hold pads of global routing taken out
     - 6_final
     - +46.1
     - 0
     - +8.3
     - 1 edge (1 track over the reserve)
     - 0
     - 24,722 (1,154 hold buffers)
     - not recomputed
     - 443.23 x 324.00
     - `<route-06.rst>`_
   * - route-07
     - slice, dequeue merged into a waiting enqueue
     - 6_final
     - +59.1
     - 0
     - +6.5
     - 79 edges (1 track each over the reserve)
     - 0
     - 28,950
     - 49.7 / 54.2
     - 96.77 x 192.24
     - `<route-07.rst>`_, `<signoff-07.rst>`_, `<signoff-08.rst>`_, `<signoff-09.rst>`_
   * - route-07
     - top, reference reset hold through a synchronizer
     - 6_final
     - +42.0
     - 0
     - +6.7
     - 2 edges (1 track each over the reserve)
     - 0
     - 24,160 (497 hold buffers)
     - not recomputed
     - 443.23 x 324.00
     - `<route-07.rst>`_, `<signoff-07.rst>`_, `<signoff-08.rst>`_, `<signoff-09.rst>`_
   * - eco-05
     - ECO slice on route-07's slice, held wiring
     - 6_final
     - +25.3
     - 0
     - +6.0
     - not judged
     - 0
     - 29,132 (183 added)
     - 49.7 / 54.2
     - 96.77 x 192.24
     - `<eco-05.rst>`_, `<signoff-07.rst>`_, `<signoff-08.rst>`_, `<signoff-09.rst>`_
