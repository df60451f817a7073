place-06: the slice with 20 in-flight entries
=============================================

The in-flight list was raised from 16 to 20 entries after place-05. The slice was
synthesized again from the current RTL with the project's synthesis script and placed
alone, from a build folder of its own, to see what the outline and the timing do before
the next netlists land.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 entries (place-05)
     - 20 entries
   * - synthesized cells / registers
     - 18,894 / 5,401
     - 21,050 / 5,962
   * - outline (um)
     - 95.04 x 187.92
     - 96.34 x 192.24
   * - cells after placement
     - 23,267
     - 25,929
   * - WNS at SS (ps)
     - +34.0
     - +11.5
   * - flops a chain
     - 451
     - 497

The outline follows the netlist by the 50% rule, so the floorplan scripts needed no
change, and the floorplan check passes (49.5% from the netlist, 33.7% free beside the
ECO registers). The top grows to about 441 x 324 um with these slices. The worst path
is the same at both sizes, the bank arbiter's from the enqueue hold register
(``u_enq_port.h_valid``) to the sweep slot and the bank address registers. Its buffers
grew from 124 ps to 156 ps with the larger channel, which is most of the 23 ps lost.

Not run: the top on this slice, clock tree, routing.
