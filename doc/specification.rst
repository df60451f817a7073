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
entry the sweep has already passed is moved on arrival, which means that the
entry is read once more after the write, so that its mask & F enters the copy
path as if the sweep had read it. After the sweep and until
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
dequeue write-back, enqueue write or sweep read. Initialisation comes alone,
before the ports open. After it, a bank serves in this order:

1. dequeue write-back
2. sweep re-read from a re-read slot
3. sweep read from the pointer
4. enqueue write and dequeue read, which take turns when both want the bank

An enqueue moved on arrival also needs a list credit. When it finds none, it
and the pointer take turns for the credits that are freed, so that neither is
held off for long. The order between different cells changes only latency,
which is why Interface leaves it free. The pipeline model checked a different
order of its own (see Model checking).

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

Ports
-----

Each QM port has its P register and a hold register. A request that is not
granted its bank in its first cycle in P moves to the hold register, and a new
request can then enter P. Ready comes from registers only and is low while
the hold register is occupied. The hold register always holds the older
request, so each port issues in order.

Every request carries an age, which is the number of requests of the other
port that are older and not yet issued. It is taken at acceptance and counted
down as the other port issues. An enqueue accepted in the same cycle as a
dequeue counts as the older. An enqueue whose age is not zero waits while an
older dequeue names its cell (MC7). A dequeue at the head of its port whose age
is not zero and whose cell an older enqueue names is merged into the youngest
such enqueue instead: its mask is cleared from the enqueue's P or hold
register, and it leaves the port without a bank access. Only in a cycle in
which that enqueue is granted its bank does the dequeue wait, and it then
issues behind the write. The merge keeps every dequeue independent of the
return port, because a moved enqueue that waits for a list credit waits for a
copy to be taken, and the QM takes no copy of a cell while it owes a dequeue
of that cell (MC10). A request also waits while a dequeue of its cell is in the read, data
or W stage, so at most one dequeue of a cell is open and a recycled cell index
is never overwritten by an old write-back.

Sweep
-----

The sweep pointer runs from 0 to 1,023 in index order and issues at most one
read a cycle, so each bank sees a sweep read every fourth cycle when there is
no other traffic and the other three cycles stay free for the QM. The sweep
also has four re-read slots, each holding one cell that is to be read again.
A slot is filled by a stale read (see Dequeues) or by an enqueue moved on
arrival (see Enqueues). A stale read of a cell that already has a slot merges
into it, so a cell has at most one slot. Re-reads go before the pointer,
lowest slot first.

The pointer issues a read only while a list credit is free, counting the
reads in flight, and while the filled slots and the reads in flight together
are fewer than four, so that every read in flight finds a slot if it comes back
stale. R therefore never stalls, and a full list pauses the sweep without
losing a read.

A read from the pointer and an enqueue moved on arrival each take a list
credit. A stale read keeps its credit in its slot for the re-read, and a stale
read that merges into a slot frees its own. A credit is freed when its entry
leaves the list head, and an entry that is empty at L frees its credit one
cycle later.

In-flight list and L
--------------------

The list holds ``INFLIGHT_DEPTH`` entries of (cell, moved mask). An entry
entering L from R is compared with every list entry of the same cell and loses
their destinations, then loses the destinations of a dequeue of its cell in
its L cycle. It is written into the list if anything is left. The compare
covers the list entries only, not the return register.

A dequeue reaches L exactly once, in the first cycle that it is held in its P
register. In that cycle it removes its mask from every list entry of its cell
and from the entry entering L, and the return register loses the mask at the
end of the cycle. The cell compare, the update and the mask subtract therefore
lie in one cycle (the L loop, see Timing budgets).

Return port and O
-----------------

The list head gives the lowest group g that it has not yet given and whose
mask meets the entry as one copy (cell, link of group g, entry & mask of group
g). The groups already given are recorded for the head entry. The head gives
no copy in the L cycle of a dequeue of its cell, which costs that cycle but
means that a copy is never empty when it is loaded. An entry leaves the list
with its last copy. An entry that dequeues have emptied leaves when it reaches
the head, one entry a cycle.

The return register is under the dequeue update. In the L cycle of a dequeue
of its cell, ``ret_valid`` is low, and the register loses the dequeue's
destinations at the end of that cycle. A copy that is left empty is withdrawn,
so ``ret_valid`` can fall without a transfer while ``ret_ready`` is low, and a
copy can never be accepted in the cycle after a dequeue of one of its
destinations.

Dequeues
--------

A dequeue is read from its bank into W and written back as W & ~mask. A
dequeue or an enqueue of a cell whose write-back is still in flight waits in
its port until the write-back lands, and a dequeue of a cell whose accepted
enqueue is still waiting is merged into it (see Ports).

No sweep read or re-read is issued for a cell whose dequeue is in its P or
hold register or in the read, data or W stage, and none for a bank that takes
a write-back in that cycle. A read is also held back in a cycle in which a
dequeue of its cell is accepted at the port. A read can therefore be stale in
one way only: it is in the macro during the L cycle of a dequeue of its cell,
so it returns the residue from before that dequeue although the dequeue has
already made its list update.

In the base revision a stale read is discarded at L and its cell takes a
re-read slot. By the rule above, the re-read is issued only after the
dequeue's write-back has landed. The ECO revision keeps the read and clears
the dequeue's mask from R instead (see The ECO).

Enqueues
--------

An enqueue during a plan is classified when its bank write is granted. If the
pointer has not passed the cell, the sweep will read it. If it has, and mask &
F is not empty, the enqueue is moved on arrival: it writes its bank as usual,
takes a list credit and a re-read slot, and re-enters through R like a
replay. From ``sweep_done`` until ``plan_close`` the pointer is past every
cell, so every enqueue with mask & F not empty is moved on arrival. A moved
enqueue waits in its port while no credit or slot is free.

The re-read of a moved enqueue waits for any dequeue of its cell like every
other read, so a dequeue behind the enqueue reaches the bank first and its
destinations are not in the copies. A dequeue merged into the enqueue has
already cleared them from its mask. An enqueue is not moved while a re-read of
its cell is pending in a slot or as a stale read at R, because that re-read
will read its mask. One slot per cell thus gives an older stale read of a cell
and the move of its new enqueue a single read (MC4).

After ``plan_close`` the QM routes new cells by the new routes, so no read of
the plan may see an enqueue accepted then. Such an enqueue finds its cell
free, and a re-read of the cell would find nothing to move. The enqueue waits
in its port while a read of its cell is at the bank, where a dequeue of the
new cell could make it stale, or is stale in R. Its write clears the re-read
slot of the cell, whose credit is freed one cycle later (MC9).

``route_hold`` closes the enqueue port and lets the accepted enqueues drain
through classification before the route beats are offered. ``enq_quiet``
reports that this is done.

Plan and status
---------------

The plan arrives as eight ``plan_write`` beats, each writing the link and mask
registers of one group. ``plan_load`` follows 3 cycles after the last beat and
takes F as the OR of the group registers in its cycle.

After reset the slice writes zero to one row of every bank a cycle, 256 cycles
in all. ``init_done`` rises at the edge at which the last zeros are loaded into
the bank-pin registers, and ``enq_ready`` and ``deq_ready`` rise with it. The
macros take those zeros at the next edge, which is the earliest edge at which
a request is accepted, and that request reaches the bank pins one edge later
still. No request therefore reaches a bank before initialisation has landed
(MC6). The sweep waits for ``init_done`` as well, so a plan arriving during
initialisation waits for it.

``plan_load`` acts in the cycle of its pulse, so ``sweep_done`` and
``drained`` fall in the next cycle.

* ``sweep_done`` rises one cycle after reset and stays high until the next
  ``plan_load``. It then rises again when the pointer has issued all 1,024
  reads and no sweep read or its re-read remains at the bank, in R or in a
  slot. Re-reads of moved enqueues are not counted.
* ``enq_quiet`` is high one cycle after the slice has seen ``route_hold``
  with the enqueue port and hold registers both empty.
* ``drained`` is high when the move window is closed and no list or R entry,
  read in flight, filled slot or return copy remains. It is high when the
  slice is idle, before the first plan as well.

List depth
----------

``INFLIGHT_DEPTH`` in the package ``lfe_pkg`` sets the number of list entries
and is the only sizing parameter. It may lie between 8 and 24, and it is a
package constant because the top instantiates the partitions without parameter
overrides. It is 20. At the planned 16 the slice synthesized to about 19,100
cells against the 24,000 allowed, which include repair and the hold buffers at
the bank pins, and 20 entries synthesize to about 21,000 and pause the sweep
less while ``ret_ready`` is low. Each entry holds 139 bits and a cell compare,
so the list is about 2,800 flops. With ``ret_ready`` high, a credit returns
about five cycles after its read is issued, so any depth in the range keeps
the sweep at one read a cycle (estimate). The sweep slows down markedly when
``ret_ready`` stays low for long stretches while moved enqueues keep arriving.
Each doubling of the depth adds one gate level to the L loop.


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

On ``plan_start`` the planner copies the buckets and the usable links and
forms

   F = OR of the map rows of ``plan_links`` | stranded (if ``plan_replan``) |
   deferred destinations of the last pass.

The buckets are copied from the live buckets, which a load beat reaches 2
cycles after it arrives at the unit, and they are not reset. The usable links
are ``link_up`` without ``plan_links``, so a failed link that has come up
again before its plan starts is never its own alternate. The planner reads
the failed links' map rows and clears each one as it reads it, 2 cycles a
link. It then reads one reachability row a cycle for each destination d in F
in index order, with the candidates cand = reach[d] & usable links.

* If cand is empty, d joins the stranded set.
* Otherwise, while fewer than eight alternates are in use, the least-loaded
  link in cand is chosen (lowest index on a tie). A link that is not yet an
  alternate opens the next group.
* With eight alternates in use, d goes to the least-loaded alternate in cand
  (lowest link index on a tie), or is deferred when none is in cand.

The minimum over 192 candidates is taken in a tree of three pipeline stages
(8 to 1, 8 to 1, 3 to 1). A destination that entered the tree before the
eighth group was formed can come out with a link outside the groups, and it
is sent through the tree again. This costs up to about three issue slots and
six cycles, once per plan. After the selection the planner adds each group's
destinations to its alternate's row by a read-modify-write, two groups at a
time. Used groups are packed from group 0 upwards in order of first use, and
group masks are disjoint. The stranded set is updated as each destination is
decided, so it changes one destination at a time during a plan and is final
at ``plan_valid``. Destinations planned out of it leave it.

The groups are final when the selection ends. The planner then sends them to
the top as eight beats (``plan_beat``), groups 0 to 7 in consecutive cycles
with an unused group's mask all zero, while the map rewrite goes on. An empty
plan also sends eight beats. ``plan_valid`` rises in the cycle after the last
beat, or after the rewrite if that ends later, with ``plan_more`` when deferred
destinations remain. One beat a cycle keeps the plan bus to 140 wires, which
the top can route across its channels (see Floorplan).

For one failed link that serves 128 destinations and one alternate, the plan
takes about 150 cycles from ``plan_start`` to ``plan_valid``: 2 for the map
row, one for each destination, about 8 for the reachability read and the
selection pipeline, and the plan beats, which cover the map rewrite of one
alternate (4 cycles, 5 for each pair of alternates). With eight alternates it
takes about 162 cycles (simulation of the route map unit).

Table port
----------

The AHB slave reaches the map and reachability through ``tbl_*``. A 32-bit
write is a read-modify-write of the bank row and returns the old word on
``tbl_rdata``. The unit takes an access only while no plan is being built.
When ``plan_start`` and an access arrive in the same cycle, the plan goes
first. A plan that starts while an access is under way waits until the access
is complete before it reads a bank.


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
and detects no edge. The capture registers carry no reset, because the
valid flag gates them. The held levels reset to up.

A rising level adds the link to the pending set when ENABLE is set, and a
falling level marks a replan as wanted. While ENABLE is 0 the pending set is
cleared. When ENABLE rises, every link whose held level is down is added to
the pending set. From the rise of ``link_down`` to ``plan_start`` takes 5 to 11
cycles of ``clk``, including the wait for a ``ref_clk`` edge, when no plan is
running.

Sequencer
---------

The sequencer starts a plan when ENABLE is set, every slice reports
``init_done``, and the pending set is not empty, a replan is wanted or the last
pass reported ``plan_more``. A replan is requested (``plan_replan``) when a
link has come up since the last plan and the stranded set is not empty.

1. Pulse ``plan_start`` with the pending set as ``plan_links``, and clear the
   pending set.
2. Register each of the eight plan beats once, pass it on to all slices and
   keep it for the route port, then wait for ``plan_valid``. A plan with no
   groups (group 0 empty) is complete here.
3. Pulse ``plan_load`` to all slices, 3 cycles after ``plan_valid``.
4. Wait until every slice reports ``sweep_done``, then raise ``route_hold``.
5. Wait until every slice reports ``enq_quiet``, then offer one route beat per
   used group, in group order.
6. When the last beat is accepted, pulse ``plan_close`` and drop
   ``route_hold`` in the same cycle.
7. Wait until every slice reports ``drained``. The plan is complete, and
   PLAN_COUNT is incremented in the next cycle, which PLAN_BUSY still covers.

A status input is sampled only from 8 cycles after the request that it
answers, which covers the registers at both ends of the path. Because the next
plan is broadcast only after every slice is drained, no list entry ever needs
the group masks of an older plan.

AHB-Lite slave
--------------

The slave holds CTRL and the status registers and forwards table accesses to
the route map unit. It runs on ``clk``, and all its registers are placed at
the west pins. The address phase is registered there, and only the two decodes
that the first data phase cycle needs, a register write and an error, are
taken from the bus itself. A register read holds ``ahb_hreadyout`` low for one
cycle, which gives the read multiplexer a whole cycle to bring the status word
from across the top into the ``ahb_hrdata`` register. A CTRL write has updated
ENABLE by then, so no forwarding is needed. A table access raises
``tbl_valid`` in its first data phase cycle and holds ``ahb_hreadyout`` low
until ``tbl_done`` returns.

PLAN_COUNT is kept as two 16-bit halves. The carry into the upper half comes
from a flag that shows the lower half is all ones, registered in the cycle
after the lower half changes. Plans complete many cycles apart, so both
halves step at the same edge and the count is exact. STRANDED_COUNT is
summed in three register stages (16-bit counts, their pairs, the total),
which puts it 3 cycles behind the stranded set.

The top gates every QM ready and valid (``qmN_enq_ready``,
``qmN_deq_ready``, ``qmN_ret_valid`` and ``qm_route_valid``) with the output
of the fabric reset synchronizer. That output asserts together with
``rst_n``, while the partitions see the reset only after their input
registers, so without the gate a port could take a transfer in the first
cycles of a reset.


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
analysis. ``test_mode`` bypasses the reset synchronizers. Both resets are
asserted before a shift, held through it and released after it, as Interface
requires, so ``shift`` holds them asserted by case analysis. The bypass is an
``AO22x1`` and an ``INVx1`` kept through synthesis, so that
with ``test_mode`` at 0 the raw reset reaches only the synchronizer's two flops. Clock gates are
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
requests collide (see Model checking). The pipeline model takes as an
assumption the QM's rule that no copy of a cell is taken while a dequeue of
that cell is presented (Interface, QM obligations). A constant in each model
breaks one rule at a time, so that the model can be seen to find the fault.

The findings became rules of this specification and of Interface.

========  ================================================================
Finding   Rule and where it stands
========  ================================================================
MC1       the QM drops a failed link from its routes at once (Interface,
          QM obligations)
MC2       a failed link carries no copy until its plan has completed
          (Interface, QM obligations, and Integration notes)
MC3       a route beat for a link that is down gives no route (Interface,
          QM obligations)
MC4       a cell has at most one re-read slot, and an enqueue is not moved
          while a re-read of its cell is pending (Slice, Enqueues)
MC5       the ECO clears the mask of every open dequeue of the cell, which in
          the slice as built is the one accepted as the read reaches the
          bank (The ECO)
MC6       no request reaches a bank before initialisation has landed
          (Slice, Plan and status)
MC7       a request never takes effect before an older request of its cell:
          an enqueue waits for an older dequeue, and a dequeue is merged into
          an older enqueue that still waits (Slice, Ports)
MC9       after ``plan_close`` an enqueue waits for the reads of its cell at
          the bank and a stale one in R, and its write clears the cell's
          re-read slot
          (Slice, Enqueues)
MC10      no dequeue waits on an enqueue of its cell that waits for a list
          credit, since the QM may not take the copy that frees one (Slice,
          Ports)
========  ================================================================

The slice as built differs from the pipeline model in two choices that
Interface leaves free. Its bank order puts the re-read slots and the pointer
before both QM requests, where the model served the dequeue read before the
enqueue write. An enqueue moved on arrival is read back through a re-read slot,
where the model passed its mask straight to L beside the sweep entry and took
the dequeue's mask out of it. The model checked its own choices only.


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
are planned at 12 gate levels for 16 entries and 13 for the 20 built, about
500 ps of the 810 ps (estimate).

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
     - 200 ps, 2 ns
     - 200 ps, 2 ns
     - in functional mode they carry no data, and the top's wire to its east
       edge takes the rest of the cycle; in shift mode a fifth of the 10 ns
       cycle, where every port has 2 ns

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
capture, synchronization and the pending set                    at most 11
plan, beats and map rewrite, 128 destinations                   about 150
``plan_valid`` to ``plan_load``                                 3
sweep of 1,024 entries and the last copy                        1,030
total                                                           about 1,194
==============================================================  ===========

The first step includes up to 6.8 cycles of waiting for a ``ref_clk`` edge.
The margin is about 106 cycles. QM traffic, replays and return-port
back-pressure lengthen the sweep and are outside the budget.

The workload run of the testbench takes the figure ``failover_cycles`` in the
budgeted case, a failed link that serves all 128 destinations and moves them
to its one alternate, and measures 1,191 cycles, 109 under the limit
(testbench of commit 2590e0e on the RTL of commit 8446294). The same run also
fails a link that serves four destinations, whose plan is shorter, and reports
1,066 cycles as ``failover_four_cycles``.


The ECO
=======

The QM team asks that a dequeue which hits the entry being swept clears its
destinations from the read data instead of having the entry read again. Both
revisions ship, since the change awaits their ordering review.

In the ECO revision a stale read, from the pointer or from a re-read slot, is
kept. With the read timed from the edge k at which its bank-pin registers load,
it is hit by a dequeue of its cell that is accepted at edge k+1. That dequeue
is in its first cycle in P, its L cycle, while the read data crosses the 4:1
select to R, and the existing stale term finds it. Its mask is taken from P
and cleared from the read data as the data enters R at edge k+2. The entry then
goes through L like any other read. No other dequeue can hit a read. One that
is open at edge k, or accepted at it, holds the read back, and one accepted at
edge k+2 has its L cycle together with the entry, so L clears its mask as in
the base revision.

Because no read is stale, no read takes a re-read slot or holds off the move
of an enqueue. An enqueue granted while a hit read of its cell is in R is
classified as in the base revision and is moved on arrival if the pointer has
passed its cell. The kept read cannot hold the enqueue's mask, since the
enqueue writes its bank after the read. The re-read slots keep serving moved
enqueues, and the pointer still reserves a slot for every read in flight,
which the ECO no longer needs but leaves as it is.

MC5 found two open dequeues against one read in the pipeline model, whose
bank order issues a read while a dequeue of its cell is on its way to the
write-back. The slice as built never issues such a read, so one mask is
cleared and the ECO needs no new flop. ``r_stale`` stays a register held low,
so that the sweep and list logic behind it keep their gates and only the
next-state functions of ``r_mask`` and ``r_stale`` change.

The patch adds one gate level at R's input for each of the 128 mask bits.
P's mask already fans out to every list entry between R and the south edge,
so it reaches R without new long wires. Synthesis gives 21,631 cells against
the base's 21,455, with the same 5,963 registers. At most 250 cells may be
added or moved.

The macros, the clock tree, the route map unit and the top stay frozen, and
the scan chains keep their flops. The ECO is applied once to the slice
database, and all four instances take the patched layout.
