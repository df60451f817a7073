route-04: the top without crosstalk repair, its constraints read on the global route, chains by gate
=====================================================================================================

The top of route-03 held 31,626 cells for 6,935 from synthesis. diag-01 traced most of its
repair buffers to the router's crosstalk repair at global routing (5,584 buffers on 4,603 nets
into or over the partitions), which answers no limit of the specification, and found the hold
repair at that stage working against a port reference chosen on placement estimates. This run
takes both out at their cause, and changes the shift chains so that fewer shift paths cross
from one gated branch of the sequencer to another. The slices and the route map unit are not
touched: their DEFs are route-03's byte for byte.

Changes
-------

* ``CROSSTALK_REPAIR = 0`` in the top's configuration, read before global routing through
  ``flow/scripts/grt_prepare.tcl`` from the router settings in ``tools/``.
* ``flow/scripts/grt_prepare.tcl`` routes the top once, estimates the global route's
  parasitics and reads the functional constraints again, so that the port budgets count from
  the mean arrival that the routed tree gives. The clock tree stage had chosen it on placement
  estimates, about 10 ps early at the fast corner.
* ``SCAN_CHAIN_BY_GATE = 1`` (the top alone): ``flow/scripts/scan_stitch.tcl`` deals the clock
  domain's flops to chains gate by gate, the gates in the order of their median place along
  the port edge, and each run across its chain by the shorter of one pass or the away-and-back
  order. Sign-off reads hold on shift paths between gated branches several ps worse than the
  flow, so those paths took the largest share of the hold margin's buffers.

Runs
----

Each run rebuilt the top from synthesis to GDS in about three minutes. It was judged by the
global route's congestion reports, then by ``signoff run signoff/lfe_top.toml --only
slack,electrical`` and ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over the reserve (final report)
     - slew and load buffers
     - hold buffers
     - top setup, hold (ps)
     - flat setup, hold (ps)
   * - route-03
     - release 1.0
     - 61
     - 5,979
     - 2,392
     - +10.0, +13.3
     - +2.6, +4.7
   * - t1
     - crosstalk repair off
     - 1
     - 166
     - 2,421
     - +26.0, +4.5
     - not run
   * - t2
     - and constraints read on the global route
     - 1
     - 165
     - 2,290
     - +29.6, +7.6
     - +9.5, +5.1
   * - t3
     - and chains ordered by gate inside their strips
     - 8
     - 176
     - 1,945
     - +45.2, +6.9 (electrical fails, 4 pins over the slew limit)
     - +9.5, +4.7
   * - t4 (route-04)
     - and chains dealt by gate
     - 1
     - 159
     - 1,744
     - +40.4, +8.8
     - +9.5, +6.8

In t3 every chain cut from a strip along the channel between the slice row and the route map
unit held all eight gated groups of the sequencer, and each group's run crossed the channel
twice, so the scan hops crossed one column of the channel 52 times where the strip order
crossed it 5 times. Dealing by gate brings that to 13 to 15 and the scan wire from 13.9 to
12.2 mm, and the hold buffers in the channel from 754 to 418. A placement blockage of 35%
density over the channel was tried as well and stopped detailed placement (DPL-0033, tap cells
under the blockage).

Result
------

``make route`` builds route-04 at the default thread count with the same DEF as the run at
four threads (md5 ``d95e47e8...``). Cells in the final DEF, taps and fill left out, counted by
name:

.. list-table::
   :header-rows: 1

   * - cells
     - route-03
     - route-04
   * - from synthesis (logic and flops)
     - 6,929
     - 6,923
   * - slew and load buffers (``load_slew``)
     - 5,979
     - 159
   * - setup buffers (``rebuffer``)
     - 1,821
     - 2,005
   * - wire-length buffers (``max_length``, ``wire``)
     - 57
     - 9
   * - slew, setup and wire-length buffers together
     - 7,857
     - 2,173
   * - hold buffers, at the clock tree and at global routing
     - 2,392 (835, 1,557)
     - 1,744 (1,002, 742)
   * - port buffers (``input``, ``output``)
     - 2,135
     - 2,142
   * - clock buffers, scan and test enable buffers, others
     - 311
     - 328
   * - all
     - 19,624
     - 13,310

Global routing leaves one gcell edge one track over the reserve in each of the stage's
congestion reports, against 61 edges in route-03. It lies in the lowest gcell rows of the
channel above slice 2 (x 265.6 um) or at the east corner of the spine's mouth (x 227.4 um).
Of the 27 nets that cross it, 12 are plan broadcast repeaters and 9 are the partitions' scan
wires to the top's east edge. Detailed routing ends with no violation.

The top's worst setup path is now an AHB input (``ahb_hsize[2]`` to ``u_ahb.hresp``, +40.4 ps),
and flat setup is set by a path inside the route map unit (+9.5 ps, ``u_loads.g_bank[0].bucket_q[31]``
to ``u_select.a_index_q[0][0]``, launched 62 ps later than it is captured). The clock
latencies from the top's pin moved with the new tree and are given in the integration notes.

What remains
------------

* One edge over the reserve. The 143 broadcast bits fill 143 tracks of every column of the
  channel, and the repeater tree planned from the centre of the slice row that diag-01 proposes
  was not tried. The slices' scan wires run along the channel to the top's scan ports on the east
  edge.
* 1,744 hold buffers. In t3 about 1,000 of those placed at global routing were on the
  ``link_down`` inputs, whose budget counts from the reference register of ``ref_clk`` with no
  common-path credit, and sign-off still read those paths within 9 ps of zero. The share of
  each group in route-04 was not counted.
* The sequencer and link-state registers were not moved, and the long buses were not assigned to
  M5 to M7: diag-01 found that assignment alone raised overflow to 21 edges.
