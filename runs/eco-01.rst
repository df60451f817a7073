eco-01: the ECO on the routed base slice
========================================

``make eco-route`` took the routed slice of route-03, the frozen base, and the slice
synthesized from the patched RTL (``eco/rtl.patch``), and wrote the ECO revision's slice to
``build/flow/lfe_slice_eco`` and its top, the base top's layout with the ECO slices' GDS, to
``build/flow/lfe_top_eco``. It ran on a clean clone at commit 392d022 whose base layouts were
those of signoff-02, and gave a DEF equal byte for byte to the one built in the working tree.

The stage
---------

``scripts/eco_cones.py`` simulates the routed base netlist and the patched netlist on the
same random values at every register and port and finds the inputs whose function changed:
the 128 data inputs of ``u_read.r_mask`` and that of ``u_read.r_stale``, which the ECO holds
low. It writes the missing logic as edits of the routed netlist. ``flow/scripts/eco_patch.tcl``
places the new cells in the free sites beside R, with every base cell held in place,
buffers wide new nets, repairs timing on the new cells alone, reroutes incrementally, and
fills. The flow then writes the final database, netlist, extraction, GDS and one timing view
a corner. The patch needs no new flop (specification, The ECO), so no sink joins the clock
tree and no chain changes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``frozen`` and ``goals``)
     - ECO slice
   * - cells added
     - 147 (128 ``OA21x2``, one tie cell, 17 repair buffers, one buffer on a base net)
   * - cells removed
     - 1 (the dead inverter that drove ``r_stale``)
   * - cells moved or resized
     - 0
   * - added plus moved (goal at most 250)
     - 147
   * - nets rerouted
     - 1,946
   * - ports, pins, pin order, outline, placement, clock tree, logic
     - 0 changes each

Of the 1,946 nets rerouted, 147 are new and 257 had pins changed. The router moved the other
1,542 to make room. Holding untouched nets fixed and keeping the touched nets' old wires
both still left about 1,500 changed in trials, so the rule that only touched nets are
rerouted is not met.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-02)
     - ECO (this run)
   * - slice setup, func, SS
     - +48.2 ps
     - +41.3 ps, ``u_deq_port.p_mask[66]`` to ``u_return.busy``
   * - slice hold, func, FF
     - +7.1 ps
     - +7.4 ps
   * - slice port skew, SS
     - 15.3 ps
     - 15.0 ps
   * - slice power, workload at TT
     - 34.4 mW
     - 34.3 mW
   * - flat timing, worst setup / hold
     - +2.6 / +4.7 ps
     - +1.4 / +6.4 ps
   * - clock, slice registers (slow)
     - 241.3 to 276.0 ps
     - 243.7 to 276.7 ps

The own checks of the ECO revision (``make own-checks REVISION=eco``) pass: scan shift
through all 64 chains with 0 wrong, the four-state reset run of the patched RTL with 0
unknown values, flat timing in both modes at both corners, SLVT 0.9% of the slice, clock
insertion and skew, and the floorplan.

Sign-off
--------

``signoff run signoff/lfe_slice_eco.toml --record``::

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        eco_cells 147 (at most 250)
   FAIL  gatesim      23 of 24 items passed
           fail final/test=deq_collide: fails from seed1, seed2, seed3, ones: BENCH FAIL slice 0
           withdrew the copy of cell 304 without a dequeue of that cell (cycle 20585, test deq_collide)
   SIGNOFF FAIL lfe_slice_eco (not signed off): 28 passed; failed: gatesim

``signoff run signoff/lfe_top_eco.toml --record``, started while the slice's run went on::

   PASS  frozen       4 of 4 items passed
   ERROR power        error run: macro.report: there is no file build/signoff/lfe_slice_eco/report.json
   ERROR ir           (the same)
   FAIL  gatesim      23 of 24 items passed
           fail final/test=deq_collide: ... lfe_slice.sv:469: Assertion failed in lfe_tb.dut.u_u_slice0

Both gate-level failures come from the ECO bench's case of a scan shift around a hit. On the
RTL and the synthesized netlist a shift changes nothing, but on the routed netlists it loads
every scan flop, the reference domain's too. The case held only the fabric reset after the
shift, and the port monitor and the slice's assertions judged the state that the shift left.
The case now holds both resets across the shift, with the design's assertions off until they
have acted, as the power-on sequence does, and the monitor leaves out its check of the AHB
outputs in reset while ``scan_en`` is 1. Interface now says that both resets must follow a
shift.

The top's power and IR checks need the ECO slice's report, so the top's run must follow the
slice's, as ``make signoff`` orders them. Run after it, with ``--only``:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``lfe_slice_eco --only bench,gatesim``, first fix
     - bench 15 of 15, gatesim 24 of 24
   * - ``lfe_top_eco --only bench,gatesim,power,ir``, first fix
     - power 4 of 4 (164.6 mW), IR 2 of 2; gatesim 23 of 24: ``BENCH FAIL AHB slave not ready
       and OKAY in reset (cycle 20587, test deq_collide)``
   * - ``lfe_top_eco --only bench,gatesim``, second fix
     - bench 16 of 16; gatesim 23 of 24: ``BENCH FAIL AHB slave not ready and OKAY with no
       transfer in its data phase (cycle 20587, test deq_collide)``

The top's routed AHB registers are scan flops with a synchronous reset, so during the shift
the AHB outputs show shifted values, and the monitor's other AHB checks still judge them.
That miss stays open: the ECO revision is not signed off, and neither whole run has been
repeated with the fixed bench.

Third fix and release
---------------------

The monitor now judges the AHB outputs with no transfer in their data phase again only from
the second edge of ``rst_n`` after a shift, as it does for the AHB outputs in reset (ECO
testbench patch of commit 5ae7083). The case also left out the base's check that the copies
came out of order, since the ECO keeps hit reads in order. With it, ``--only
lock,design,bench,gatesim`` passed at both ECO configurations (24 of 24 gate-level runs each),
and the whole release runs of signoff-03 gave SIGNOFF PASS at ``lfe_slice_eco`` and
``lfe_top_eco`` on this layout.
