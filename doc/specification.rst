=========================
Roanoke-LFE specification
=========================

Roanoke-LFE is the multicast link-failover engine of the fabric element. The
output queue manager (QM) sends every queued multicast cell to up to 128
destinations over 192 fabric links. When a link drops, the cells that still
owe copies to destinations served by that link must be sent again over the
surviving links, and no destination may receive a cell twice. The engine keeps
a 128-bit residue mask for every queued cell. When a link fails it reads every
residue once, takes out the destinations that the link served, splits them
over up to eight alternate links and returns one copy per alternate to the QM.
It then tells the QM the new routes.

The design runs at 1.0625 GHz on ASAP7 and is built as three levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
     - Outline (um)
   * - Slice
     - ``lfe_slice``
     - 4
     - 24,000
     - 4 x ``fakeram_256x128``
     - 94 x 188
   * - Route map unit
     - ``lfe_route_map``
     - 1
     - 19,000
     - 1 x ``fakeram_256x128``, 3 x ``fakeram7_128x64``
     - 98 x 98
   * - Top
     - ``lfe_top``
     - 1
     - 10,000
     - the five partitions
     - 432 x 316

Each slice serves one QM port group and 1,024 cells (``u_slice0`` to
``u_slice3``). The route map unit (``u_route_map``) holds the link-to-destination
map and the reachability table and builds the plans. The top synchronizes the
link-down inputs, runs the fault sequencer and carries the AHB-Lite slave. The
slice and the route map unit are hardened partitions routed on M1 to M6, and
every slice instance uses the same layout. The top routes on M1 to M7.

The ports, registers and transfer rules are given in Interface. This document
describes how the design meets them.


Operation
=========

Residues
--------

The residue of a cell is the set of destinations that it still owes. An
enqueue (cell, mask) overwrites the residue with the mask. A dequeue (cell,
mask) reports copies that the QM has sent and clears those destinations from
the residue. The sweep only reads residues. A copy returned to the QM does not
clear the residue, because the QM reports its sending later as an ordinary
dequeue. The slice keeps no link per entry, so an entry is one 128-bit word.

Failover
--------

A failover runs as follows.

1. A link-down input rises. The top captures it on ``ref_clk``, synchronizes
   it into ``clk`` and, when ENABLE is set, adds the link to the pending set.
2. When no plan is running, the top hands the pending set to the route map
   unit (``plan_start``) and clears it.
3. The planner forms the failed set F from the map rows of those links. For
   each destination in F, in index order, it picks the least-loaded live link
   that reaches it. It rewrites the map and returns the plan: up to eight
   groups, each an alternate link and the destinations moved to it.
4. The route map unit sends the plan one group a cycle. The top passes each
   group on to the four slices, keeps a copy for the route port and then
   starts the sweep (``plan_load``). Every slice sweeps its 1,024 entries in
   parallel. For each entry the moved set is residue & F, and the slice
   returns one copy per group that the moved set touches (cell, alternate
   link, moved & group mask).
5. When every slice has swept, the top closes the enqueue ports
   (``route_hold``), waits until the enqueues already accepted have been
   classified, and offers the plan to the QM on the route port, one beat per
   group. From the last accepted beat on, the QM routes new cells by the new
   routes. The top then closes the move window (``plan_close``) and the
   enqueue ports open again.
6. When every slice reports that it has drained the plan's copies, the plan
   is complete and the top may start the next one.

While a plan runs, the QM keeps enqueuing and dequeuing. An enqueue whose
entry the sweep has already passed is moved on arrival, which means that its
mask & F enters the copy path as if it had been read. After the sweep and until
the move window closes, every enqueue that meets F is moved on arrival. A
dequeue removes its destinations from every copy of its cell that has not been
accepted yet. The outcome of each such meeting is given in Interface.

Faults are ignored until software sets ENABLE, because the tables hold no valid
data before software writes them.

Special cases
-------------

Several links at once
   Links that fail while a plan runs wait in the pending set and form the next
   plan together.

More than eight alternates
   When eight alternates are in use, a further destination goes to the
   least-loaded of those eight that reaches it (lowest link index on a tie).
   If none reaches it, it is deferred. The plan then reports ``plan_more`` and
   the top runs another pass for the deferred destinations after this plan is
   complete.

Unreachable destinations
   A destination that no live link reaches joins the stranded set. It stays
   in the residues, is counted in STRANDED_COUNT and is planned again whenever
   a link comes up.

Empty plan
   A plan with no groups (every destination stranded, or a failed link that
   served none) updates the map and the stranded set and is complete at once.
   No sweep and no route beat follow.

Link down before ENABLE
   When ENABLE rises, every link whose synchronized level is down enters the
   pending set, so a link that was down across a reset or before enable is
   planned.

Reference-clock reset
   While the ``ref_clk`` domain is in reset, and until the first capture after
   it has reached the fabric side, the fabric side holds the last link levels
   and raises no fault.


Slice
=====

Banks and stages
----------------

The 1,024 residues are held in four single-port 256 x 128 banks, interleaved
by the low two bits of the cell index (bank ``cell[1:0]``, row ``cell[9:2]``).
Each bank performs one operation a cycle: initialisation write, dequeue read,
dequeue write-back, enqueue write or sweep read. On a clash the write-back goes
first, then the sweep, and an enqueue and a dequeue take turns.

Each QM port has its P register and a hold register that takes the request in
P when a new one arrives behind it. Ready therefore comes from registers only
and falls when the hold register is occupied.

=====  ===================================================================
Stage  Work
=====  ===================================================================
P      QM port registers at the slice edge, each port with a hold register
       behind it
B      per-bank arbiter, address and data registered at the bank pins
R      sweep read data, selected 4:1 and registered with its cell index
W      dequeue read data, selected 4:1 and registered, feeding the
       write-back
L      moved = R & F, reduced by the list and by dequeues, written as one
       list entry
O      return port register, one copy a cycle from the list head
=====  ===================================================================

A bank read proceeds on four edges. The bank-pin registers load at edge k (end
of B). The macro is clocked at edge k+1, about 50 ps early, and the read data
is captured into R (sweep) or W (dequeue) at edge k+2. A swept entry is in the
in-flight list at edge k+3 with its copies fixed by the group masks, which is 2
cycles after its bank read against the 6 cycles allowed.

Sweep
-----

The sweep pointer runs from 0 to 1,023 in index order and issues at most one
read a cycle, so each bank sees a sweep read every fourth cycle when there is
no other traffic and the other three cycles stay free for the QM. A read is
issued only when a list entry is free for it, counting the reads already in
flight. R therefore never stalls, and a full list pauses the sweep without
losing a read.

In-flight list and L
--------------------

The list holds ``INFLIGHT_DEPTH`` entries of (cell, moved mask). An entry
entering L is compared with every list entry of the same cell and loses their
destinations, then loses the destinations of a dequeue reaching L in the same
cycle. It is written into the list if anything is left.

A dequeue reaches L exactly once, in the first cycle that it is held in its P
register. In that cycle it removes its mask from every list entry of its cell,
from the entry entering L and from the return register. The cell compare, the
update and the mask subtract therefore lie in one cycle (the L loop, see
Timing budgets).

Return port and O
-----------------

The list head gives its lowest group g whose mask meets the moved set as one
copy (cell, link of group g, moved & mask of group g) and removes those bits.
The entry leaves the list when it is empty. The return register is under the
dequeue update, so it can lose destinations, or its copy be withdrawn, while
``ret_ready`` is low. ``ret_valid`` is low in the L cycle of a dequeue of the
return register's cell, so that a copy can never be accepted in the cycle
after a dequeue of one of its destinations.

Dequeues
--------

A dequeue is read from its bank into W and written back as W & ~mask. A
dequeue or an enqueue of a cell whose write-back is still in flight waits in
its P register until the write-back lands. At most one dequeue of a cell is
therefore open, and a recycled cell index is never overwritten by an old
write-back. A dequeue of a cell whose accepted enqueue is still waiting for its
bank also waits, so that the enqueue is written first. If that enqueue is moved
on arrival, the waiting dequeue's mask is removed from the moved mask as it
enters L, because the dequeue has already made its one list update.

A sweep read of cell c that reaches the macro at or after the edge where a
dequeue of c was loaded into P, and before that dequeue's write-back lands,
returns the old residue and is stale. In the base revision the stale read is
discarded at L and the entry is read again after the write-back lands. Replay
reads have priority over the pointer and are counted in the list credits. The
ECO revision keeps the read and clears the dequeue's mask from R instead (see
The ECO).

Enqueues
--------

An enqueue during a plan is classified when its bank write is granted. If the
sweep has not yet issued the read of that entry, the sweep will read it. If it
has, mask & F is moved on arrival and enters L as if it had been read. From
``sweep_done`` until ``plan_close`` every enqueue with mask & F not empty is
moved on arrival. A moved-on-arrival entry needs a list credit, so the enqueue
waits in P while the list is full.

``route_hold`` closes the enqueue port and lets the accepted enqueues drain
through classification before the route beats are offered. ``enq_quiet``
reports that this is done.

Initialisation and status
-------------------------

After reset the slice writes zero to every entry, four banks in parallel over
256 cycles, and holds ``enq_ready`` and ``deq_ready`` low until it is done.
``init_done`` then rises. ``sweep_done`` is low from the cycle after
``plan_load`` until every entry of the plan has been read and is in L, in the
list or gone. ``drained`` is high when no list, L or R entry, pending read or
return copy of the plan remains and the move window is closed.

List depth
----------

``INFLIGHT_DEPTH`` in the package ``lfe_pkg`` sets the number of list entries
and is the only sizing parameter. It is 16 as planned and may lie between 8 and
24. It is a package constant, since the top instantiates the partitions without
parameter overrides, and it may be changed after the first synthesis. Each
entry holds 139 bits and a cell compare, so the list is about 2,200 flops at 16
entries (estimate). With ``ret_ready`` high, a credit returns about five
cycles after its read is issued, so any depth in the range keeps the sweep at
one read a cycle (estimate). A deeper list absorbs more return-port back-pressure and
multi-group entries, and each doubling of the depth adds one gate level to the
L loop.


Route map unit
==============

Tables
------

The map is one 256 x 128 bank with one row per link (192 rows used), in which
bit d is set when the link serves destination d. Reachability is held in three
128 x 64 banks with one row per destination, bank k holding links 64k to
64k+63. A 4-bit load bucket for each link is written from the load stream
(bucket of link 8g+i in ``load_bucket[4i+3:4i]`` of group g, groups 24 to 31
ignored). The link-up mask comes from the top.

Planner
-------

On ``plan_start`` the planner takes a snapshot of the buckets and of the live
links and forms

   F = OR of the map rows of ``plan_links`` | stranded (if ``plan_replan``) |
   deferred destinations of the last pass.

It reads the failed links' map rows at one a cycle, then one reachability row a
cycle for each destination d in F in index order. The candidates are cand =
reach[d] & up, where up is ``link_up`` without ``plan_links``, taken at
``plan_start``. A failed link that has come up again before its plan starts is
therefore never its own alternate.

* If cand is empty, d joins the stranded set.
* Otherwise, while fewer than eight alternates are in use, the least-loaded
  link in cand is chosen (lowest index on a tie). A link that is not yet an
  alternate opens the next group.
* With eight alternates in use, d goes to the least-loaded alternate in cand
  (lowest link index on a tie), or is deferred when none is in cand.

The minimum over 192 candidates is taken in a tree of three pipeline stages
(8 to 1, 8 to 1, 3 to 1). The planner clears each failed link's map row as it
reads it, and after the selection adds each group's destinations to its
alternate's row by a read-modify-write. Destinations planned out of the stranded set leave it. Used groups are packed
from group 0 upwards in order of first use, and group masks are disjoint.

The groups are final when the selection ends. The planner then sends them to
the top as eight beats (``plan_beat``), groups 0 to 7 in consecutive cycles
with an unused group's mask all zero, while the map rewrite goes on. An empty
plan also sends eight beats. ``plan_valid`` rises in the cycle after the last
beat, or after the rewrite if that ends later, with ``plan_more`` when deferred
destinations remain. One beat a cycle keeps the plan bus to 140 wires, which
the top can route across its channels (see Floorplan).

For one failed link and one alternate, as in the failover measurement, the plan
takes at most 160 cycles: a few for the map row, one for each of up to 128
destinations, about 8 for the reachability read and the selection pipeline,
and 8 for the plan beats, which cover the map rewrite of one alternate (4
cycles, 5 for each pair of alternates) (estimate, measured by the workload
run).

Table port
----------

The AHB slave reaches the map and reachability through ``tbl_*``. A 32-bit
write is a read-modify-write of the bank row. An access waits while a plan is
being built, and a plan waits for an access that has begun.


Top
===

Link-down path
--------------

Each of the 192 ``link_down`` inputs is captured on ``ref_clk`` and passed
through a two-stage synchronizer into ``clk``. A valid flag in the ``ref_clk``
domain is set by the first capture after the reference reset and is
synchronized through three stages, one more than the levels. The raw
``ref_rst_n`` also has a reset synchronizer in the ``clk`` domain. While that
reset is seen or the valid flag is low, the fabric side holds its last levels
and detects no edge. A rising level adds the link to the pending set when
ENABLE is set. A falling level marks a replan as wanted. When ENABLE rises,
every link whose held level is down is added to the pending set.

Sequencer
---------

The sequencer starts a plan when ENABLE is set, every slice reports
``init_done``, and the pending set is not empty, a replan is wanted or the last
pass reported ``plan_more``. A replan is requested (``plan_replan``) when a
link has come up since the last plan and the stranded set is not empty.

1. Pulse ``plan_start`` with the pending set as ``plan_links``, and clear the
   pending set.
2. Pass the eight plan beats on to all slices and store them, then wait for
   ``plan_valid``. A plan with no groups (group 0 empty) is complete here.
3. Pulse ``plan_load`` to all slices.
4. Wait until every slice reports ``sweep_done``, then raise ``route_hold``.
5. Wait until every slice reports ``enq_quiet``, then offer one route beat per
   used group, in group order.
6. When the last beat is accepted, pulse ``plan_close`` and drop
   ``route_hold`` in the same cycle.
7. Wait until every slice reports ``drained``. The plan is complete and
   PLAN_COUNT is incremented.

A status input is sampled only from 8 cycles after the request that it
answers, which covers the registers at both ends of the path. Because the next
plan is broadcast only after every slice is drained, no list entry ever needs
the group masks of an older plan.

AHB-Lite slave
--------------

The slave holds CTRL and the status registers and forwards table accesses to
the route map unit. It runs on ``clk``.


Memories
========

===================  ==========================  =====  ==============  ======================
Macro                Use                         Count  Size (um)       Pins
===================  ==========================  =====  ==============  ======================
``fakeram_256x128``  residue bank, map           17     16.72 x 84.0    left edge, M4
``fakeram7_128x64``  reachability                3      16.72 x 21.6    left edge, M4
===================  ==========================  =====  ==============  ======================

Both are single-port, with one address, ``ce_in`` and ``we_in`` and no bit
mask. Their read data appears 218 ps after the clock in the typical view only,
so a 10% derate is applied (240 ps), and setup and hold are 50 ps. Every macro
sits behind a wrapper (``lfe_ram_256x128``, ``lfe_ram_128x64``) with its own
behavioral model, because the kit's model ORs writes and the 128 x 64 has none.
Macros stay in R0 or MY so that their M4 pins are reached by horizontal M4.
Figures that rest on the macros' typical-only views are estimates.


Clocks, resets and modes
========================

===========  =================  ==================================================
Clock        Period             Use
===========  =================  ==================================================
``clk``      941.18 ps          fabric clock at every level, AHB-Lite included
``ref_clk``  6.4 ns             link-down capture in the top, asynchronous to
                                ``clk``
===========  =================  ==================================================

``rst_n`` (fabric) and ``ref_rst_n`` (reference) are active low and
asynchronous at the top. The top synchronizes ``rst_n`` into ``clk`` and
``ref_rst_n`` into both ``ref_clk`` and ``clk``, each with an
``lfe_reset_sync`` that asserts at once and releases after two edges of its
clock. These synchronizers hold the only asynchronously reset flops of the
design, because the kit has no scan flop with an asynchronous reset, and they
are left out of the scan chains. Every other register is reset synchronously. The partitions
receive the synchronized fabric reset as a plain input and register it once at
the partition edge before fanning it out.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz or slower. In ``func``, ``scan_en`` is held at 0 by case
analysis. ``test_mode`` bypasses the reset synchronizers. Clock gates are
``ICGx1`` cells behind ``lfe_clock_gate`` with their test enable driven by
``scan_en``. The R register has its own clock gate.

What a reset of one domain alone does is stated in Interface.


Scan
====

The design has full scan. Chains hold at most 700 flops, stay inside one
partition and one clock domain, and never end on the first stage of a
synchronizer. The RTL ties ``scan_out`` low, and the flow stitches the chains by
location.

=============  ======  ===============================  ================
Top chains     Count   Level                            Capacity (flops)
=============  ======  ===============================  ================
12s to 12s+11  12      slice s (s = 0 to 3)             8,400 a slice
48 to 55       8       route map unit                   5,600
56 to 62       7       top, ``clk`` domain              4,900
63             1       top, ``ref_clk`` domain          700
=============  ======  ===============================  ================

The ``ref_clk`` chain holds the 192 capture registers and the valid flag.


Model checking
==============

The messages between the top, the slices and the QM, and the slice pipeline
cycle by cycle, are checked by two Murphi models at the smallest sizes at which
requests collide (see Model checking). The pipeline model holds the rules of
Slice above, including the stale-read window and the re-read slots, and takes
as an assumption the QM's rule that no copy of a cell is taken while a dequeue
of that cell is presented (Interface, QM obligations). A constant in each
model breaks one rule at a time, so that the model can be seen to find the
fault.


Floorplan
=========

Outlines
--------

The outlines follow from the cell estimates at 0.134 um\ :sup:`2` a cell, scan
flops and repair included, and from the starting utilizations (standard cells
and macros over the core). They are corrected from the first synthesis.

* Slice: (24,000 x 0.134 + 4 x 1,404.5) / 0.50 = 17,670 um\ :sup:`2`. At 2:1
  this is 94 x 188 um.
* Route map unit: (19,000 x 0.134 + 1,404.5 + 3 x 361.2) / 0.52 = 9,680
  um\ :sup:`2`, 98.4 um a side, taken as 98 x 98 um (52.4% at the estimate).

Slice
-----

The slice is taller than wide so that its four 84 um banks stand in two columns
of two. Banks 0 and 1 are at the west edge in MY with their pins facing east,
banks 2 and 3 at the east edge in R0 with their pins facing west. The column of
two banks is 168 um high, which leaves 20 um for the keep-outs at the north and
south ends. All logic lies in the channel between the columns, 94 - 2 x 16.72 =
60.6 um wide, where the 512 read-data bits and the QM buses meet. The standard
cells fill about 27% of the area outside the macros (3,216 of 12,050
um\ :sup:`2`), which leaves room for that routing and about 15% free sites
around R and the dequeue registers for the ECO.

The QM pins (428 signals) are on the south edge of the channel, a pin every
0.14 um, which is about four M3 or three M5 tracks. The P and O registers are
next to them, the bank-pin registers along the pin edges of the banks, the R
and W registers between the columns, and the list between R and the south
edge. The plan, status and scan pins are on the north edge, which carries about
1,120 signals (0.084 um a pin over the full 94 um). The clock pin is at the
centre of the north edge.

Route map unit
--------------

The map bank is at the west edge in MY (pins east) and the three reachability
banks are stacked at the east edge in R0 (pins west), 64.8 um high. The
selection tree and the load buckets lie in the 64.6 um between them. The plan
outputs and the load stream are on the south edge and the table port on the
west edge.

Top
---

The slices stand in a row on the south edge, with their QM buses facing south,
over a strip 5 um high that holds the QM port buffers. The route map unit is
centred above them across a 12 um channel. The top's own logic fills the bands
beside the route map unit, with the link-down capture and synchronizers along
the north edge and the AHB slave at the west.

* Width: 10 + 4 x 94 + 3 x 12 + 10 = 432 um (edge margins, slices, channels).
* Height: 5 + 188 + 12 + 98 + 13 = 316 um (strip, slice, channel, route map
  unit, north band for the link-down inputs).

Every channel is 12 um wide, the specification's limit. The route port and the
load stream (176 signals) enter on the south edge in the channel between slices
1 and 2, which offers about 580 vertical tracks on M3 and M5. Over a partition
the top routes only on M7, which is vertical, so every horizontal top wire runs
in a channel or a band. The channel above the slices offers about 770
horizontal tracks on M2, M4 and M6 and the 13 um north band about 830. A plan
sent whole (eight links and eight masks, 1,088 bits) would not fit there, so
it is sent one group a cycle. The top registers each beat once and its 140
bits (pulse, group, link and mask) fan out to the north edges of all four
slices, so about 140 plan wires pass the route map unit horizontally (estimate,
to be measured at the first top placement). The longest plan wire, from the
route map unit to the far corner of slice 0, is about 220 um.

The clock enters at the south centre, runs up the middle channel and along the
channel above the slices to each partition's clock pin, about 360 um to the
farthest slice.


Timing budgets
==============

Register to register
--------------------

The cycle is 941 ps. Inside a partition, 28 ps of setup uncertainty, about 25
ps of setup and about 35 ps of derate on the clock branches that two registers
do not share leave 853 ps, and with 5% derate on the data path about 810 ps of
logic and wire. A path between levels also carries up to 100 ps of skew and
about 45 ps of clock derate, which leaves about 710 ps. Every path between
levels is therefore registered at both ends, and its budget is split as 450 ps
outside the partition (the top register and up to about 250 um of buffered
wire) and about 260 ps inside.

Bank read and hold
------------------

The bank read costs 240 ps before any wire, so R and W take the read data
directly. Each bank is clocked about 50 ps before the registers around it,
which gives the read path 941 + 50 - 28 - 25 - 35 - 240 = 663 ps for the 4:1
select and the wire to R at the slow corner.

The bank's 50 ps input hold comes from the typical view only and does not
shrink at the fast corner, where the early clock shrinks to about 28 ps. With
8 ps of hold uncertainty the data must then arrive about 30 ps after the
registers' clock, plus the local skew. The registers at the bank pins are
therefore RVT flops (about 53 ps clock to output at the fast corner, against
43 ps for LVT), and room is left for one hold buffer on each of the 552 bank
inputs of a slice (4 x 138: enable, write enable, 8 address and 128 data
bits).

L loop
------

The dequeue P register, ``INFLIGHT_DEPTH`` cell compares of 10 bits, an
``INFLIGHT_DEPTH``-way AND-OR per mask bit, the subtract and the list write
are planned at 12 gate levels for 16 entries, about 500 ps of the 810 ps
(estimate).

Selection tree
--------------

The 192-way minimum over 4-bit buckets is cut into three stages of at most
three compare-select levels each.

Clock insertion and skew
------------------------

==========================================  ========
Segment                                     Limit
==========================================  ========
top clock pin to any flop                   595 ps
top clock pin to a partition clock pin      245 ps
partition clock pin to any flop             350 ps
skew across the hierarchy                   100 ps
skew inside a partition                     80 ps
==========================================  ========

Clock detours around the macros would break the 350 ps, so the slice tree runs
from the north-edge pin down the channel between the bank columns.

Partition port budgets
----------------------

The partitions' budgets follow from the top's. External delays count from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input
     - Output
     - Derivation
   * - slice QM ports (``enq_*``, ``deq_*``, ``ret_*``)
     - 370 ps
     - 420 ps
     - the top's 330 and 380 ps plus 40 ps for the port buffer and the 5 um strip
   * - plan, status, ``rst_n``, ``link_up``, plan results, ``tbl_*``, ``load_*``
     - 450 ps
     - 450 ps
     - 450 ps of the 710 ps path between levels lie outside the partition
   * - ``scan_in``, ``scan_out``
     - 450 ps, 2 ns
     - 450 ps, 2 ns
     - as the other partition ports in functional mode, and a fifth of the 10 ns
       cycle in shift mode, where every port has 2 ns

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is split as 2% in each partition and
1% at the top, because the drops of the levels add. Each 256 x 128 is taken at
5 mW and each 128 x 64 at 2 mW, so a slice carries 20 mW of macro power, the
route map unit 11 mW and the top 91 mW in all. The standard-cell power is
taken from the workload run's activity and has not been measured yet.


Failover budget
===============

The requirement is that a full queue behind one failed link, uncontended and
with one alternate, is rewritten within 1,300 cycles of the fault. The
measurement is defined in Interface.

==============================================================  ===========
Step                                                            Cycles
==============================================================  ===========
capture and synchronization                                     about 12
plan and map rewrite                                            at most 160
broadcast                                                       9
sweep of 1,024 entries and the last copy                        1,030
total                                                           1,211
==============================================================  ===========

Capture and synchronization include up to 6.8 cycles of waiting for a
``ref_clk`` edge. The margin is 89 cycles. QM traffic, replays and return-port back-pressure
lengthen the sweep and are outside the budget.


The ECO
=======

The QM team asks that a dequeue which hits the entry being swept clears its
destinations from the read data instead of having the entry read again. Both
revisions ship, since the change awaits their ordering review.

In the ECO revision a stale sweep read is kept. R's data is ANDed with the
inverse of the hitting dequeue's mask and processed normally. The change is
about 140 gates (128 AND-NOT gates and the hit compare) and two flops that
record the hit. The dequeue mask register that already feeds the
bank write-back sits beside R, R's clock gate has room for two more sinks, and
the scan chains are stitched by location, so the patch stays within the area
around R. At most 250 cells may be added or moved.

The macros, the clock tree, the route map unit and the top stay frozen. The new
flops go on R's existing clock leaf and an existing scan chain. The ECO is
applied once to the slice database, and all four instances take the patched
layout.
