eco-04: the route under held wiring as the ECO's only route
===========================================================

``make eco-route`` now routes the ECO's touched nets alone under the wiring of every other
net, as eco-03 did under ``ECO_WIRING=held``. The variable and the incremental route of
eco-01 are gone, and the ECO levels are built in ``build/flow`` again, so both ECO
configurations of sign-off read them with no option. Release 1.0's route stays buildable from
its own commit. The stage was rebuilt from route-03's slice at commit 6420611 and gave
eco-03's result: 164 cells added, 19 base nets isolated, and the figures below. Its
``6_final.def`` has md5 ``55841a99...``. ``make eco-route`` took 16 min 29 s at four threads.

Result
------

``signoff run signoff/lfe_slice_eco.toml -j 5 --record`` on that build::

   figures: ... setup_slack_ns=0.040984 hold_slack_ns=0.006802 eco_cells=164
   SIGNOFF PASS lfe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check reads no change to ports, pins, pin order, outline, placement, clock tree
or logic outside the listed registers, and its goals read::

   eco_cells        164 (at most 250)
   cells_added 164, cells_removed 1, cells_resized 0, cells_moved 0

``make check-eco-nets``::

   nets: base 27965, eco 28128
   new 164, removed 1, reconnected and rerouted 257
   held 27707, of which rerouted 0
   nets whose routing differs: 422
   PASS: only new and reconnected nets differ

The 164 cells are the 128 ``OA21x2`` gates of the patch with one tie cell, 16 repair
buffers and 19 isolation buffers (``BUFx2`` beside the driver). One base cell
(``_36510_``) is swept, as in every ECO run.

Isolated nets on sign-off's extraction
--------------------------------------

``scripts/eco_isolation.tcl`` reads a database and extraction that sign-off wrote, one corner
a session, with the slice's functional constraints. It gives, for each net in front of an
isolation buffer, its driver's slack and the worst slew over its pins. It ran on the base
slice and ECO of release 1.0 (commit 0d05db4, eco-01, sign-off run signoff-03) with the same 19
nets named, and on eco-04. Slack at SS is setup, at FF hold. Slew is the worst transition over
the net's pins.

.. list-table::
   :header-rows: 1

   * - figure over the 19 nets
     - base (route-03)
     - eco-01
     - eco-04
   * - least setup slack at the driver, SS
     - 112.1 ps
     - 41.3 ps
     - 57.9 ps
   * - worst slew, SS (limit 320 ps)
     - 130.4 ps
     - 296.8 ps
     - 154.6 ps
   * - least hold slack at the driver, FF
     - 22.5 ps
     - 26.3 ps
     - 25.9 ps
   * - worst slew, FF
     - not read
     - not read
     - 60.3 ps

The least setup slack in eco-04 is at ``u_deq_port.p_mask[66]`` (``_03843_``), whose driver
carried the worst setup path of eco-01 (41.3 ps to ``u_return.busy``). ``_19063_``, the one
isolated net that is not a ``p_mask`` bit, keeps 94.7 ps. With the new branches behind a
buffer, the worst slew over the 19 nets is 154.6 ps, against 296.8 ps in eco-01 and 130.4 ps
in the base.

Worst paths of the slice
------------------------

Sign-off's slack and electrical checks of the three layouts:

.. list-table::
   :header-rows: 1

   * - check
     - base (signoff-03)
     - eco-01 (signoff-03)
     - eco-04
   * - setup, func, SS
     - +48.2 ps, ``u_list.head[8]`` to ``u_return.ret_mask[68]``
     - +41.3 ps, ``u_deq_port.p_mask[66]`` to ``u_return.busy``
     - +41.0 ps, ``u_enq_port.h_valid`` to ``u_deq_port.u_h_gate.u_icg/ENA``
   * - hold, func, FF
     - +7.1 ps, ``scan_in[6]`` to ``u_bank_pins.g_pins[3].wdata[104]``
     - +7.4 ps, same path
     - +6.8 ps, same path
   * - hold, func, SS
     - +17.3 ps, ``plan_write_mask[98]``
     - +19.5 ps, same path
     - +20.2 ps, same path
   * - worst slew, func, SS
     - 241.3 ps, ``u_list.g_entry[0].mask_q[113]/SE``
     - 296.8 ps, ``eco_gate_115/A2``
     - 284.4 ps, ``eco_gate_127/A2``

Read with the constraints alone, as ``scripts/eco_isolation.tcl`` does, the worst setup path
of all three is the input ``deq_cell[4]`` to ``u_bank_pins.g_pins[2].addr[6]`` (40.4, 39.8 and
38.8 ps), which sign-off judges by its port budget instead. Its worst hold path is the one
above (7.5, 7.7 and 6.8 ps).

eco-04 keeps eco-03's margins: setup +41.0 ps against +41.3 ps in eco-01, and hold +6.8 ps
against +7.4 ps. The worst setup path no longer meets a new cell. It loses about 7 ps against
the base through coupling to the new branches on M5, as eco-03 describes. The hold path is the
base's own scan input path, 0.6 ps worse than in eco-01.

Not checked
-----------

The isolation check of the stage still ends after three rounds without a check after the last
route. On sign-off's extraction no isolated or new net is over its slew limit, so no net was
left long. The figures of the per-net table come from the project's script, not from sign-off.
