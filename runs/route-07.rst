route-07: the slice and the top laid out again after two RTL fixes
=================================================================

Two faults were mended in the RTL, so the slice and the top were built again from the
floorplan with the flow unchanged. The route map unit's RTL did not change, and its layout is
route-03's, rebuilt byte for byte (DEF md5 ``b1534645...``).

* Slice. A dequeue behind a waiting enqueue of its cell waited for it. When that enqueue was
  moved on arrival and waited for a list credit, the dequeue port filled, and a QM that takes no
  copy of a cell while it owes a dequeue of it could never take the list head's copy, so no
  credit came back and the slice stopped. The dequeue is now merged into the waiting enqueue: its
  mask is cleared from the enqueue's P or hold register and it leaves the port (commit
  439a783). The merge costs 236 synthesized cells and no flop.
* Top. The reference reset asserts asynchronously, and the hold built from its synchronizer
  gated the 192 ``link_up`` flops, the 192 ``pending`` flops and ``replan_wanted`` directly. An
  assertion at the edge that first registers a link's new level could reach them at different
  edges and lose the link's failure. The hold now passes a two-stage synchronizer
  (``u_link_state.u_hold_sync``) before it fans out (commit 42cc40d). Its first stage matches the
  flow's pattern for synchronizer first stages, so no scan chain ends on it.

``make route`` at commit 439a783 built the slice and then the top in 16 minutes on six
threads. The same DEFs came out again at commit 2c4c8ff, when the flow rebuilt every stage
from the floorplan: slice ``fffb4948...``, top ``c5737791...``. The slice is the new frozen base
of the ECO revision (eco-05).

Result
------

Sign-off's slack and electrical checks on the routed levels, and the own checks of the base
revision:

.. list-table::
   :header-rows: 1

   * - figure
     - route-03 and route-06 (release 1.2)
     - route-07
   * - slice setup, hold
     - +48.2, +7.1 ps
     - +59.1, +6.5 ps
   * - slice synthesized cells, cell area
     - 21,219, 4,309.7 um2
     - 21,455, 4,336.3 um2
   * - route map unit setup, hold
     - +27.5, +6.2 ps
     - +27.5, +6.2 ps (same layout)
   * - top setup, hold
     - +46.1, +8.3 ps
     - +42.0, +6.7 ps
   * - flat setup, hold (own checks)
     - +9.5, +6.8 ps
     - +9.5, +6.8 ps
   * - top hold buffers, of which kept at global routing
     - 1,154, 152 of 742
     - 497, 240 of 1,038
   * - top slew, setup and wire-length buffers (by name)
     - 2,173
     - 2,170
   * - top instances without taps and fill
     - 12,720
     - 12,153
   * - global route edges over the reserve, slice and top
     - 6 and 1, one track each
     - 79 and 2, one track each, all with free tracks
   * - ``clk`` insertion from the top's pin, skew across the hierarchy
     - 384.2 to 463.7 ps, 79.5 ps
     - 396.8 to 453.2 ps, 56.4 ps

The slice's worst setup path now runs from ``u_dequeue.read_cell[2]`` to a bank's chip enable
(``u_bank_pins.g_pins[2].ce``), and its worst hold path from ``u_dequeue.w_mask[86]`` to
``u_plan.g_group[0].mask[75]``. The top's worst setup
path is still an AHB input (``ahb_haddr[14]`` to ``u_ahb.hresp``), and its worst hold path is a
scan input (``scan_in[57]`` to ``u_sequencer.g_group[4].mask[106]``). Flat setup is set by the
same path inside the route map unit as before.

The top's new clock tree puts the partitions' clock pins between 176.1 and 241.4 ps from the top's
pin, and the skew across the hierarchy falls from 79.5 to 56.4 ps. The clock tree stage placed
257 hold pads, against 1,002 in route-06. The global route
stage placed 1,038 hold pads, of which the trim took out 798. The two edges left over the reserve
lie at (206.3, 204.1) and (171.0, 314.1) um, in the channel above the slices and beside the route
map unit. In the slice, 79 edges end one track over the reserve, against 6 in route-03. The
edges lie in one band, 30 to 80 um from the west edge and 120 to 140 um from the south edge,
and every one still has free tracks. The merge adds a 128-bit select in front of each of the
enqueue port's two mask registers, but what crowds that band was not traced. Detailed routing
ends with no violation at both levels.

Own checks
----------

``make own-checks`` passed every check on these layouts: the scan shift at all three levels with
both resets asserted (12, 8 and 64 chains, none wrong), the four-state reset run, the link state
check, flat timing, SLVT share, clock tree and floorplan.
