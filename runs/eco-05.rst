eco-05: the ECO on route-07's slice
===================================

The base slice was laid out again (route-07), so the ECO was applied to the new frozen base by
``make eco-route``, unchanged from eco-04: the patched netlist's changed cones are copied into
the routed database, placed beside R, and only their nets are routed, under the held wiring of
every other net. The RTL patch applies to the mended slice with fuzz 0. The stage took 10
minutes at four threads and gave ECO slice DEF md5 ``ab6a3ea0...``, which the later rebuild
from the floorplan repeated.

Result
------

The cone step found 129 changed endpoints and added the 128 ``OA21x2`` gates at R's mask
inputs and one tie cell for ``r_stale``, and swept one base cell, the inverter ``_36945_`` that
drove ``r_stale``'s data input. The route of the touched nets left setup at -46.6 ps on the
stage's estimate, and its repair and isolation rounds ended at +3.7 ps with 43 isolation buffers
and 11 slew buffers. In all 183 cells were added and none moved (eco-04: 164).

.. list-table::
   :header-rows: 1

   * - figure
     - eco-04 (release 1.2)
     - eco-05
   * - ECO slice setup, hold (sign-off)
     - +41.0, +6.8 ps
     - +25.3, +6.0 ps
   * - cells added, moved (limit 250)
     - 164, 0
     - 183, 0
   * - nets whose routing differs, held nets rerouted
     - 422, 0 of 27,707
     - 441, 0 of 27,485
   * - flat setup, hold of the ECO revision (own checks)
     - +9.5, +6.8 ps
     - +3.5, +6.8 ps
   * - insertion inside the slice, skew
     - 248.3 to 282.7 ps, 34.4 ps
     - 246.0 to 277.8 ps, 31.8 ps

``make check-eco-nets``::

   nets: base 27743, eco 27925
   new 183, removed 1, reconnected and rerouted 257
   held 27485, of which rerouted 0
   nets whose routing differs: 441
   PASS: only new and reconnected nets differ

The worst setup path of the ECO slice now passes a new cell: ``u_sweep.sw_cell[0]`` through the
4:1 read select, an isolation buffer and ``eco_gate_100`` into ``u_read.r_mask[98]``, +25.3 ps.
In flat timing the same path in every slice instance reads +3.5 ps, 22 ps less than the slice
alone, and sets the ECO revision's flat setup. In eco-04 the worst path met no new cell. The
gates sit where route-07 left room beside R, and the read data path was the slice's tightest
before the patch, so the one added gate level and its isolation buffer take most of its margin.
Placing the gates anew or sizing them was not tried in this round.

Sign-off's frozen comparison names the swept cell in its exceptions, and the new base's name for
it replaced the old one's (``_36510_``) in the ECO slice's configuration.
