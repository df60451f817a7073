place-03 and place-04: regions for the AHB slave and the route port
===================================================================

Both interfaces spend more than half the cycle outside the top (510 ps and 380 ps), so
their registers must sit at their pins. place-03 kept every ``u_ahb.*`` register in the
whole west band (144 um wide). The read registers went to its east side, toward the
status registers they read, and the AHB ends got worse (-393 ps at 222 um).

place-04 narrowed the band to 30 um at the west edge and kept ``u_sequencer.route_mask``,
``route_link`` and ``route_valid`` in the lowest 60 um of the channel between slices 1
and 2.

.. list-table::
   :header-rows: 1

   * - end
     - place-02
     - place-03
     - place-04
   * - ``qm_route_mask`` output
     - -349.7
     - -349.7
     - met
   * - ``ahb_hrdata`` output
     - -12.6
     - -206.4
     - met
   * - AHB address to ``u_ahb.hrdata``
     - -345.2
     - -393.1
     - -313.0 (107 um)
   * - top WNS / TNS
     - -497.7 / -12,466
     - -569.7 / -17,428
     - -493.7 / -12,449

The AHB read path now has 270 ps of logic, 253 ps of buffers and 162 ps of wire after
510 ps outside: the read multiplexer over about 40 status words stays near the registers
it reads. Placement cannot close it. Either the status words get a copy beside the slave
(one cycle older, a full cycle to cross the die), or reads take a wait state, which the
register map excludes today. Two more ends are logic depth: ``u_sequencer.plan_count``
(762 ps of logic, -78.3 ps) and ``u_stranded.quarter_count`` (722 ps, -32.1 ps). The reset
bypass from ``rst_n`` to ``u_slice3/rst_n`` (-63.7 ps under its maximum delay) runs 352 um
from the south pin to the slice's north edge.

Not run: clock tree, routing, hold, the shift mode.
