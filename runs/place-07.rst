place-07 and place-08: every level placed from the current netlists
====================================================================

All three levels were synthesized again and placed with ``make place``. The top now
registers the AHB address phase, reads its registers with one wait state, steps
PLAN_COUNT in halves and gates every queue-manager ready and valid with the
synchronized fabric reset. The first run (place-07) placed the partitions within
the period and left the top 162.6 ps short::

    u_ahb.hresp             u_rst_sync.second   -162.6   buffer 557.9  wire 214.0  425.9 um  1320.7 ps/mm (best 325.6)
    u_ahb.hreadyout         u_rst_sync.second   -105.4   buffer 557.9  wire 221.5  426.4 um
    scan_out[6]             u_slice0/scan_out    -92.4   buffer 728.2  wire 127.0  547.6 um  1346.9 ps/mm (best 330.0)
    u_sequencer.plan_replan u_rst_sync.second    -32.9   buffer 498.7  wire 176.7  356.1 um
    qm1_ret_valid           u_rst_sync.second    -32.6   buffer 311.6  wire  82.8

Nine of the thirteen failing ends start at the fabric reset synchronizer, which sits at
the ``rst_n`` pin on the south edge and reaches the AHB slave 426 um away in the
north-west. The others are the slices' scan outputs on their way to the east edge. On
all of them the resizer had strung BUFx2 and BUFx3 cells at 50 um spacing, which run at
about 1.3 ps/um against 0.33 ps/um for sized repeaters. The flow sized cells for timing
only at the floorplan, before any wire existed, and not again until the clock tree.
The route map unit missed by 21.3 ps from its load buckets into the first stage of the
selection tree (741 ps of logic within 3 um), a logic depth that synthesis had met by
1 ps in its own estimate.

Placement now repairs setup after the resizer and before detailed placement
(``flow/scripts/place_repair.tcl``), with pin swaps and gate copies left out so that the
logic stays as synthesized. On the top it resized 2,683 cells and needed no new buffer,
since the buffers were there and only too small. The top then missed by 45.9 ps at ``qm0_enq_ready``, whose reset gate the
placer had pulled 220 um toward the synchronizer although the slice's pin and the port
are 5 um apart. The slice's side of that gate has about 160 ps after its own output
budget and the reset's side a whole cycle, so each of the twelve gates is now kept in a
3 um box beside its port (``flow/lfe_top/regions.tcl``). A first try kept them in the
whole strip under each slice. The placer then kept every other cell out of the strip,
the port buffers went above it, and the feed-through ports missed by up to 110 ps.

Two faults of the flow were found on the way. A new slice LEF reached the top's
floorplan only after its netlist changed, because the synthesis step loads the LEFs and
was not rebuilt for them, so the top was once floorplanned with the old slice width.
And ``place_macro`` snaps the route map unit to its M4 tracks, which left a 12.04 um
channel above the slices with the taller slice. The unit is now lowered a pitch at a
time until the channel is at most 12 um (11.85 um here).

.. list-table::
   :header-rows: 1

   * - level
     - place-07 WNS / TNS (ps)
     - place-08 WNS / TNS (ps)
   * - slice
     - +11.5 / 0
     - +64.7 / 0
   * - route map unit
     - -21.3 / -60.6
     - +36.1 / 0
   * - top
     - -162.6 / -1,086.7
     - +23.1 / 0

The reset bound from ``rst_n`` through the synchronizer's clear to the queue-manager
ports is met by 181 ps in place-08 and needed neither a new bound nor a move of the
synchronizer. The worst end of the top is now ``u_ahb.hresp`` from ``ahb_hready``
(+23 ps), inside the AHB region.

The slice of place-08 was synthesized from RTL that includes the sweep's new enqueue
wait (``enq_wait``), about 170 cells more than place-07's. Its gain is mostly the
placement repair (+50.5 ps on the old netlist). All three levels pass the floorplan
check. Hold, the shift mode and routability are not judged at placement.
