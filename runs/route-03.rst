route-03: the top's slew and port skew closed at their causes
=============================================================

The three levels were routed again with ``make route`` at commit 3fa64c3. The RTL is that
of route-02. The changes are in the slice's placement, the top's test enables and the
clock tree step of every level, each made for a line of the first whole sign-off of the top
(signoff-01).

Slew at the slices' QM outputs
------------------------------

signoff-01 reported::

   fail slew/func/SS: 8 pins over; worst ret_cell[6] ... 0.3235 ns (at most 0.32)

The cause was in the slice. Global placement puts each output's port buffer beside the
logic that feeds it, up to 120 um of wire from its pin on the south edge, and the slice's
timing view then gives that wire's slew at the pin (265 ps) before the top adds its load.
``flow/scripts/port_stage.tcl`` now runs before repair in the slice. It moves the port
buffers of ``enq_ready``, ``deq_ready`` and the return register's outputs (149 ports) into
the row beside their pins and makes them ``BUFx4f``. Repair then buffers the wire from the
logic to them inside the slice.

A first trial of that change left 39 scan enables of the top at 0.329 ns. The top's
``scan_en`` had come out of repair as a chain of up to 18 levels, and the resizer, which
sees the enable held at 0 in the flow's constraints, moved loads between its nets and
sized its buffers down to ``BUFx2`` after the clock tree. ``flow/scripts/enable_tree.tcl``
now builds the tree of ``scan_en`` and ``test_mode`` before repair: a branch buffer beside
each partition pin, leaves of at most 24 sinks halved by place, and branches of at most
eight leaves (128 leaves and 21 branches for ``scan_en``). The tree is kept
``dont_touch``, and repair buffers only the net from the port buffer to the branches.

``SLEW_MARGIN = 10`` was taken out of the top, since no report called for it once the
cause was fixed.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - route-02
     - route-03
   * - slew at ``u_slice1/ret_cell[6]``
     - 323.5 ps
     - 42.6 ps
   * - slew at ``u_slice0/ret_link[2]``
     - over 320 ps
     - 26.9 ps
   * - worst slew at the top
     - 323.5 ps (8 pins over)
     - 190.9 ps (``u_stranded.eighth_count[6][4]/SE``)

Port registers' clock skew
--------------------------

signoff-01 reported::

   fail port_skew/func/SS/clk: 0.052235 ns (at most 0.047059), u_ahb.phase_addr[9]$_DFF_P_/CLK
   at 0.3754, mean 0.4276; 47 of 289 port registers over

The AHB registers at the west edge hang on leaves of their own that the tree builder left
early. ``flow/scripts/port_balance.tcl`` runs after the tree in every level, ahead of
timing repair. It finds the registers on port paths (scan enables aside), groups them by
the leaf above them, through clock gates, and adds a ``BUFx12f`` after the driver of each
leaf whose port registers arrive early on average, until they are within the target of the
mean or the latest of them would be late. The placement estimate reads the west-edge
leaves about 30 ps later, against the mean, than extraction does, so the top balances to
10 ps of the estimated mean and the partitions to 25 ps. One buffer was added at the top
and none in the partitions.

Spread of each unit's port registers from the mean arrival of the fabric clock's
registers, extracted, slow corner:

.. list-table::
   :header-rows: 1

   * - unit
     - port registers
     - route-02 (ps)
     - route-03 (ps)
   * - ``u_ahb``
     - 88
     - -55.3 to -27.3
     - -21.6 to -2.2
   * - ``u_sequencer``
     - 156
     - -12.8 to +10.8
     - -14.8 to +8.7
   * - ``u_load``
     - 38
     - -13.5 to -8.4
     - -15.5 to -11.0
   * - ``u_link_state``
     - 8
     - -0.2 to +4.5
     - -6.2 to -4.0
   * - ``u_rst_sync``
     - 2
     - -12.8
     - -13.3

The spreads were measured with OpenROAD's timer on the routed top and its extraction (mean
of 2,750 registers, 442.9 ps in route-02 and 425.6 ps in route-03). Sign-off's own count of
the first routed top of this run gave 0 of 289 port registers over.

Clock figures
-------------

route-02's record gave the top's registers as landing 102 to 480 ps after the clock pin,
while the own clock check gave 387.6 to 467.4 ps. The check was right. The tree step's log
line took every register of the top, and the 102 ps were the reference clock's reset
synchronizers, 105 ps from ``ref_clk``. The line now counts the fabric clock alone (429.9
to 471.4 ps at the tree, with placement parasitics). The own check of route-03, extracted:

.. list-table::
   :header-rows: 1

   * - figure (own clock check)
     - slow corner
     - fast corner
   * - slice registers (ps)
     - 241.3 to 276.0, skew 34.7
     - 139.5 to 166.9, skew 27.4
   * - route map unit registers (ps)
     - 177.8 to 211.8, skew 34.0
     - 99.1 to 120.8, skew 21.7
   * - every register of ``clk`` from the top's pin (ps)
     - 383.3 to 464.7, skew 81.4
     - 238.2 to 288.4, skew 50.2
   * - every register of ``ref_clk`` (ps)
     - 91.2 to 95.5, skew 4.3
     - 53.1 to 58.6, skew 5.5

Margins
-------

With the flow's hold margin of 6 ps, the first routed top of this run read +0.3 ps of hold
at sign-off, on scan paths from ``u_sequencer.route_beat[2]`` to the sequencer's gated group
registers. The top's margin is now 15 ps. Hold buffers then lie on a few AHB input paths,
which sets the top's worst setup path.

.. list-table::
   :header-rows: 1

   * - flat timing (``make flat-timing``)
     - route-02
     - route-03
   * - worst setup, func, slow
     - +4.4 ps
     - +2.6 ps, ``ahb_hwdata[0]`` to ``u_ahb.enable``
   * - worst hold, func, fast
     - +1.4 ps, from ``scan_in[57]``
     - +4.7 ps, ``qm3_enq_mask[111]`` to ``u_slice3/u_enq_port.p_mask[111]``
   * - worst setup, shift, slow
     - passed
     - +764.8 ps
   * - worst hold, shift, fast
     - passed
     - +4.7 ps

The thin setup figure is an AHB input, whose budget leaves 431 ps from the port to the
register and which now carries four hold buffers for the fast corner. It is left as it is
and listed as open.

Repair buffers at the top
-------------------------

``make repair-buffers`` counts the buffers of each routed level by the step that placed
them, from their names, and by the source that their tree serves.

.. list-table::
   :header-rows: 1

   * - step
     - route-02
     - route-03
   * - repair_design, slew and load
     - 4,510
     - 5,979
   * - repair_timing, hold
     - 2,393
     - 2,392
   * - port buffers
     - 2,146
     - 2,135
   * - repair_timing, setup
     - 2,209
     - 1,821
   * - repair_design, wire length
     - 428
     - 57
   * - enable tree
     - 0
     - 152
   * - clock tree, port balance and scan
     - 134
     - 136

Of the 5,979 slew and load buffers of route-03, 1,987 lie on the sequencer's nets, 958 on
nets of unnamed gates, 868 on the link state unit's and 306 on the route map unit's
outputs. Most of them carry the plan broadcast and the link state to all four slices, whose
plan pins lie on their north edges across the whole width of the die, so each bit of these
buses is a net about 400 um long. The hold buffers lie mostly on the route map unit's
outputs (573), the QM mask inputs (28 to 86 for each bus) and the link-down inputs
(118). No script change that keeps the RTL and the outline was found that shortens the
broadcast nets, and the count stays open. The partitions' outputs went from 2,024 buffers to
1,664, because the slices now drive their pins from ``BUFx4f`` beside them.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - cells
     - DRC
   * - slice
     - +48.2
     - +7.1
     - 29,168
     - 0
   * - route map unit
     - see signoff-02
     - see signoff-02
     - 21,859
     - 0
   * - top
     - +10.0
     - +13.3
     - 31,626
     - 0

Setup and hold are sign-off's slack check on the routed layouts (slice: checks timing,
clocks, electrical, routing, equivalence and structure; top: timing, clocks and
electrical). The whole runs of every level are in signoff-02.
