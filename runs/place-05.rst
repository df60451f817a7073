place-05: scan ports timed for shift, new top netlist
=====================================================

The functional constraints now give the scan ports a token 10 ps outside and move chain
63's ends to ``ref_clk``, and the top was synthesized again with its queue-manager
ready and valid outputs gated by the fabric reset. Every level was placed again from
the same floorplans. The partitions moved by less than 1 ps (slice +34.0 ps, route map
unit +5.7 ps). The top's worst slack went from -493.7 ps to -387.1 ps.

.. list-table::
   :header-rows: 1

   * - end
     - place-04
     - place-05
   * - scan ports of the slices
     - -493.7
     - met
   * - ``scan_in[63]`` into the ``ref_clk`` chain
     - -310.8
     - met
   * - AHB address to ``u_ahb.hrdata``
     - -313.0
     - -387.1
   * - ``rst_n`` to ``qm0_enq_ready``
     - (not a path)
     - -80.1
   * - ``u_sequencer.plan_count[31]``
     - -78.3
     - -31.5

The AHB read path is now the only large miss (223 ps of logic, 377 ps of buffers over
117 um, after 510 ps outside). The reset gating of the queue-manager outputs runs from
the reset pin at the south centre to slice 0's pins 190 um west, through 377 ps of
buffers, against 561 ps left after the 380 ps output budget. Before the clock tree the
flow repairs timing only by sizing (at the floorplan), so both figures are before any
buffering for timing.

Not run: clock tree, routing, hold, the shift mode.
