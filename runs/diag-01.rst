diag-01: the top's repair buffers, its overflow and the AHB input margin
========================================================================

The routed top of route-03 holds 31,626 cells, of which 6,935 come from synthesis. This
record takes its repair buffers apart by net group and by the step that placed them, looks
at the hold buffers at the fast corner, locates the 61 gcell edges that global routing left
over the reserve, and tries the fixes at global routing. No file of the flow was changed.
The layout, stage databases and logs are those of the release build (commit 0d05db4).

Most of the slew and load buffers answer no slew limit. Global routing's repair placed
5,584 of the 5,979, and its own count of what it repaired was one slew violation, 556 long
wires and 4,603 nets into or over the partitions that it cures against noise from switching
neighbours. Sign-off checks no such noise, and that cure is a setting of the router, named
with its log lines in ``tools/README.rst``. The same stage run again from the release's
clock-tree database with the cure off placed 7 buffers, left one gcell edge one track over
the reserve, and read setup at +6.9 ps where the release read -8.2 ps.

Buffers by group
----------------

``scripts/top_nets.tcl`` writes the connectivity and placement of a stage database, and
``scripts/top_buffers.py`` follows every repeater tree from the gate or port that drives it
to its last loads, through the inverters behind scan flops. A net group is chosen by that
driver and those loads. The spanning length is the rectilinear spanning tree over the driver
and the final loads (at most 1.5 times the Steiner length). Routed length and layers are read
from the routed DEF for every net of the tree.

.. list-table:: Net groups of the routed top
   :header-rows: 1

   * - group
     - trees
     - spanning (um, mean)
     - routed (um, mean / max)
     - M2 / M3 / M4 / M5 / M6 / M7 (%)
     - buffers
     - per tree
   * - plan broadcast to slices (``plan_write*``, ``plan_load``, ``route_hold``, ``plan_close``)
     - 143
     - 354
     - 379 / 413
     - 37 / 9 / 35 / 4 / 15 / 0
     - 1,855
     - 13.0
   * - plan beat (route map unit and sequencer)
     - 336
     - 7
     - 8 / 30
     - 16 / 30 / 27 / 21 / 5 / 1
     - 608
     - 1.8
   * - link state (``u_link_state``, ``u_link_capture``)
     - 1,742
     - 17
     - 18 / 190
     - 25 / 12 / 37 / 4 / 20 / 1
     - 1,108
     - 0.6
   * - other route map unit outputs
     - 162
     - 84
     - 91 / 232
     - 8 / 29 / 14 / 31 / 4 / 13
     - 375
     - 2.3
   * - QM inputs
     - 1,118
     - 5
     - 6 / 222
     - 7 / 55 / 9 / 26 / 0 / 3
     - 1,542
     - 1.4
   * - QM outputs
     - 733
     - 11
     - 15 / 140
     - 15 / 19 / 12 / 35 / 7 / 12
     - 1,659
     - 2.3
   * - load stream
     - 114
     - 87
     - 101 / 252
     - 5 / 32 / 5 / 31 / 4 / 23
     - 486
     - 4.3
   * - AHB
     - 258
     - 59
     - 68 / 224
     - 31 / 15 / 30 / 11 / 10 / 3
     - 636
     - 2.5
   * - test enables (``scan_en``, ``test_mode``)
     - 5
     - 93
     - 1,292 / 5,939
     - 19 / 26 / 20 / 10 / 14 / 11
     - 182
     - 36.4
   * - link-down inputs
     - 192
     - 67
     - 68 / 151
     - 22 / 3 / 49 / 2 / 24 / 0
     - 466
     - 2.4
   * - scan ports
     - 128
     - 306
     - 321 / 659
     - 18 / 13 / 25 / 12 / 22 / 10
     - 1,062
     - 8.3
   * - resets
     - 12
     - 145
     - 168 / 1,510
     - 6 / 16 / 14 / 11 / 34 / 19
     - 62
     - 5.2
   * - others (the top's own logic)
     - 4,539
     - 15
     - 16 / 397
     - 12 / 30 / 17 / 20 / 11 / 9
     - 2,503
     - 0.6

The link state does not reach the slices. ``link_up`` and ``pending`` go to the route map
unit, the sequencer and the AHB slave, which lie beside ``u_link_state`` (18 um a tree on
average). Route-03 counted them with the broadcast, which is the one bus that runs to the
north edges of all four slices. The route map unit drives no slice either: its plan beat goes
to the sequencer, which registers it and sends ``plan_write*`` to the slices. Each of the 143
broadcast bits is a net of about 354 um, routed at 379 um, mostly on M2 and M4, which
carry 72% of its wire. M5 to M7 carry 19%.

The limit behind each buffer is read from its name and from the first stage database that
holds it. The repair steps of the flow estimate wires with the platform's ``set_wire_rc
-signal`` (0.0323 kohm/um and 0.173 fF/um, between M3 and M4) until global routing, and by
the layers of the global routes (``set_layer_rc``, M2 0.046 kohm/um to M6 0.012) from then
on. No step of the top sets layers or wire values of its own.

.. list-table:: Buffers by the step that placed them
   :header-rows: 1

   * - step (stage database where they first appear)
     - name
     - buffers
     - the limit behind them
   * - timing-driven global placement (``3_3_place_gp``)
     - ``rebuffer*``
     - 1,694
     - setup, on placement estimates
   * - port buffering (``3_3_place_gp``)
     - ``input*``, ``output*``
     - 2,135
     - a buffer at every port
   * - placement repair (``3_4_place_resized``)
     - ``load_slew*``, ``max_length*``, ``rebuffer*``
     - 136, 22, 79
     - 34 slew, 2 capacitance, 150 long wires, 11 noise cures
   * - clock tree repair (``4_1_cts``)
     - ``hold*``, ``rebuffer*``
     - 835, 43
     - hold (margin 15 ps), setup
   * - global route repair (``5_1_grt``)
     - ``load_slew*``, ``wire*``, ``max_length*``
     - 5,843, 35
     - 4,603 nets cured against noise, 556 long wires, 1 slew violation
   * - global route repair (``5_1_grt``)
     - ``hold*``, ``rebuffer*``
     - 1,557, 5
     - hold (margin 15 ps), setup

.. list-table:: Buffers of each group by kind
   :header-rows: 1

   * - group
     - slew, load and noise
     - hold
     - port
     - setup
     - length
     - enable tree
   * - plan broadcast to slices
     - 1,176
     - 0
     - 0
     - 679
     - 0
     - 0
   * - QM outputs
     - 336
     - 576
     - 732
     - 15
     - 0
     - 0
   * - QM inputs
     - 120
     - 304
     - 1,117
     - 1
     - 0
     - 0
   * - link state
     - 857
     - 32
     - 0
     - 219
     - 0
     - 0
   * - scan ports
     - 723
     - 2
     - 45
     - 274
     - 10
     - 0
   * - AHB
     - 286
     - 154
     - 88
     - 107
     - 1
     - 0
   * - plan beat
     - 35
     - 573
     - 0
     - 0
     - 0
     - 0
   * - load stream
     - 347
     - 60
     - 0
     - 77
     - 2
     - 0
   * - link-down inputs
     - 154
     - 118
     - 151
     - 43
     - 0
     - 0
   * - other route map unit outputs
     - 278
     - 0
     - 0
     - 64
     - 33
     - 0
   * - test enables
     - 29
     - 0
     - 0
     - 1
     - 0
     - 152
   * - resets
     - 38
     - 0
     - 2
     - 22
     - 0
     - 0
   * - others
     - 1,600
     - 573
     - 0
     - 319
     - 11
     - 0

.. figure:: ../doc/images/lfe_top_buffers.png
   :width: 100%

   Repair buffers of the routed top, one square each: plan broadcast red, plan beat orange,
   link state yellow, other route map unit outputs green, QM inputs light blue, QM outputs
   blue, load stream violet, AHB pink, test enables white, link-down inputs turquoise, scan
   ports grey, resets brown, others dark grey. The four slices (south) and the route map unit
   are outlined. Made by ``scripts/buffer_picture.py`` from the tables of
   ``scripts/top_buffers.py``.

Hold buffers
------------

``scripts/hold_paths.tcl`` times the routed top at one corner with its extraction and the
functional SDC read again, as sign-off does, and reports the worst hold path to every one of
the 1,584 endpoints behind the 2,392 hold buffers. ``scripts/hold_table.py`` subtracts the
delay of the hold buffers on each path, which leaves the slack that the path would have
without them (their load and wire aside, a few ps). The mean arrival of the fabric clock's
registers was 252.0 ps at the fast corner and 396.9 ps at the slow one.

.. list-table:: Hold paths through hold buffers, fast corner
   :header-rows: 1

   * - group
     - paths
     - hold buffers
     - slack (ps, mean)
     - without them (ps, mean)
     - paths below 0 without them
     - below 15 ps
   * - others (sequencer's scan paths)
     - 525
     - 569
     - 31.0
     - 13.0
     - 24
     - 412
   * - QM outputs
     - 385
     - 576
     - 98.6
     - 74.7
     - 0
     - 0
   * - QM inputs
     - 304
     - 304
     - 30.7
     - 17.2
     - 0
     - 91
   * - plan beat
     - 140
     - 573
     - 72.9
     - 16.2
     - 0
     - 91
   * - link-down inputs
     - 87
     - 118
     - 20.3
     - 0.6
     - 45
     - 76
   * - AHB
     - 61
     - 158
     - 36.0
     - -3.6
     - 37
     - 61
   * - load stream
     - 48
     - 60
     - 76.7
     - 55.2
     - 4
     - 5
   * - link state
     - 32
     - 32
     - 27.0
     - 11.9
     - 0
     - 32

Of 1,583 paths, 110 need hold delay at sign-off and 768 under the flow's margin of 15 ps.
The 576 buffers on the QM outputs are needed at neither, and the 573 on the plan beat not at
sign-off. At the slow corner 33 of the 1,197 paths to pins need it (23 AHB, 10 link-down).

The port paths need it for a reason of the constraints rather than of the tree. A port
budget counts from a reference register (``-reference_pin``), the one nearest the mean. For
a hold check the timer takes that register's early arrival and the capture register's late
one, and it credits no common path between the two, since the launch is a port. Every input
therefore pays the derate of the whole clock path, about 10% of the latency, on top of the
hold time and 8 ps of uncertainty, against a minimum input delay of 0. On
``ahb_hwdata[0]`` at the fast corner the two clock paths share the trunk down to
``clkbuf_8_2__f_clk`` (202.4 ps early, 232.0 ps late), so 29.6 ps of the requirement is
pessimism on shared wire and cells::

   233.96  u_link_state.link_up[0]$_SDFFE_PP1P_/CLK       reference, early
   259.0   hold6522/Y         272.3 input48/Y   291.4 load_slew7469/Y   313.9 _10978_/Y
   330.2   hold13684/Y        346.6 hold13685/Y 358.8 hold14850/Y
   284.2   u_ahb.enable$_SDFFE_PP0P_/CLK                  capture, late
     0.0   clock reconvergence pessimism
    64.5   slack (MET)

The four hold buffers add 64.7 ps, so the path would stand at -0.2 ps without them, and at
+29.4 ps with the common trunk credited. Timed with the capture register clocked like the
reference and the common path credited, 1 of the 37 AHB paths and 7 of the 45 link-down
paths would still need hold delay. The register itself is not early: ``u_ahb.enable``
arrives at 397.7 ps nominal at the slow corner, within 1 ps of the mean. The 52 ps between
launch and capture on the setup path are 33.7 ps of derate on the shared trunk (``clk`` to
``clkbuf_6_0__f_clk``, 256.5 late against 222.8 early) and 15.8 ps on the two branches. The
same path's setup slack is 3.7 ps in this session, which picked another reference register
(1.4 ps in ``make flat-timing``, 10.0 ps at sign-off), and its four hold buffers cost 120.9 ps
of it at the slow corner.

The hold repair ran with both corners loaded, and the written SDC keeps the reference
register chosen at the clock tree step on placement estimates
(``u_sequencer.g_group[7].mask[127]``, a gated branch). Timed with that SDC, the reference
arrives 9.8 ps earlier at the fast corner than sign-off's own choice, and 55 of the 61 AHB
paths and 76 of the 87 link-down paths need hold delay. This comparison had to drop the
SDC's driving cells, which name the slow library, and is only indicative.

Overflow
--------

The congestion report of the last global route (``congestion_post_recover_power.rpt``) holds
46 markers for the 61 edges, 63 tracks over the reserve, all on horizontal edges. 43 of them
lie at the mouth of the 12 um channel between slices 1 and 2 on the south edge (x 211.5 to
228.6 um, y 0 to 5.1 um), where the route port (``qm_route_*``), the load stream, ``clk``
and ``rst_n`` enter, and the horizontal wires turn round the slices' south corners. The
other 3 lie on the north edge of slice 2 (x 244 to 266 um, y 199 to 205 um), under the
route map unit, crossed by the plan broadcast, scan and enable nets.

.. list-table:: Nets that cross the markers, by group
   :header-rows: 1

   * - place
     - markers
     - tracks over
     - nets crossing one marker (range)
   * - channel mouth between slices 1 and 2
     - 43
     - 60
     - QM outputs (``qm_route_*``) 3 to 21, load stream 2 to 14, others 0 to 19, resets and scan ports 0 to 4
   * - north edge of slice 2
     - 3
     - 3
     - plan broadcast 6 to 16, scan ports 4 to 6, others 1 to 6

The first global route of the same stage with the noise cure off (trial 1 below) left one
edge one track over, at the channel mouth. The 5,584 cure buffers and their short nets,
placed in the 5 um strip south of the slices and in the channel, account for the rest.

Trials at global routing
------------------------

Each trial reran the global route stage of the flow from the release's ``4_cts.odb`` in a
folder of its own (three threads), with one setting added before global routing. Trial 0,
with none, reproduced the release's stage to the byte of its reports. Setup and hold are the
repair's own readings on global routes, not sign-off's.

.. list-table:: Global route stage, release clock tree
   :header-rows: 1

   * - trial
     - repair buffers (slew, load, noise)
     - setup buffers
     - hold buffers
     - setup after repair (ps)
     - edges over the reserve
     - area (um2)
   * - 0, as released
     - 5,584
     - 677
     - 1,557
     - -8.2
     - 61 (63 tracks)
     - 87,531
   * - 1, noise cure off
     - 7
     - 0
     - 1,586
     - +6.9
     - 1 (1 track)
     - 87,064
   * - 2, noise cure off, 1,906 nets of trees over 150 um on M5 to M7
     - 7
     - 82
     - 1,777
     - +2.5
     - 21 (21 tracks)
     - 87,078
   * - 3, 1,906 nets on M5 to M7
     - 5,592
     - 7
     - 1,656
     - +3.9
     - 21 (21 tracks)
     - 87,509

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - cause
     - fix
     - expected gain
   * - Global routing's repair cures 4,603 nets into or over the partitions against noise,
       which sign-off does not check
     - Turn the cure off for the top before global routing (the setting is in
       ``tools/README.rst``), and keep repair to the slew, capacitance and length limits
     - About 5,580 buffers (trial 1: 7 for 5,584), overflow from 61 edges to 1, setup at
       global routing from -8.2 to +6.9 ps and 677 fewer setup buffers. To be confirmed by
       detailed routing and sign-off's slack and electrical checks
   * - Port paths pay the clock path's whole derate because the reference register's path
       gets no common-path credit, and hold repair adds 15 ps on top
     - Keep the constraints (sign-off fixes the form). Repair hold on ports against the
       extracted reference at each corner, with a margin for the ports alone of about 5
       ps, and lower the top's insertion (about 250 ps fast and 400 ps slow) where the tree
       allows, since the uncredited derate is about 10% of it
     - Of 2,392 hold buffers, the 1,149 on QM outputs and the plan beat and most of the rest
       are not needed at sign-off (110 of 1,583 paths need any). On ``ahb_hwdata[0]`` three of
       the four buffers (45.0 ps at the fast corner) leave 19.5 ps of hold and give back
       82.3 ps of setup at the slow corner
   * - The SDC written at the clock tree step freezes a reference register chosen on
       placement estimates, so global routing's repair works against a reference about
       10 ps earlier at the fast corner than sign-off's
     - Read the functional SDC again after global routing's first estimate, before its hold
       repair, as the clock tree step does
     - Indicative: 18 fewer AHB and 31 fewer link-down paths under hold at the fast corner
   * - The plan broadcast runs 379 um a bit on M2 and M4
     - A planned repeater tree of each broadcast bit (a driver at the centre of the slice
       row and a branch above each slice, as ``flow/scripts/enable_tree.tcl`` plans the
       test enables), with the sequencer's write registers at that centre
     - At most the 679 setup and 1,176 other buffers of the 143 nets, 13 a bit, against
       about 6 of a planned tree. Layers alone did not pay: on M5 to M7 (trials 2 and 3)
       setup at global routing fell and the overflow rose to 21 edges
   * - The link state is said to run to the slices
     - None: it stays beside the route map unit (18 um a tree), and its 857 cure buffers go
       with the first fix
     - Counted in the first fix

Placing the sequencer and link-state registers at their fan-out centre was not tried. The
sequencer's plan write registers drive the slices and its route registers are held at the
foot of the spine, so only the broadcast tree above would move them.

What was not checked
--------------------

None of the trials was routed in detail, extracted or signed off, and the setup and hold
figures of the trials are global-route estimates. The slack without hold buffers subtracts
their delay and leaves out the load and wire that they change. The frozen reference's effect
rests on a session without driving cells. Placement with wire values of M5 to M7 and a
planned broadcast tree were not run. Sign-off was not run on any layout of this record.
