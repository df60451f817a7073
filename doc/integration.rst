=================
Integration notes
=================

Roanoke-LFE (``lfe_top``) is delivered as one hard block of 443.23 x 324.00 um,
routed on M1 to M7, with four slices and the route map unit inside it. It
runs on the fabric clock and takes the link-down inputs on the SerDes reference
clock. The ports, registers and transfer rules are given in Interface.


Clocks and latencies
====================

=================================================  =========  ==========================  ==========================
Figure                                             Limit      Base (slow corner)          ECO revision (slow corner)
=================================================  =========  ==========================  ==========================
``clk`` insertion, top clock pin to any flop       595 ps     396.8 to 453.2 ps           396.8 to 456.2 ps
``clk`` insertion, top pin to a partition pin      245 ps     176.1 to 241.4 ps           176.1 to 241.4 ps
``clk`` insertion, partition pin to any flop       350 ps     271.7 ps (slice)            277.8 ps (slice)
``ref_clk`` insertion, top clock pin to any flop   595 ps     91.4 to 98.5 ps             91.4 to 98.5 ps
skew across the hierarchy                          100 ps     56.4 ps                     59.4 ps
skew inside a partition                            80 ps      35.2 ps (slice)             31.8 ps (slice)
=================================================  =========  ==========================  ==========================

The figures come from ``make check-clock`` on the layouts of run route-07 (the slice and
the top), route-03 (the route map unit) and eco-05 (the ECO revision's slice), with each
level's own extraction. The hand-off gives the latencies that the neighbours balance to,
from the top's ``clk`` pin, in ``clock_latencies_slow.txt`` and ``_fast``:

===========================================  ======================  ======================
Registers                                    Slow corner (ps)        Fast corner (ps)
===========================================  ======================  ======================
top's own registers of ``clk``               396.8 to 433.0          249.1 to 269.9
QM port registers of slice 0                 417.7 to 446.4          255.9 to 277.3
QM port registers of slice 1                 417.2 to 445.9          255.5 to 276.9
QM port registers of slice 2                 415.9 to 444.6          253.9 to 275.3
QM port registers of slice 3                 418.2 to 446.9          256.1 to 277.5
every register of slices 0 to 3              412.6 to 450.1          252.4 to 280.4
every register of the route map unit         419.2 to 453.2          252.2 to 273.9
top's own registers of ``ref_clk``           91.4 to 98.5            52.9 to 59.6
===========================================  ======================  ======================

These are the base revision's figures. The ECO revision has the same clock tree, but the
held wiring of its new nets runs beside the slice's clock wires and adds 6 to 10 ps of
insertion inside the slice (eco-05). Its slice registers read as follows, and every other
row is as above. Its own file is written with its hand-off.

===========================================  ======================  ======================
Registers                                    Slow corner (ps)        Fast corner (ps)
===========================================  ======================  ======================
QM port registers of slices 0 to 3           423.8 to 453.2          258.0 to 281.5
every register of slices 0 to 3              422.1 to 456.2          256.9 to 284.1
===========================================  ======================  ======================

The QM and the link-layer tiles have 350 ps of insertion inside, the same as a
partition of this block. The port budgets assume that their registers are
clocked at the same time as the registers of the engine's partitions, so the
chip's clock tree must reach the QM's and the link-layer tiles' clock pins 245
ps after it reaches the engine's ``clk`` and ``ref_clk`` pins. The hand-off
includes the measured mean insertion of each clock, which replaces the planned
figures in that balance. ``clk`` and ``ref_clk`` are asynchronous to each other
and need no balance between them.


Ports
=====

============================  =================  ============================  ===========================
Interface                     Edge               Budget (external delay)       Clock
============================  =================  ============================  ===========================
QM port groups 0 to 3         south, each under  330 ps in, 380 ps out         ``clk``
                              its slice
route port                    south, between     330 ps in, 380 ps out         ``clk``
                              slices 1 and 2
load stream                   south, between     420 ps in                     ``clk``
                              slices 1 and 2
AHB-Lite slave                west               510 ps in and out             ``clk``
``link_down[191:0]``          north              2.9 ns in                     ``ref_clk``
``clk``, ``rst_n``            south centre
``ref_clk``, ``ref_rst_n``    north centre
``scan_in``, ``scan_out``     east               10 ps in and out              ``clk``, bit 63 ``ref_clk``
``scan_en``, ``test_mode``    east               static, held by case
============================  =================  ============================  ===========================

The budgets are the specification's and count from the mean clock arrival at
the registers on both sides. Hold is checked with 0 ps of external delay. The
scan ports carry data only in shift mode, so their functional budget is a token
10 ps. In shift mode every port has 2 ns of external delay. The
QM ports enter the block under their slice, so the QM should place each group's
port registers directly south of it.


Scan
====

The block has full scan with 64 chains, each of at most 700 flops, inside one
partition and one clock domain. ``scan_en`` is 0 in functional mode and 1 in
shift mode, where both clocks run at 100 MHz or slower. ``test_mode`` is 1 for
scan test and bypasses the reset synchronizers, so that ``rst_n`` and
``ref_rst_n`` reach the logic directly. The flops of the reset synchronizers
are not on any chain.

================  ======================  ===========  =================
Chains            Level                   Clock        Length
================  ======================  ===========  =================
12s to 12s+11     slice s (s = 0 to 3)    ``clk``      496 or 497 flops
48 to 55          route map unit          ``clk``      589 or 590 flops
56 to 62          top                     ``clk``      390 to 393 flops
63                top                     ``ref_clk``  193 flops
================  ======================  ===========  =================

The lengths come from the scan shift check on the layouts of run route-07, which shifts
with both resets asserted.


Resets
======

``rst_n`` and ``ref_rst_n`` are active low and may be asserted
asynchronously, released in either order and asserted alone. The block
synchronizes their release. After ``rst_n`` is released each slice zeroes its
residues, which takes about 260 cycles, and its QM ports hold ready low until
then. The QM can leave reset at any time, since the block takes no transfer
while it is in reset or initialising. Every QM ready and valid is low from
the moment ``rst_n`` is asserted, because the top gates them with its reset
synchronizer, which asserts asynchronously. A fabric reset alone clears every
residue, so the QM treats all queued cells as untracked by the block afterwards.
A reference reset alone stops fault detection until the first capture after it
has reached the fabric side, and leaves the fabric side running. Interface
gives the full behaviour of each reset.


Link layer and queue manager
============================

``link_down[i]`` must stay high through at least one rising edge of
``ref_clk`` to be seen. The link layer and the QM send no copy on a link that
has gone down until the plan for its failure has completed, even when the link
is up again before then. The route port carries no plan number, so a copy of
the earlier plan on a link that came back early cannot be told from one of the
next plan, and a destination could be sent twice. With ENABLE set, completion is visible to
software when PLAN_BUSY is 0 and the link's PENDING bit is clear after its
LINK_DOWN bit was set.

The QM must also drop a link from its routes as soon as the link goes down,
and it must give no route to the destinations of a route beat that names a
link which is down. Those destinations stay owed in the residues until a later
beat routes them. Interface lists every rule of the QM under QM obligations.


Software bring-up
=================

After every fabric reset:

1. Start the load stream, so that every link group has been streamed at least
   once.
2. Write every map row (links 0 to 191, four words each) and every
   reachability row (destinations 0 to 127, six words each).
3. Wait until STATUS.INIT_DONE is 1.
4. Set CTRL.ENABLE. Every link that is down at this point is planned at once.

Software then watches PLAN_COUNT, PLAN_BUSY, STRANDED_COUNT and STRANDED. The
tables should be changed only while PLAN_BUSY is 0, because a plan can run
between two word writes of one row.


Power
=====

The static IR-drop limit of 3% per rail is split as 2% inside each partition
and 1% in the top's grid, so the chip's grid must add its own drop on top of
the block's 3%. The macro power is taken at 5 mW for each of the 17 256 x 128
macros and 2 mW for each of the three 128 x 64 macros, 91 mW in all. With them, the whole
design draws 163.7 mW in the base revision and 164.5 mW in the ECO revision at the typical
corner in the testbench's sustained workload (sign-off run signoff-08), and static IR drop reads
0.53% in the slice, 0.37% in the route map unit and 0.92% in the top's own grid.


Revisions
=========

Two revisions are handed over, built from one frozen base, the routed slice of run route-07.

* The base revision is the design as placed and routed from the RTL.
* The ECO revision keeps a sweep read that a dequeue of its cell meets in the bank, and
  clears that dequeue's destinations from the read data as it enters R, instead of reading
  the entry again. The change is applied to the routed slice database: 128 gates on the
  inputs of R's mask and a tie cell that holds R's stale flag low, with no new flop. No base
  cell is moved. The macros, the clock tree, the pins, the route map unit and the top are
  unchanged.

At the ports the two revisions have the same pins, LEF, clock latencies and port budgets.
They differ in the order of the return port. In the base revision a sweep read that a
dequeue hits is read again later, so that cell's copy leaves after the copies of the cells
that follow it. In the ECO revision the copy leaves in pointer order, without the
dequeue's destinations. Interface gives both rules. The slice's timing views differ only
inside the slice. The ECO awaits the QM team's ordering review, so the chip chooses one of
the two revisions.


Hand-off views
==============

``make handoff`` writes the views of the base revision to ``build/handoff/base/`` and those
of the ECO revision to ``build/handoff/eco/``, from the routed layouts that ``make route`` and
``make eco-route`` build from a clean checkout. In the ECO revision, ``lfe_slice`` is the ECO's
layout, ``lfe_route_map`` is the base's, and ``lfe_top`` is the base top's layout, netlist and
timing view with the ECO slices' GDS merged in.

=================================================  ==================================================
View                                               Content
=================================================  ==================================================
``LEVEL.gds``                                      the merged layout of each level; ``lfe_top.gds`` holds
                                                   the partitions and the macros' abstracts
``LEVEL.lef``                                      the abstract (outline, pins, obstructions)
``LEVEL_slow.lib``, ``_typical``, ``_fast``        timing models, each written with one corner loaded
``LEVEL.v``                                        the routed netlist
``LEVEL.spef``                                     the extracted parasitics of that level alone
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``            the constraints of functional and shift mode
``clock_latencies_slow.txt``, ``_fast``            earliest and latest clock arrival, from the top's
                                                   ``clk`` pin, of each partition's registers, each
                                                   slice's QM port registers and the top's own
                                                   registers, in ps
=================================================  ==================================================

Here LEVEL is ``lfe_top``, ``lfe_slice`` or ``lfe_route_map``. None of these files
is kept in the repository.

Each timing view is written in a session of its own, with only that corner's cell libraries
and the partitions' views of the same corner loaded, and from the functional constraints
without a driving cell on the ports. With several corners loaded, every view would carry the
slow corner's clock-to-output and hide hold misses at the level above; with a driving cell,
every arc would carry that cell's delay. In the views of release 1.3's run (signoff-09), the
clock-to-output at the smallest load of the first registered output of each level reads:

=================  ====================  ========  =========  ========
level              pin                   slow      typical    fast
=================  ====================  ========  =========  ========
``lfe_slice``      ``deq_ready``         505.0     371.5      294.2
``lfe_route_map``  ``plan_beat``         279.0     195.4      149.3
``lfe_top``        ``ahb_hreadyout``     499.4     371.7      299.8
=================  ====================  ========  =========  ========

(ps, including each level's clock insertion from its ``clk`` pin; read from the view files of
that run's build). The fast view's figure is 0.54 to 0.60 times the slow one's at every level;
a fast view written with the slow corner loaded would read the slow figure.
