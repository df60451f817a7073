route-05: hold repair at the top's global routing, on which route (trial, not adopted)
=====================================================================================

Issue item: hold buffers down where their cause allows, and the hold buffers judged against the
clock arrival that sign-off reads. Base: route-04's top (release 1.1, DEF md5 ``d95e47e8...``),
whose global route stage placed 742 of its 1,744 hold buffers. The slices and the route map unit
are not touched. The runs were made in an experiment clone of the repository whose build was a
copy of the release run's build of commit a19f468 (signoff-05), so every stage up to the clock
tree is route-04's byte for byte (``4_cts.odb`` md5 ``924e74db...``).

Finding: the stage repairs on a second global route
----------------------------------------------------

``flow/scripts/grt_prepare.tcl``, the top's pre-route hook since route-04, routes the top once,
estimates its parasitics and reads the constraints on that route, so that the port budgets count
from the mean clock arrival of a global route. The stock stage then routes the top again and
repairs on that second route's estimate. ``scripts/grt_hold_probe.tcl``, run as the stage's
hook after the top's own by ``tools/grt_trial.sh`` (``TRIAL_TCL``), counts the endpoints under
the 15 ps hold margin by unit at both corners before and after the repair, with and without the
second route (``PROBE_REROUTE``), and follows one plan-beat path:

.. list-table:: Global route stage from route-04's clock tree database, fast corner
   :header-rows: 1

   * - estimate
     - endpoints under 15 ps
     - by unit
     - ``plan_write_mask[77]`` hold, data arrival, required (ps)
     - hold buffers after the repair (new)
   * - first route (the hook's)
     - 88
     - AHB 53, load stream 15, link capture 11, sequencer 5, link state 4
     - 22.7, 327.0, 304.4
     - 1,382 (380)
   * - second route (the stock stage's)
     - 130
     - sequencer 94, load stream 16, link capture 12, AHB 4, link state 4
     - 2.6, 307.3, 304.7
     - 1,744 (742)

No endpoint is under the margin at the slow corner on either route. The second route reproduces
route-04's count exactly. Repairing setup and hold in one call or in two (``PROBE_REPAIR``) made
little difference (1,382 and 1,384 on the first route, 1,744 and 1,746 on the second, all
with the dont-use cells barred, see below). ``pin_access`` before the hook's route did not change
its estimate.

On the second route the route map unit's outputs reach the sequencer about 20 ps earlier with
the capture clock unchanged, so the plan beat falls under the margin and takes 427 of the 742
new buffers on sequencer endpoints. Sign-off's extraction of route-04 reads the same path at
15.9 ps without its four pads, between the two estimates. For the AHB inputs the order is the
other way round: the first route counts 53 under the margin, the second 4, and sign-off finds 47
of route-04's 53 padded AHB paths short without any pad (diag-01's method, ``scripts/hold_paths.tcl``
and ``scripts/hold_table.py`` on sign-off's FF extraction of route-04). Neither estimate agrees
with sign-off for both groups.

Hold paths of route-04 at sign-off, without their pads
------------------------------------------------------

Worst hold path to every endpoint behind a hold buffer of route-04, sign-off's FF extraction,
functional constraints read again (1,356 endpoints behind the 1,744 buffers):

.. list-table::
   :header-rows: 1

   * - group
     - paths
     - hold buffers
     - slack without them (ps, min / mean)
     - under 0 / under 15 ps without them
   * - QM inputs
     - 755
     - 755
     - -3.4 / 8.9
     - 22 / 733
   * - plan beat
     - 139
     - 388
     - 12.8 / 27.0
     - 0 / 4
   * - QM outputs
     - 138
     - 147
     - 89.1 / 100.7
     - 0 / 0
   * - link-down inputs
     - 90
     - 120
     - -11.0 / 0.6
     - 40 / 89
   * - route map unit outputs
     - 86
     - 96
     - 40.5 / 50.6
     - 0 / 0
   * - AHB
     - 53
     - 121
     - -20.8 / -10.0
     - 47 / 53
   * - load stream
     - 34
     - 39
     - -13.5 / -2.5
     - 23 / 34
   * - link state, others, scan ports, broadcast
     - 59
     - 78
     - -4.5 / 18.6
     - 2 / 31

The 631 pads on the plan beat, the QM outputs and the route map unit's outputs serve no path
that sign-off or the flow's margin wants.

Trial t5: repair on the hook's route
------------------------------------

The top set ``SKIP_INCREMENTAL_REPAIR = 1``, and the hook, after reading the constraints, barred
the dont-use cells and ran the stock stage's repair sequence (design repair, legalization,
incremental route, timing repair, legalization, incremental route). A first version of the trial
ran its repair before the stock stage bars the dont-use cells, and its hold repair used 293
``HB1xp67`` and ``HB2xp67`` delay cells, which the flow does not allow; that layout was
discarded. Figures of t5 (DEF md5 ``8959653e...``):

.. list-table::
   :header-rows: 1

   * - figure
     - route-04
     - t5
   * - hold buffers (clock tree stage, global route stage)
     - 1,744 (1,002, 742)
     - 1,382 (1,002, 380)
   * - of them on the plan beat, QM outputs, route map unit outputs
     - 388, 147, 96
     - 136, 120, 0
   * - of them on the AHB inputs, link-down inputs
     - 121, 120
     - 159, 117
   * - setup and slew buffers (``rebuffer``, ``load_slew``)
     - 2,003, 159
     - 2,030, 164
   * - top setup, hold at sign-off (slack check)
     - +40.4, +8.8 ps
     - +36.0, +8.4 ps
   * - worst slew at SS (electrical check)
     - 290.7 ps
     - 267.2 ps, no pin over
   * - flat setup, hold, base and ECO revision (own checks)
     - +9.5, +6.8 ps both
     - +9.5, +6.8 ps both; every own check passes on both
   * - global route edges over the reserve
     - 1 (x 265.6, y 197.8 um)
     - 1 (x 205.8, y 314.1 um, north of the route map unit)

The top's worst setup path in t5 is ``ahb_haddr[12]`` to ``u_ahb.hreadyout`` (+36.0 ps), whose
one pad adds 35 ps. The first route puts 38 more pads on the AHB inputs than route-04 has, which
sign-off does not need (route-04's hold is positive with 121), and that costs top setup 4.4 ps.

Trial t7: a lower margin on the stock stage's repair
----------------------------------------------------

With the flow as route-04 and the global route stage's hold margin alone lowered from 15 to 8 ps
(the hook set it for the stage), the stock repair found 49 endpoints under the margin instead of
137 and still inserted 730 hold buffers (742 in route-04), 160 of them in its second iteration
while its worst slack (-2.6 ps on the estimate) did not move. Sign-off read top setup +38.2 ps and
hold +7.9 ps (slack check). The number of pads at this stage does not follow the margin: the
repair puts several pads on each short path of the second route's estimate: route-04 has four
on ``plan_write_mask[77]``, which that estimate reads at +2.6 ps, 12.4 ps under the 15 ps margin,
and which sign-off reads at +67.2 ps with them. t7 was not adopted either.

Decision
--------

t5 is not adopted: it takes out 362 hold buffers that no check wants, but moves 38 unneeded
pads onto the AHB inputs and lowers the top's setup below release 1.1's +40.4 ps, which the
issue asks to raise. The flow stays at route-04. The cause stands: at global routing the top's
hold repair works on estimates that differ from sign-off's extraction by as much as the 15 ps
margin: on the plan-beat path above, 6.8 ps optimistic on the first route and 13.3 ps pessimistic
on the second, and the other way round for the AHB inputs. The fix that
follows from it is a hold repair on the routed database against sign-off's extraction, as a
scripted stage after detailed routing, with the global route stage's margin lowered to what the
estimate's error allows. It was not built in this session.

The plan broadcast's repeater tree, judged on route-04
------------------------------------------------------

diag-01 proposed a planned repeater tree for each of the 143 broadcast bits, a driver at the
centre of the slice row and a branch above each slice, since route-03 held 13 buffers a bit. The
same counting (``scripts/top_nets.tcl`` and ``scripts/top_buffers.py`` on route-04's stage
databases) finds 741 buffers on the 143 bits of route-04, 5.2 a bit, 712 of them placed by
global placement's setup repair, and the sequencer's broadcast registers
(``u_sequencer.plan_write_mask``) placed between x 180 and 280 um, around the slice row's centre
at 221.6 um. A planned tree would have one driver and four branches a bit, five buffers, so it
would take out about 30 buffers, and it would not take any wire out of the channel above the
slices: every bit still runs from the centre to both ends of the row. It was not built. The one
gcell edge over the reserve moved between runs that differ only in a few hundred buffers (x 265.6
um above slice 2 in route-04, x 205.8 um north of the route map unit in t5), and the stage's log says of
every such edge that it has free tracks; the channel under the route map unit holds 560 of the
sequencer's 1,024 group mask registers, 440 setup and 406 hold buffers in route-04.

Commands
--------

``SOURCE_BUILD=<build>/flow TRIAL_TCL=$PWD/scripts/grt_hold_probe.tcl tools/grt_trial.sh NAME
PROBE_REPAIR=combined PROBE_REROUTE=1`` (and ``=0``) for the probe; ``make route-top``, ``signoff
run signoff/lfe_top.toml --only slack,electrical``, ``make eco-top`` and ``make own-checks`` (both
revisions) for t5. The probe stops with an error when a variable is missing or
``PROBE_REPAIR`` names no form of the repair (seen with ``PROBE_REPAIR=sideways``).
