=========
Interface
=========

Roanoke-LFE connects to the output queue manager (QM) through four port groups,
one for each slice, and a route port, and receives the link load from the QM
as a stream. The link-down inputs come from the link layer on the SerDes
reference clock, and software reaches the registers and tables through an
AHB-Lite slave. Every port of ``lfe_top`` is listed below. Budgets are external
delays, counted from the mean clock arrival at the registers, with a minimum of
0 ps. The limits on them are the specification's.


Top ports
=========

Clocks, resets and test
-----------------------

=============  =====  =====  =========  ===========  ============
Port           Dir    Width  Clock      Budget       Edge
=============  =====  =====  =========  ===========  ============
``clk``        in     1                              south centre
``rst_n``      in     1      async                   south centre
``ref_clk``    in     1                              north centre
``ref_rst_n``  in     1      async                   north centre
``test_mode``  in     1      static     case         east
``scan_en``    in     1      static     case         east
``scan_in``    in     64     ``clk``    10 ps in     east
``scan_out``   out    64     ``clk``    10 ps out    east
=============  =====  =====  =========  ===========  ============

``clk`` is 1.0625 GHz (941.18 ps) and ``ref_clk`` 156.25 MHz (6.4 ns),
asynchronous to each other. Both resets are active low and may be asserted and
released at any time. ``scan_en`` and ``test_mode`` are held by case analysis,
at 0 in functional mode and at 1 in shift mode. In shift mode both clocks run at
100 MHz or slower and every port has 2 ns of input or output delay, in place of
the functional budgets listed here. The scan ports carry data only in shift
mode, so their functional budget is a token 10 ps, and bit 63, the chain of the
``ref_clk`` domain, is timed on ``ref_clk``.

Link-down inputs
----------------

=============  =====  =====  ===========  =========  ======
Port           Dir    Width  Clock        Budget     Edge
=============  =====  =====  ===========  =========  ======
``link_down``  in     192    ``ref_clk``  2.9 ns in  north
=============  =====  =====  ===========  =========  ======

QM port group N (N = 0 to 3)
----------------------------

Group N serves slice N and enters on the south edge under that slice.

======================  ====  =====  =======  ==========
Port                    Dir   Width  Clock    Budget
======================  ====  =====  =======  ==========
``qmN_enq_valid``       in    1      ``clk``  330 ps in
``qmN_enq_ready``       out   1      ``clk``  380 ps out
``qmN_enq_cell``        in    10     ``clk``  330 ps in
``qmN_enq_mask``        in    128    ``clk``  330 ps in
``qmN_deq_valid``       in    1      ``clk``  330 ps in
``qmN_deq_ready``       out   1      ``clk``  380 ps out
``qmN_deq_cell``        in    10     ``clk``  330 ps in
``qmN_deq_mask``        in    128    ``clk``  330 ps in
``qmN_ret_valid``       out   1      ``clk``  380 ps out
``qmN_ret_ready``       in    1      ``clk``  330 ps in
``qmN_ret_cell``        out   10     ``clk``  380 ps out
``qmN_ret_link``        out   8      ``clk``  380 ps out
``qmN_ret_mask``        out   128    ``clk``  380 ps out
======================  ====  =====  =======  ==========

Route port and load stream
--------------------------

These enter on the south edge in the channel between slices 1 and 2.

======================  ====  =====  =======  ==========
Port                    Dir   Width  Clock    Budget
======================  ====  =====  =======  ==========
``qm_route_valid``      out   1      ``clk``  380 ps out
``qm_route_ready``      in    1      ``clk``  330 ps in
``qm_route_link``       out   8      ``clk``  380 ps out
``qm_route_mask``       out   128    ``clk``  380 ps out
``load_valid``          in    1      ``clk``  420 ps in
``load_group``          in    5      ``clk``  420 ps in
``load_bucket``         in    32     ``clk``  420 ps in
======================  ====  =====  =======  ==========

AHB-Lite slave
--------------

These enter on the west edge.

======================  ====  =====  =======  ==========
Port                    Dir   Width  Clock    Budget
======================  ====  =====  =======  ==========
``ahb_hsel``            in    1      ``clk``  510 ps in
``ahb_haddr``           in    16     ``clk``  510 ps in
``ahb_htrans``          in    2      ``clk``  510 ps in
``ahb_hwrite``          in    1      ``clk``  510 ps in
``ahb_hsize``           in    3      ``clk``  510 ps in
``ahb_hwdata``          in    32     ``clk``  510 ps in
``ahb_hready``          in    1      ``clk``  510 ps in
``ahb_hreadyout``       out   1      ``clk``  510 ps out
``ahb_hresp``           out   1      ``clk``  510 ps out
``ahb_hrdata``          out   32     ``clk``  510 ps out
======================  ====  =====  =======  ==========


Transfers
=========

Enqueue and dequeue
-------------------

An enqueue (cell, mask) or a dequeue (cell, mask) is transferred at a rising
edge of ``clk`` at which its valid and ready are both high. Ready does not
depend on valid in the same cycle. The engine acts only on transferred
requests, so the QM may change or withdraw a request that has not been
accepted. An enqueue sets the residue of the cell to the mask. A dequeue
clears the mask's destinations from the residue.

Each port takes at most one transfer a cycle into its port register, which has
a hold register behind it, so a port holds up to two accepted requests that
have not yet reached their bank. A request that does not go to its bank in its
first cycle moves to the hold register, and ready is low while the hold
register is occupied. A request waits while its bank is taken by a request of
higher priority and while a dequeue write-back of its cell is in flight. An
enqueue also waits while an older dequeue of its cell waits in the dequeue
port, and, if it is moved on arrival, while no list entry is free. After
``plan_close`` an enqueue also waits while a re-read of its cell is in flight
in the slice. A dequeue does not wait for an older enqueue of its cell that is
still waiting: it takes its destinations out of that enqueue's mask and leaves
the port. No dequeue therefore waits on the return port. Ready is also low in
reset and until initialisation is done (see Resets), and the enqueue port is
closed during the route phase of a plan (see Route port).

Each port passes its requests on in the order of acceptance. A request never
takes effect before an older request of the same cell in the other port, and
of an enqueue and a dequeue accepted in the same cycle the enqueue is the
older.
Requests of different cells may take effect in any order.

Return port
-----------

A copy (cell, link, mask) tells the QM to send the cell over link ``ret_link``
(0 to 191) to the destinations in ``ret_mask``. It is transferred at a rising
edge at which ``ret_valid`` and ``ret_ready`` are both high. The port differs
from a plain valid/ready port in two ways:

* While ``ret_ready`` is low, ``ret_mask`` can lose destinations, and
  ``ret_valid`` can fall without a transfer when the copy becomes empty. The
  cell and the link do not change while ``ret_valid`` stays high.
* ``ret_valid`` is low in the cycle after a dequeue of the same cell was
  accepted, and the copy loses that dequeue's destinations at the end of the
  cycle.

The copy that is transferred is the one on the port at the accepting edge, and
it is never empty. Within one plan no destination of a cell is returned twice.

Route port
----------

After every slice has swept a plan, the enqueue ports of all four slices close
(``qmN_enq_ready`` low) and the top offers the plan as one beat (link, mask)
for each group, in group order, at most eight beats. A beat is transferred at
a rising edge at which ``qm_route_valid`` and ``qm_route_ready`` are both high,
and is held unchanged until then. The enqueue ports stay closed until after the
last beat has been transferred. A plan with no groups sends no beat. A beat
may name a link that has gone down since the plan was built, and the QM then
gives its destinations no route (see QM obligations).

Load stream
-----------

The load stream has no ready. Every beat with ``load_valid`` high is taken,
except while the fabric clock domain is in reset. A beat carries the 4-bit
buckets of links 8g to 8g+7 for group g = ``load_group`` (link 8g+i in
``load_bucket[4i+3:4i]``). Groups 24 to 31 are ignored. A lower bucket means a
less loaded link. The buckets are not reset, so the stream must have covered
all 24 groups after the fabric reset before ENABLE is set. A plan uses the
buckets as they stood when it started.

Link-down inputs
----------------

``link_down[i]`` is high while link i is down. It is sampled at rising edges of
``ref_clk``, so a level held through one such edge is seen. A rising level is a
fault of that link and a falling level means that the link came up.

AHB-Lite
--------

The slave follows the AMBA 3 AHB-Lite Protocol Specification, chapter 3
(Transfers) and chapter 5 (Slave Response Signaling), with the signals of
chapter 2 that are listed above. A transfer starts when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ and SEQ are handled
alike). Only word transfers are supported (``ahb_hsize`` = 3'b010 with
``ahb_haddr[1:0]`` = 0).

* A register write has no wait state. A register read has exactly one wait
  state. The register is sampled at the end of that wait state and its data
  is driven from a register in the next cycle, which ends the data phase. A
  read of CTRL or STATUS whose address phase is the data phase of a CTRL
  write therefore returns the ENABLE being written.
* A table access has wait states until the route map unit has completed it,
  and longer while a plan is being built.
* A transfer of another size, a misaligned transfer or one to an unmapped
  address gets the two-cycle ERROR response and has no effect.
* A write to a read-only register gets OKAY and has no effect. Reserved bits
  read as 0, and ``ahb_hrdata`` is 0 outside the data phase of a read.


QM obligations
==============

The QM must keep the following rules. The engine's outcomes below hold only
while it does.

1. Enqueue only a cell whose residue is empty, that is, a cell that has never
   been enqueued since the fabric reset or whose destinations have all been
   dequeued.
2. Present a dequeue of a cell only after, or in the cycle in which, the
   enqueue of that cell is accepted.
3. Dequeue a cell's destinations when their copies have been sent. A
   destination whose copy was not sent, because its link is down, must not be
   dequeued. Dequeuing destinations that the residue does not hold is
   harmless.
4. Route a cell by the routes held when its enqueue is accepted, not when it
   is presented.
5. When a link goes down, remove it from the routes at once. A destination
   that is left without a route gets no copy when a cell is enqueued, and it
   stays in the residue until a route beat names a link for it.
6. Apply each route beat from its transfer on: every cell enqueued after that
   is sent to the beat's destinations over the beat's link. A beat that names
   a link which is down gives its destinations no route.
7. Queue no copy on a link that has gone down until the plan for its failure
   has completed, even when the link is up again before then. The link layer
   shares this rule (see Integration notes, Link layer and queue manager).
8. On a transferred copy, send the cell over ``ret_link`` to the destinations
   in ``ret_mask``, and dequeue them when sent. The copy does not clear the
   residue.
9. Take no copy of a cell (``ret_ready`` high while ``ret_cell`` names it)
   while the QM owes a dequeue of that cell that has not been accepted,
   presented or not. The engine cannot remove destinations that it has not been
   told about.
10. Stream the load of every link group (see Load stream).

An enqueue and a dequeue of the same cell may be presented in one cycle, and
the enqueue then takes effect first. Between different cells the order of
requests is free. Rules 5 to 7 keep a destination from being sent twice when
a link fails or returns while a plan runs, because the route port carries no
plan number.


Registers
=========

Byte addresses, 32-bit transfers only. Reset values are 0.

===============  ======================  ======  ==================================================
Address          Name                    Access  Content
===============  ======================  ======  ==================================================
0x0000           CTRL                    RW      bit 0 ENABLE
0x0004           STATUS                  RO      bit 0 INIT_DONE (all slices), bit 1 PLAN_BUSY,
                                                 bit 2 ENABLE
0x0008           PLAN_COUNT              RO      plans completed since reset, wraps
0x000C           STRANDED_COUNT          RO      bits 7:0, destinations in the stranded set
                                                 (0 to 128)
0x0010 + 4w      STRANDED[w], w = 0..3   RO      bit i: destination 32w+i is stranded
0x0020 + 4w      LINK_DOWN[w], w = 0..5  RO      bit i: held level of link 32w+i, 1 = down
0x0040 + 4w      PENDING[w], w = 0..5    RO      bit i: link 32w+i is in the pending set
0x1000 + ...     MAP                     RW      see Tables
0x2000 + ...     REACH                   RW      see Tables
===============  ======================  ======  ==================================================

Every other address is unmapped, 0x0038, 0x003C and 0x0058 to 0x0FFF
included. ENABLE gates fault handling. While it is 0 the pending set is held
empty and no plan starts. When it rises, every link whose held level is down
enters the pending set. If a deferred pass or a replan is outstanding when
ENABLE rises, it runs first, and the down links form the next plan. A plan that
has started when ENABLE falls runs to completion. A link that comes up requests
a replan of the stranded set, which starts a plan only when the stranded set is
not empty. A link that comes up while ENABLE is 0 still requests the replan,
which starts once ENABLE is set.

PLAN_BUSY is high from the start of a plan until PLAN_COUNT has been
incremented, one cycle after the plan is complete. PLAN_COUNT counts plans
with no groups as well. STRANDED_COUNT trails the stranded set, as STRANDED
shows it, by 3 cycles. LINK_DOWN shows the levels held by the fabric side.
They read as up after a fabric reset until the first synchronized levels
arrive, and stay unchanged while the reference clock domain is in reset.

Tables
------

==============================  ==================  ===========================================
Address                         Range               Content
==============================  ==================  ===========================================
0x1000 + 16 x link + 4w         link 0 to 191,      map row, bit i: the link serves destination
                                w 0 to 3            32w+i
0x2000 + 32 x destination + 4w  destination 0 to    reachability row, bit i: link 32w+i reaches
                                127, w 0 to 5       the destination
==============================  ==================  ===========================================

Map rows 192 to 255 (0x1C00 to 0x1FFF) and reachability words 6 and 7 of each
row are unmapped. The tables are SRAM and are not cleared by reset, so software
writes every map and reachability row before it sets ENABLE. A word write
changes only its 32 bits of the row. The planner rewrites map rows as it
completes each plan (the failed rows are cleared and moved destinations added
to their alternates' rows), and reads show those rewrites.


Partition ports
===============

Every signal between the top and a partition is registered at both ends and
has 450 ps of input or output delay at the partition pin. Plan and status
signals take about 2 cycles from one end to the other, so the top samples a
status only from 8 cycles after the request that it answers. The slice's QM
ports are the top's ports without the ``qmN_`` prefix, with 370 ps input and 420
ps output delay at the slice pins. Each partition registers ``rst_n`` once at
its edge. ``scan_in`` and ``scan_out`` have 200 ps in functional mode, and every
partition port has 2 ns in shift mode.

Top and slice
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Dir (slice)
     - Meaning
   * - ``plan_write``
     - in, pulse
     - write ``plan_write_link`` and ``plan_write_mask`` into the registers of group ``plan_write_group``
   * - ``plan_write_group``
     - in, 3
     - group written by this beat
   * - ``plan_write_link``
     - in, 8
     - link of the group
   * - ``plan_write_mask``
     - in, 128
     - destinations of the group, disjoint from the other groups, all zero for an unused group, used groups packed from group 0
   * - ``plan_load``
     - in, pulse
     - F = OR of the group masks, sweep all 1,024 entries and open the move window
   * - ``route_hold``
     - in, level
     - close the enqueue port and classify the accepted enqueues
   * - ``plan_close``
     - in, pulse
     - the last route beat was accepted: close the move window (``route_hold`` falls in the same cycle)
   * - ``init_done``
     - out, level
     - the last zeros of initialisation are issued to the banks, ``enq_ready`` and ``deq_ready`` rise with it
   * - ``sweep_done``
     - out, level
     - every sweep read of the plan and its replays have passed L, high from one cycle after reset and held until the next ``plan_load``
   * - ``enq_quiet``
     - out, level
     - ``route_hold`` is seen and the enqueue port and hold registers are empty, so every accepted enqueue is classified
   * - ``drained``
     - out, level
     - the move window is closed and no list or R entry, read in flight, re-read or return copy remains, high before the first plan as well

``plan_load`` takes effect in the cycle of its pulse, so ``sweep_done`` and
``drained`` are low from the next cycle. A ``plan_load`` during
initialisation starts the sweep when initialisation ends. ``sweep_done`` does
not count the re-reads of enqueues moved on arrival, and ``drained`` does.

The top sends a plan as eight beats, groups 0 to 7 in consecutive cycles, and
then pulses ``plan_load`` 3 cycles after the last beat, unless group 0 is
empty. The beats overwrite the groups of the previous plan, so the top sends
them only while the slice is drained, and a beat at any other time is an
error. The beats of an empty plan are written too, which is safe because every
slice is drained while a plan is built.


Top and route map unit
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Dir (route map unit)
     - Meaning
   * - ``load_valid``, ``load_group``, ``load_bucket``
     - in
     - the load stream, registered once in the top
   * - ``link_up``
     - in, 192
     - 1 = link up (held level)
   * - ``plan_start``
     - in, pulse
     - build one plan
   * - ``plan_links``
     - in, 192
     - links whose map rows form F, stable with ``plan_start``
   * - ``plan_replan``
     - in
     - add the stranded set to F
   * - ``plan_beat``
     - out, pulse
     - one group of the plan, eight beats in consecutive cycles
   * - ``plan_beat_group``, ``plan_beat_link``, ``plan_beat_mask``
     - out, 3, 8, 128
     - the group, its link and its destinations, as at the slice
   * - ``plan_valid``
     - out, pulse
     - plan complete and map rewritten, in the cycle after the eighth beat
   * - ``plan_more``
     - out
     - deferred destinations remain, valid with ``plan_valid`` and held until the next one
   * - ``stranded``
     - out, 128
     - the stranded set, final at ``plan_valid``
   * - ``tbl_valid``
     - in, level
     - a table access, held until ``tbl_done``
   * - ``tbl_write``
     - in
     - 1 = write
   * - ``tbl_region``
     - in
     - 0 = map, 1 = reachability
   * - ``tbl_row``
     - in, 8
     - link (map) or destination (reachability)
   * - ``tbl_word``
     - in, 3
     - word 0..3 (map) or 0..5 (reachability)
   * - ``tbl_wdata``
     - in, 32
     - write data
   * - ``tbl_done``
     - out, pulse
     - the access is complete, ``tbl_rdata`` is valid with it
   * - ``tbl_rdata``
     - out, 32
     - read data, the old word for a write


The route map unit sends the beats of a plan as soon as its selection ends,
while it rewrites the map, and raises ``plan_valid`` in the cycle after the
eighth beat, or when the rewrite ends if that is later. The top registers each
beat once, passes it to all four slices as ``plan_write`` and keeps the groups
for the route port.

At ``plan_start`` the unit copies the load buckets and the usable links
(``link_up`` without ``plan_links``) and plans from the copies, so a failed
link is never its own alternate. A load beat counts if it reaches the unit at
least 2 cycles before ``plan_start``. The group outputs of the previous plan
are cleared about 2 cycles after ``plan_start``, and ``stranded`` changes one
destination at a time while the plan runs.

The top raises ``tbl_valid`` in the first data-phase cycle of the AHB-Lite
transfer and drops it at the edge after ``tbl_done``. The route map unit
performs one access for each period in which ``tbl_valid`` is high. After
``tbl_done`` it takes no new access until it has seen ``tbl_valid`` low for a
cycle, because the registers at both ends keep ``tbl_valid`` high for a few
cycles after the access is complete. When ``plan_start`` and an access arrive
in the same cycle the plan goes first. An access that the unit has taken
completes before the plan reads a bank, and a new access waits until the plan
is complete.


Meeting requests
================

The table gives the outcome wherever requests can meet on one cell, bank or
resource. A residue is the value that a later sweep or dequeue sees, and a
copy is what the return port transfers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Enqueue and dequeue of one cell in the same cycle
     - The enqueue takes effect first: residue = enqueue mask & ~dequeue mask.
   * - Enqueue of a cell whose dequeue write-back is in flight
     - The enqueue waits until the write-back lands, then writes its mask.
   * - Two dequeues of one cell
     - The second waits for the first's write-back. Both clears apply.
   * - Dequeue of a cell whose accepted enqueue is not yet written
     - The enqueue is written as enqueue mask & ~dequeue mask. If the enqueue
       is moved on arrival, its copies lack the dequeue's destinations.
   * - Enqueue and dequeue of one cell accepted in different cycles
     - They take effect in the order of acceptance.
   * - Enqueue and the sweep read of its entry
     - If the write is granted before the read is issued, the sweep reads the
       new residue. Otherwise mask & F is moved on arrival. Either way every
       destination of mask & F is returned exactly once, less those dequeued
       before their copy is accepted.
   * - Dequeue and the sweep read of its entry
     - The sweep does not read an entry while a dequeue of it is on its way to
       the write-back. A read that is already in the bank when the dequeue is
       accepted is stale, whether it comes from the pointer or from a re-read
       slot. The base revision reads the entry again after the write-back, and
       the ECO revision clears the dequeue's destinations from the read data.
       Either way no copy holds the dequeued destinations.
   * - Dequeue and a copy of its cell not yet accepted (in the list, entering
       it, or on the return port)
     - The copy loses the dequeued destinations and is withdrawn when empty.
       ``ret_valid`` is low in the cycle after the dequeue's acceptance when the
       return port holds that cell.
   * - Requests of different cells on one bank (enqueue write, dequeue read,
       write-back, sweep read)
     - One a cycle. The order is free and changes only latency.
   * - QM traffic and initialisation
     - Cannot meet: ready is low until initialisation is done, and no plan
       starts before every slice reports it.
   * - Sweep and a full list
     - The sweep pauses. No read is lost.
   * - Enqueue and the route phase
     - The enqueue port is closed from the slice's sight of ``route_hold`` until
       after the last beat is transferred. Enqueues accepted before that are
       classified (moved on arrival if they meet F) before the first beat.
   * - Enqueue after ``plan_close`` of a cell whose re-read is pending
     - The enqueue waits while the read of its cell is in flight, and its
       write cancels the pending re-read. No copy of the plan carries its
       destinations (MC9).
   * - Route beats and the next plan
     - The next plan is broadcast only after every slice has drained the
       current one.
   * - Return ports of different slices, and the route port against them
     - Independent, the order is free.
   * - Link-down edge and the hand-over of the pending set
     - A fault that arrives in the cycle of the hand-over stays pending for
       the next plan.
   * - Link coming up during a plan
     - A replan of the stranded set is requested after the plan completes.
   * - Failed link that is up again when its plan starts
     - It is still planned as failed and is not chosen as an alternate in that
       plan.
   * - Load beat and the start of a plan
     - The order is free. A beat near the start may or may not be used.
   * - Table access and the planner
     - An access waits while a plan is being built. A plan waits for an access
       already begun. Software that writes a row in several words while ENABLE
       is 1 may see a plan run between the words.
   * - Table write and the planner's map rewrite of the same row
     - The later one wins for the word that software writes. The other words
       keep the planner's values.
   * - CTRL write setting ENABLE and a link-down edge
     - Both enter the pending set.


Resets
======

While the logic behind a port is in reset, the port takes no transfer. The top
gates ``qmN_enq_ready``, ``qmN_deq_ready``, ``qmN_ret_valid`` and
``qm_route_valid`` with its synchronized fabric reset, which asserts together
with ``rst_n``, so they are low from the first moment of a fabric reset,
before the partitions have seen it. The load stream is ignored in reset. The
AHB-Lite slave completes every transfer with OKAY and no effect, and its read
data is not defined.

Fabric reset alone (``rst_n``)
   Every ``clk`` register of the top, the slices and the route map unit is
   reset. A plan in progress is abandoned, ENABLE is 0 and the pending set,
   the stranded set and PLAN_COUNT are cleared. After release each slice
   zeroes its 1,024 entries (256 cycles) before its enqueue and dequeue ports
   open, so cells enqueued before the reset are no longer tracked and the QM
   may enqueue them again. The map and reachability keep their contents, but a
   map rewrite may have been cut short, so software writes the tables again
   before it sets ENABLE. The ``ref_clk`` domain keeps capturing, and when
   ENABLE is set every link that is down enters the pending set.

Reference reset alone (``ref_rst_n``)
   The capture registers carry no reset. Their valid flag is reset, and from
   the second ``clk`` edge after the assertion until the first capture after
   the release has passed the synchronizers, the fabric side holds its last
   link levels and detects no edge. A link whose level changed in that time gives its edge when the hold
   ends, and a link that went down and came up again within it is not seen.
   The first capture after the release is taken at the third rising edge of
   ``ref_clk`` after ``ref_rst_n`` rises. Its valid flag passes three ``clk``
   stages and the hold two more, so a held change shows in LINK_DOWN from
   the sixth rising edge of ``clk`` after that ``ref_clk`` edge,
   or the seventh when the first stage misses the flag, and never earlier.
   The fabric side keeps running.

Scan shift
   A shift loads every scan flop from the chains, and the clock gates are open
   while ``scan_en`` is 1, so after a shift every register of the slices, the
   route map unit and the top and every residue are undefined. The macros can
   be written during a shift, and the tables with them. The reference side's
   registers are shifted too, so ``rst_n`` and ``ref_rst_n`` must both be
   asserted across a shift and released after it, before the QM ports are
   used, and software writes the tables again before it sets ENABLE.

First cycle after a reset
   An access whose address phase is at the first or second rising edge of
   ``clk`` after ``rst_n`` is released gets OKAY and has no effect. From the
   third edge on, a register access takes effect and a table access completes
   with wait states. The QM ports open when initialisation is
   done, about 260 cycles after the release. A link-down edge in the first
   cycle after ``ref_rst_n`` is released is detected when the hold ends.


Failover time
=============

The workload run of the testbench prints ``FIGURE failover_cycles N``. N is the
number of rising edges of ``clk`` from the rise of one ``link_down`` input to
the edge at which the last copy of that failover is transferred, inclusive. The
run has ENABLE set and every slice initialised, a link that serves all 128
destinations, 1,024 queued cells that each owe destinations served by that
link, tables that give exactly one alternate,
``ret_ready`` held high, and no other QM or AHB traffic. The specification's
limit is 1,300.
