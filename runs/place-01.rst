place-01: first placement of the synthesized levels
===================================================

All three levels were placed from the synthesized netlists, each partition from its own
outline at 50% and 52% and the top from the partitions' placed views. The partitions met
the clock at placement (slice +43.3 ps, route map unit +5.9 ps). The top missed by
348 ps.

The netlists were read with the constraints that synthesis had copied next to them. Those
still named the plan ports of the parallel broadcast, so the slice's ``plan_write_*``
inputs were left without an input delay and ``plan_group_*`` matched nothing. The flow
now reads each level's functional constraints directly. Run on the old copy, the
global-placement check (``make gpl-slice``) fails on both faults::

    gpl: unconstrained or unclocked endpoints, see .../gpl_checks.rpt
    gpl: [WARNING STA-0366] port 'plan_group_link*' not found.
    gpl: [WARNING STA-0366] port 'plan_group_mask*' not found.
    Error: gpl_checks.tcl, 51 gpl: 3 failures

and passes on the functional constraints.

The top's two failing endpoints were scan paths that the functional constraints time at
250 ps::

    scan_out[1]            663.18  955.83  -292.65  (slice 0's chain, 16 buffers to the east edge)
    u_link_capture.link_down_q[162]/SI  scan_in[63]  -348.12  (clk input into the ref_clk chain)

The floorplan check also caught two faults of the flow itself: the route map unit was
snapped 0.14 um high, which made its channel 12.14 um, and the check lost chains whose
ends the repair had buffered. The unit is now placed on the M4 grid rounded down (11.94 um)
and the check follows repair buffers.

Not run: clock tree, routing, hold.
