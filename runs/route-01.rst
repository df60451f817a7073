route-01: the slice and the route map unit routed to GDS
========================================================

Both partitions were taken from placement through the clock tree, global and detailed
routing, fill and GDS with ``make route-slice`` and ``make route-route-map``, at the slow
and fast corners together. The clock tree is built of BUFx12f LVT cells with clock wires
estimated on M5, a skew limit of 40 ps and a slew aim of 60 ps. The banks' clock pins are
taken off the clock net before the tree is built. Afterwards each bank gets a buffer
beside its clock pin, fed from the tree net that brings the pin nearest 50 ps ahead of
the mean register (``flow/scripts/bank_clocks.tcl``). The SDC is then read again, so
that the port budgets count from the tree's mean arrival, and setup and hold are
repaired with a 6 ps hold margin. The ECO room around the slice's R and dequeue
registers is padded again before every legalization. Antennas are repaired after global
and detailed routing.

Clock tree
----------

The first trees hung the banks straight on tree nets up to 77 um away. The wire made
them 9 to 24 ps early instead of 50, and one bank 57 ps late, which took 2,471 hold
buffers at the tree stage. With a buffer at each clock pin every bank lands 48 to 60 ps
ahead of the registers and the hold buffers fell to 1,657. A first count of the skew read
130 ps because it took in the banks, whose cells report no macro flag to the timer. The
count now goes by the cell's LEF class.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - slice
     - route map unit
   * - register latency (ps)
     - 245.2 to 287.7
     - 187.6 to 222.2
   * - register skew (ps)
     - 42.5
     - 34.6
   * - banks ahead of the mean register (ps)
     - 48.0 to 59.5
     - 48.8 to 53.9
   * - clock buffers
     - 346
     - 170
   * - hold buffers, tree / global route
     - 1,657 / 812
     - 563 / 438

Most hold buffers sit on scan inputs, whose chains are stitched by location, and on the
bank pins.

Global routing
--------------

At a placement density of 0.62 the slice's global route left 67 tracks over the
platform's 25% reserve, in the middle of the channel between the bank rows (110% of
what detailed routing can fill at 46.7, 88.9 um). Densities of 0.58 and 0.55 moved the
hot spot up the channel and brought the overflow after repair down to 4 edges, each one
track over the reserve with free tracks left. Detailed routing was started on that, and
cleared every violation in 10 iterations. The route map unit ended global routing with
no overflow.

Two faults were found at sign-off and in detailed routing:

* The slice's first routed run failed the electrical check on its scan outputs
  (``port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0] ...``).
  Port buffering leaves out the ports that the RTL ties low, and the stitch then hung each
  port on its last flop. Every scan output now gets a buffer in
  ``flow/scripts/scan_stitch.tcl``.
* The route map unit's first detailed route ended with 2 M4 spacing violations where a
  wire reached a pin at the foot of a reachability bank that abutted the bank below it.
  The three banks now stand 0.96 um (20 M4 pitches) apart, and the unit routed clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - route map unit
   * - setup WNS at global route (ps)
     - +20.6
     - +9.4
   * - setup WNS, sign-off slack check (ps)
     - +47.9
     - +27.5
   * - hold WNS, sign-off slack check (ps)
     - +6.5
     - +6.2
   * - electrical check
     - pass
     - pass
   * - DRC violations after detailed routing
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - cells (fill left out) / utilization
     - 29,175 / 56%
     - 21,863 / 58%

The slack and electrical checks of sign-off were run on each routed DEF and GDS
(``signoff run ... --only slack,electrical``). Paths through the banks rest on their
typical-only views with a 10% derate and are estimates. The slice was placed for this
run at a density of 0.55, which gives +64.0 ps at placement (place-08 had +64.7 ps at
0.62).

Not run: the rest of sign-off (DRC and LVS decks, IR drop, crossings, equivalence of
the routed netlist), the shift mode beyond the slack check's own modes, the top on the
routed partitions, and flat timing across the levels.
