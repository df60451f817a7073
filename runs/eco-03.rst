eco-03: held wiring as a variant, with isolation of the long new branches
=========================================================================

The ECO route of eco-02, which routes the touched nets alone under the wiring of every other
net, is now built only with ``make eco-slice ECO_WIRING=held``. That variant writes its ECO
levels to ``build/flow/held`` (``lfe_slice_eco`` and ``lfe_top_eco`` below it), and sign-off
reads it with ``-D flow=build/flow/held``. Without the variable the stage is that of eco-01.
Its ``6_final.def`` was rebuilt from the same base and edits and is equal byte for byte to the
eco-01 DEF (md5 ``92aa97eb...``), and ``make eco-slice`` took 1 min 50 s.

Slew at eco_gate_115
--------------------

eco-02 failed the slew limit at one pin::

   eco_gate_115/A2                         0.320000    0.323169   -0.003169 (VIOLATED)

The A2 inputs of the 128 new ``OA21x2`` cells are the ``u_deq_port.p_mask`` bits. Each is
driven by the QN pin of an ``SDFHx1`` scan flop at y = 20 um, a base cell that also drives base
logic, while the new cells sit beside R at y = 78 to 86 um. ``eco_gate_115`` drives
``u_read.r_mask[113]``, and its A2 net ``_03890_`` comes from ``u_deq_port.p_mask[113]``. That
net grew from 27.6 um of wire in the base to 81.0 um in eco-01 and 82.3 um in eco-02. Placing
the cell again moved it by 2.2 um only. No new gate moved by more than 5.7 um
(``eco_gate_27``) between eco-01 and eco-02, so placing cells again made no wire much longer.
It is the weak driver with a new branch of some 65 um that breaks the limit. The stage's own
extraction put the slew at 0.342 ns, over the limit, but the stage never checked slew after
its route.

The same long branches cost setup. The worst path of eco-02 started at
``u_deq_port.p_mask[110]``, whose net ``_03887_`` (84.5 um, against 18.4 um in the base and
75.4 um in eco-01) drives ``eco_gate_112`` and the base path to ``u_list.entry_valid[12]``. Its
QN slew was 0.31 ns. On the stage's extraction its driver had -0.1 ps of slack in eco-02
against +32.1 ps in eco-01. Under held wiring the new branches detour around the held wires,
and the isolation step, which only acted on drivers with negative slack, isolated 4 nets.

Fix
---

With ``ECO_WIRING=held`` a base net is isolated from its new loads, by a ``BUFx2`` beside its
driver, when its driver has less setup slack than the base's worst path on the stage's
extraction (32.4 ps), or when one of its pins is over its slew limit. The check runs after the
first route, and after the repair's route it is repeated, with a route after each round, for
at most three rounds, because each route under held wiring reroutes every touched net. The
default keeps the rule of eco-01.

.. list-table::
   :header-rows: 1

   * - route
     - nets routed
     - setup on the stage's extraction
     - nets isolated after it
   * - first, after 15 tries
     - 402
     - -52.8 ps
     - 13
   * - after repair
     - 415
     - +24.5 ps
     - 2
   * - isolation rounds 1 to 3
     - 417, 419, 421
     - +24.6, +23.8, +30.2 ps
     - 2, 2, none checked

Nineteen nets were isolated, 18 of them ``p_mask`` bits and one the B input net of
``eco_gate_115`` (``_19063_``). ``_03887_`` is now 20.4 um long and ``_03890_`` 32.4 um.

Result
------

``signoff run signoff/lfe_slice_eco.toml -j 4 -D flow=build/flow/held --only
frozen,equiv,placement,routing,slack,clocks,electrical,goals``::

   PASS  placement    4 of 4 items passed, 44 s
   PASS  frozen       8 of 8 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 420 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  slack        36 of 36 items passed, 421 s
   PASS  clocks       10 of 10 items passed, 1315 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.040984 hold_slack_ns=0.006802 eco_cells=164

``make check-eco-nets ECO_WIRING=held``::

   nets: base 27965, eco 28128
   new 164, removed 1, reconnected and rerouted 257
   held 27707, of which rerouted 0
   nets whose routing differs: 422
   PASS: only new and reconnected nets differ

.. list-table::
   :header-rows: 1

   * - figure
     - eco-01 (default)
     - eco-02
     - eco-03 (held)
   * - cells added
     - 147
     - 149
     - 164 (128 OA21x2, one tie cell, 16 repair buffers, 19 isolation buffers)
   * - base cells moved
     - 0
     - 0
     - 0
   * - nets routed differently
     - 1,946
     - 407
     - 422
   * - held nets rerouted
     - 1,541
     - 0
     - 0
   * - setup, func, SS
     - +41.3 ps
     - +24.6 ps
     - +41.0 ps
   * - hold, func, FF
     - +7.4 ps
     - +6.5 ps
     - +6.8 ps
   * - worst slew (limit 0.32 ns)
     - not recorded
     - 0.3232 ns, eco_gate_115/A2
     - 0.2844 ns, eco_gate_127/A2
   * - ``make eco-slice`` at 4 threads
     - 1 min 50 s
     - 16 min 22 s
     - 20 min 35 s

The worst setup path is now ``u_enq_port.h_valid`` to the enable of
``u_deq_port.u_h_gate.u_icg``, which meets no new cell. On the flow's own extraction it has
40.0 ps in the base, 32.2 ps in eco-01 and 31.3 ps here, with the same wires and cells. The
loss is spread over the path: the M5 net ``net3711`` into the gate keeps its 53.2 um of wire
but carries 12.0 fF against 9.6 fF, and the clock network reads about 6 ps slower at both
edges. The new branches run on M5 beside such nets, so their coupling, which held wiring does
not prevent, accounts for the 7 ps between the base and both ECO variants.

DRC and LVS
-----------

``signoff run signoff/lfe_slice_eco.toml -j 4 -D flow=build/flow/held --only drc,lvs``
took 11 min 33 s::

   PASS  lvs          7 of 7 items passed, 120 s
   PASS  drc          3 of 3 items passed, 690 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others
           note: 25057 markers lie in 11 rules that stock blocks break too, and are not judged

The deck ran on a sample of windows, so DRC is judged on a fifth of the die.

Open
----

Most of the 20 minutes go to the 15 tries of the first route, in which new cells whose pins
the held wiring shuts off are placed again one failed route at a time. Each isolation round
routes every touched net again, although only the nets of that round changed. No isolation
check follows the route of the third round, so a net that this route lengthened would stay as
it is. Setup stays 7 ps below the base's, from
coupling to untouched nets. The ECO top was not built or judged with the held slice, since
the top's configuration reads the route map unit from the same folder as the ECO levels. The
bench, gate-level simulation and the other checks of a whole run were not run on this
variant, and no figures were recorded in ``runs/signoff.csv``.
