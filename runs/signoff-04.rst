signoff-04: release run of commit 773a1bb, proposed as release 1.1
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` was started at 18:41 on a fresh clone of commit
773a1bb with an empty ``build/``. It rebuilds every level to GDS, the ECO on the routed base
slice and the hand-off views, then runs the sign-off command with the release bars on the slice,
the route map unit and the ECO slice side by side, then on the two tops, then the own checks of
both revisions and the ECO nets check. The record check of each run compares its figures with
``runs/signoff.csv`` as committed at 773a1bb.

Before it, the figures that moved were recorded at that commit: ``lfe_slice_eco`` by a whole run
on eco-04, ``lfe_top`` and ``lfe_top_eco`` by runs of the checks whose figures moved (design,
bench, placement, routing, slack, power, clocks and the constraint checks). Those two top runs had
no whole runs of the partitions on the same GDS to read (``levels`` failed for that reason), so
their power held the partitions at their Liberty power only (2.7 and 140.1 mW). That figure was not
kept: the record holds release 1.0's 163.9 and 164.6 mW for the tops, which the release run
compares within the record check's 2%.

What the run reached
--------------------

``make route``, ``make eco``, ``make eco-route`` and ``make handoff`` rebuilt every layout
in about 27 minutes, each DEF equal byte for byte to the one the records were made on:
route-03 for the slice (md5 ``1b479c57...``) and the route map unit (``b1534645...``),
route-04 for the top (``d95e47e8...``) and eco-04 for the ECO slice (``55841a99...``). The
three partition runs then gave::

   lfe_slice: SIGNOFF PASS lfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_route_map: SIGNOFF PASS lfe_route_map: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lfe_slice_eco: SIGNOFF PASS lfe_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed its record check (21 of 21 items at the slice and the route map unit). The ECO
slice's run, on the ECO testbench patch with the survivors' checks, read::

   mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   coverage lines 98.328 % (at least 90), 294 of 299 covered
   PASS  gatesim      24 of 24 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 1843 s
           note: the deck ran on 40 of the die's 200 windows; --seed draws others

Its survivors are 6, 21, 96, 101 and 103, the ones argued in runs/mutants.rst. The runs of
``lfe_top`` and ``lfe_top_eco`` had started when the command was stopped.

What was not reached
--------------------

The run was stopped at about 20:30 with the session, before the tops' runs had finished, so that
the work could land within the session. A top's run takes about 100 minutes, most of it in the
DRC deck, and it can only start once the three partition runs have written their reports.
``lfe_top`` and ``lfe_top_eco`` therefore have no release run on 773a1bb, and neither do the own
checks and the ECO nets check as steps of this command. They passed on the same layouts outside
it: the own checks of both revisions (flat setup +9.5 ps and hold +6.8 ps in both), ``make
check-eco-nets`` (422 nets differ, no held net rerouted), and the checks listed above on both
tops. Route-04's top has not been judged by the DRC and LVS checks. Release 1.1 is not signed
off until one command passes on all five configurations.
