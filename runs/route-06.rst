route-06: the top's surplus hold pads taken out at global routing
=================================================================

Issue item: hold buffers down where their cause allows, with the top's setup above release 1.1's.
Base: route-04's top (release 1.1). The slices and the route map unit are not touched, and the
ECO top is derived again from the new base top by ``make eco-top``.

Cause
-----

route-05 found that the global route stage's hold repair pads a path well past its margin on its
own estimate: on route-04 it took ``u_sequencer.plan_write_mask[77]`` from +2.6 ps to +53.6 ps
with four pads (51 ps at FF), against a margin of 15 ps, and it placed 730 pads with the margin at
8 ps where it placed 742 at 15 ps. Of the 742, the 631 on the plan beat, the QM outputs and the
route map unit's outputs serve no path that sign-off or the margin wants. Repairing on another
estimate (route-05, t5) moved the pads to other paths and cost setup.

Change
------

``flow/scripts/hold_trim.tcl`` is the top's post-route hook of the global route stage
(``POST_GLOBAL_ROUTE_TCL``). After the stage's repair it takes out, one at a time and in reverse
order of their names, the hold pads that the stage placed where the worst hold path through the
pad keeps the margin at both corners without the pad's own delay, on the stage's estimate. It
reads a pad's delay from the arrivals at its pins on that path, and fails if the path does not
pass them. The pre-route hook (``flow/scripts/grt_prepare.tcl``) lists the pads of the clock tree
stage first, and those stay. A pad taken out only shortens paths, so no setup path loses. The
stage's routes and guides are then updated incrementally.

Result
------

The hook took out 590 of the stage's 742 pads and kept 152; the stage's estimate then read worst
hold +15.0 ps and setup +15.7 ps. ``make route`` builds the top with DEF md5 ``419ab649...``
(repeated from the committed files). Figures, sign-off's slack and electrical checks and the own
checks of both revisions:

.. list-table::
   :header-rows: 1

   * - figure
     - route-04 (release 1.1)
     - route-06
   * - hold buffers (clock tree stage, global route stage)
     - 1,744 (1,002, 742)
     - 1,154 (1,002, 152)
   * - on the plan beat, QM outputs, route map unit outputs
     - 388, 147, 96
     - 96, 0, 0
   * - on the AHB inputs, link-down inputs, load stream, QM inputs
     - 121, 120, 39, 755
     - 113, 120, 29, 755
   * - slew, setup and wire-length buffers (by name)
     - 2,173
     - 2,173
   * - top cells without taps and fill
     - 13,310
     - 12,720
   * - top setup, hold (sign-off)
     - +40.4, +8.8 ps
     - +46.1, +8.3 ps
   * - ECO top setup, hold (sign-off)
     - +40.4, +7.6 ps
     - +46.1, +7.1 ps
   * - flat setup, hold, both revisions (own checks)
     - +9.5, +6.8 ps
     - +9.5, +6.8 ps; every own check passes in both revisions
   * - global route edges over the reserve
     - 1 (x 265.6, y 197.8 um)
     - 1 (x 265.6, y 197.8 um)

Flat setup is set inside the route map unit (``u_loads.g_bank[0].bucket_q[31]`` to
``u_select.a_index_q[0][0]``) and flat hold inside a partition, which this job does not touch, so
neither can rise here. Top hold falls by 0.5 ps in the base and the ECO revision and stays
positive; the trim takes out no pad of the clock tree stage, where the port inputs' pads come
from.

Record
------

The figures that moved were recorded at the commit that adds this record, by ``signoff run
signoff/lfe_top.toml`` and ``signoff/lfe_top_eco.toml`` with ``--only design, bench, placement,
routing, slack, power, clocks, sdc, constrained, exceptions, levels --record``, in the experiment
clone whose build held the release run's whole partition runs of the same slice and route map
unit GDS (signoff-05). The base top's run passed all of them: whole design 163.9 mW (163.9 in
release 1.1), cell area 1,978.5 um2 (2,025.2), wire 283,176 um (283,662). The ECO top's run
failed ``levels``, since its ECO slice GDS had been written again in that clone (the ECO route
was rerun there, and its DEF equals eco-04's byte for byte) and no run had judged that file; its
power then read the ECO slice from Liberty alone (27.4 mW). That power figure was not kept: the
record holds release 1.1's 164.64 mW for ``lfe_top_eco``, which the release run compares within
2%. Every other figure of the ECO top's run was kept (setup +46.1 ps, hold +7.1 ps).
