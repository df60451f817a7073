eco-02: the ECO route with untouched nets held as special wiring
================================================================

eco-01 rerouted 1,946 nets of the slice where only 404 were new or reconnected. eco-02 keeps
``eco_patch.tcl`` up to its first route and changes how that route is made. The patched
database is written as DEF, and a second session of the router reads it
(``flow/scripts/eco_route_changed.tcl``), turns every net outside the touched list into a
special net whose shapes are the net's own wires, and routes the touched nets alone. Their
wiring is then read back from that session's DEF into the patched database
(``flow/scripts/eco_wires.tcl``), so no other wire of the database is ever rewritten. A read of
the whole base DEF into the base database, written out again, gives the base's DEF byte for byte.
``read_def -incremental`` updates only pins and components, so it cannot carry the wiring back.

Result
------

The first route, of 402 nets with 27,705 held, closed with no violation at the 15th try. The
repair then isolated four base nets from their new loads, and the second route, of 406 nets,
closed at its first try. ``make eco-slice`` took 16 min 22 s at 4 threads, against under two
minutes for eco-01, and most of it went to the tries of the first route.

``scripts/eco_net_diff.py`` on the base DEF and the ECO's ``6_final.def``::

   nets: base 27965, eco 28113
   new 149, removed 1, reconnected and rerouted 257
   held 27707, of which rerouted 0
   nets whose routing differs: 407
   PASS: only new and reconnected nets differ

.. list-table::
   :header-rows: 1

   * - figure
     - eco-01
     - eco-02
   * - cells added
     - 147
     - 149
   * - base nets isolated from new loads
     - 1
     - 4
   * - nets routed differently
     - 1,946
     - 407
   * - held nets rerouted, clock nets among them
     - 1,541
     - 0
   * - setup after the first route, the stage's own extraction
     - -7.8 ps
     - -52.8 ps
   * - setup and hold after repair, the stage's own extraction
     - +18.8 ps, +7.9 ps
     - -0.1 ps, +8.4 ps

New cells that were placed again sit further from their loads, so the first route left setup
worse than eco-01's and the repair ended just short of zero.

The held wires leave the new OA21x2 cells beside R short of M2 tracks. First some pins have
no access at all::

   [ERROR DRT-0073] No access point for eco_gate_2/A2 (OA21x2_ASAP7_75t_R). 24 pins have none
   (...). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The stage now places such a cell again on the nearest other free site, keeps a locked copy on
each site it left, and tries again. It does the same with pins walled in (DRT-9911) and with
the new cells under the markers that a route leaves. Before cells were moved for the markers,
a route with every pin reached ended with violations between the two input nets of one new
cell::

   [WARNING DRT-9910] 73 violations are left after 25 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room at the places
   above: a lower density or more padding, a larger die, or more layers.
     5 at ( 38.81 48.17 ) - ( 38.84 48.22 ): more nets than tracks
     Cells under those on the low layers: 26 OA21x2_ASAP7_75t_R.

Of the 73 markers, 71 lie between two touched nets, such as the A2 and B nets of eco_gate_72
(``_03847_`` and ``_18977_``), as M2 end-of-line keep-out and spacing. Two lie between a touched
net and a held one. A free site on either side of every new cell did not change this, because
the two nets meet inside the cell.

.. list-table::
   :header-rows: 1

   * - try
     - pins without access
     - violations left
     - cells placed again
   * - 1 to 3
     - 20, 5, 4
     - not routed
     - 14, 3, 1
   * - 4
     - 3 walled in
     - 234 after 3 rounds
     - 28
   * - 5 to 7
     - 7, 7, 2
     - not routed
     - 5, 3, 1
   * - 8
     - 0
     - 35 after 24 rounds
     - 11
   * - 9 to 12
     - 5, 6, 5, 2
     - not routed
     - 3, 3, 2, 1
   * - 13
     - 0
     - 23 after 25 rounds
     - 6
   * - 14
     - 1
     - not routed
     - 1
   * - 15
     - 0
     - 0
     - none

A try that routes takes one to three minutes at 4 threads, and one that stops at pin access
about 40 s.

Sign-off
--------

``signoff run signoff/lfe_slice_eco.toml -j 4 --only frozen,equiv,placement,routing,slack,clocks,electrical,goals``::

   PASS  placement    4 of 4 items passed
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst eco_gate_115/A2 0.3232 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed

Setup at SS in func mode is +24.6 ps (``u_deq_port.p_mask[110]`` to ``u_list.entry_valid[12]``),
against +41.3 ps for eco-01, and hold at FF is +6.5 ps, against +7.4 ps. eco_gate_115 is one of
the cells that the tries placed again. DRC and LVS were not run.

Open
----

The placement of the new cells beside R causes the tries. Under the held wiring their M2 pin
access needs sites where the held M2 tracks above are free, and the stage finds them one failed
route at a time. The slew miss at eco_gate_115/A2 is open. ``make check-eco-nets`` fails on eco-01 with 1,541 held nets rerouted and
passes on eco-02.
