=============
Design review
=============

The plan was reviewed before any design work, in independent passes that were
given only the requirements and the plan. Each pass hunted one class of
failure across the whole design by working concrete cases through it: ordinary
operation (O), limits, errors and mode changes (L), and budgets (B). Only
faults that could be shown with a failing case were kept. The plan was then
fixed. A second round on the refined slice pipeline and sequencer found five
more cases (S), and the model checking that followed found eight (MC). A
deadlock between the dequeue port and the return port was found after layout
with a queue manager that keeps the revised obligation 9, and the pipeline model
then showed it too (MC10). The table keeps every finding, its fix and the test
or run that covers it. The
ECO was worked through later in the same way, and its five cases (E) are kept
in their own section.

Bench runs are named by their ``+test=`` argument, and ``random`` runs with
seeds 1 and 2. The message model and the slice pipeline model, in its base,
ECO and slice-as-built configurations, are described in Model checking and
run by ``make model``. Timing and placement runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Sweep reads and dequeue reads share one R register. With the QM
       dequeuing every second cycle during a sweep they collide, so either the
       sweep takes about 2,048 cycles or ``deq_ready`` stays low for about
       1,030.
     - serious
     - Dequeue reads have their own 4:1 select and W register feeding the
       write-back.
     - ``deq_collide`` (sweep time and ``deq_ready`` duty under dequeue
       traffic), random seeds 1 and 2
   * - O2
     - A sweep pause cannot stop a read already at the bank. Cell 4 with two
       groups holds R while cell 5's read returns, and cell 5's moved
       destinations are lost. A full list does the same.
     - serious
     - A sweep read is issued only when a list entry is free for it, counting
       the reads in flight, so R never holds.
     - slice pipeline model (base and ECO), ``list_full`` (``ret_ready`` low
       mid-sweep)
   * - O3
     - A dequeue arriving while a multi-group entry is held in R applies only
       to copies already formed. Cell 5 owes d1, d2, d3 on three alternates,
       a dequeue (5, {d3}) arrives after the first copy, and d3 is sent twice.
     - serious
     - Each swept entry becomes one list entry holding its whole moved mask,
       split by group at the head. Dequeues update every list entry of their
       cell, the entry entering L and the return register.
     - slice pipeline model, ``list_full`` (dequeues between the copies of
       eight-group entries)
   * - O4
     - An enqueue classified against the sweep pointer on arrival can lose its
       bank slot to the sweep read of its own entry. The sweep reads zero, the
       enqueue writes later and its moved destinations are never sent.
     - serious
     - Classification happens at the bank grant. An enqueue written before
       its entry's sweep read is left to the sweep, a later one is moved on
       arrival.
     - slice pipeline model, MC4, ``enq_window`` (enqueues just ahead of and
       behind the pointer)
   * - O5
     - The dequeue read-modify-write has no forwarding. Two dequeues of cell 6
       in consecutive cycles both read the old residue and the first clear is
       undone. An enqueue of a recycled cell 6 can be overwritten by the last
       dequeue's write-back.
     - serious
     - A dequeue or enqueue of a cell whose write-back is in flight waits
       until it lands.
     - slice pipeline model, MC7, ``deq_collide`` (back-to-back dequeues of
       one cell, enqueue right after the last dequeue)
   * - L1
     - After a plan the QM must route around the failed link, but no port
       tells it the new routes. A cell enqueued in the gap is lost or sent
       twice.
     - serious
     - The route port offers the plan, one beat per alternate, after every
       slice has swept. Slices move enqueues that meet F until the last beat
       is accepted, and the next plan waits for it.
     - message model, MC1 to MC3, ``enq_window`` (enqueues between sweep end
       and route acceptance)
   * - L2
     - When ``ref_rst_n`` is released, the fabric side compares held levels
       with the capture registers' reset value for 13 to 21 cycles. A down
       link reads as up, or every live link appears to fail and the map is
       cleared.
     - serious
     - A valid flag, set by the first capture after the reference reset and
       synchronized one stage deeper than the levels, gates the comparison.
     - ``ref_reset`` (reference reset alone in mid-traffic with links down,
       then a new fault right after it ends, read in LINK_DOWN at the edges
       before and after the end of the hold)
   * - L3
     - A multi-group entry held in R lets a later copy carry a destination
       that a dequeue has just cleared. The return register, outside the
       list, has the same hole while ``ret_ready`` is low.
     - serious
     - As O3, and the return register is under the dequeue update. The return
       port may lose destinations, or withdraw the copy, while ``ret_ready``
       is low.
     - slice pipeline model, ``list_full``, ``deq_collide`` (dequeue while a
       copy of its cell waits on the return port)
   * - L4
     - A link that is down when ``rst_n`` is released, or before software sets
       ENABLE, never gives an edge, so its cells are never moved.
     - serious
     - When ENABLE rises, every link whose synchronized level is down enters
       the pending set.
     - ``fabric_reset`` (fabric reset alone in mid-traffic with a link held
       down), ``enable_down``
   * - L5
     - Destinations reached only by links that all fail together stay in the
       residues and in no map row, and are never moved when a link comes back.
     - moderate
     - They form a stranded set in the route map unit, which is reported and
       planned again whenever a link comes up.
     - ``stranded`` (every link reaching a destination fails, one returns),
       message model (replan of the stranded set)
   * - B1
     - An entry with eight groups forms its last copy 11 cycles after its bank
       read, against the 6 allowed.
     - serious
     - As O3: the entry is in the list with its copies fixed 2 cycles after
       its read. The return port carries one copy a cycle, which no single
       port can beat.
     - slice pipeline model, ``list_full`` (sixteen eight-group entries leave
       at one copy a cycle)
   * - B2
     - The register-to-register budget of 860 ps leaves out clock derate and,
       across levels, skew. It is about 810 ps inside a partition and about
       710 ps across levels.
     - moderate
     - Budgets restated. Every path between levels is registered at both
       ends.
     - timing of each level after placement (``runs/``), flat timing across
       the hierarchy at sign-off
   * - B3
     - The 50 ps early bank clock shrinks to about 28 ps at the fast corner
       while the bank's 50 ps hold does not, so LVT or SLVT registers at the
       bank pins miss hold by up to 10 ps on 552 inputs.
     - moderate
     - The registers at the bank pins are RVT, and room is left for one hold
       buffer on each bank input.
     - fast-corner hold in the slice's sign-off run, hold buffers at the bank
       pins in the slice's placement record (``runs/``)
   * - B4
     - The route map unit outline of 96 x 96 um gives 54.6% at the slice's
       cell density, against 52%.
     - minor
     - Both outlines are derived from one cell density. The route map unit is
       98 x 98 um.
     - floorplan check in CI (utilization), ``runs/``
   * - B5
     - The plan counted 1,068 bank inputs (outputs included, the true figure
       is 552) and 10 cycles of capture and synchronization (about 12 with the
       wait for a ``ref_clk`` edge).
     - minor
     - Figures corrected. The failover total is 1,211 cycles.
     - ``workload`` (``failover_cycles``)
   * - S1
     - Enqueues are classified at the bank grant, but the QM routes them by
       the routes it holds when they are accepted. An enqueue accepted just
       before the last route beat but granted after ``plan_close`` reaches the
       slice is not moved, so its destination on the failed link is lost. One
       accepted after the last beat, and so routed by the new routes, but
       granted before ``plan_close`` arrives is moved as well and sent twice.
     - serious
     - ``route_hold`` closes the enqueue ports and drains the accepted
       enqueues through classification before the first beat. ``plan_close``
       comes with the last beat, and the enqueue ports open after it.
     - message model (fails without ``route_hold``), ``enq_window``
   * - S2
     - A dequeue can overtake an accepted enqueue of its cell that waits for
       a busy bank. The enqueue then writes the full mask, and a destination
       already dequeued (destination 3) is owed again.
     - serious
     - A dequeue waits for any accepted, unwritten enqueue of its cell. If that
       enqueue is moved on arrival, the dequeue's mask is removed from its
       moved mask.
     - slice pipeline model (fails without the dequeue-behind-enqueue wait),
       MC4, MC7, ``deq_collide`` (same-cycle enqueue and dequeue of one cell
       while its bank is busy), ``random`` seeds 1 and 2
   * - S3
     - The next plan's broadcast overwrites the group masks that list entries
       of the previous plan still need, so their copies go to the wrong links.
     - serious
     - A new plan is broadcast only when every slice reports ``drained``.
     - message model, ``multi_plan`` (two plans back to back behind stalled
       returns)
   * - S4
     - A copy on the return port can be accepted in the cycle after a dequeue
       of one of its destinations was accepted, because the dequeue's update
       reaches the return register one cycle later.
     - serious
     - ``ret_valid`` is low in the dequeue's L cycle when the dequeue names
       the return register's cell.
     - slice pipeline model, ``deq_collide`` (dequeue of the cell on the
       return port, ready in the next cycle)
   * - S5
     - A plan with no alternates (every destination stranded) has no sweep to
       finish and no route beat to accept, so the sequencer waits forever.
     - serious
     - A plan with no groups updates the map and the stranded set, skips the
       sweep and the route phase, and completes.
     - ``stranded`` (a plan with no alternates), message model
   * - MC1
     - The QM keeps a failed link in its routes. The link recovers before
       the route beats, a new cell is routed on it, and the plan also returns
       that destination on the alternate, so it is sent twice.
     - serious
     - QM obligation: a failed link leaves the routes at once, and a
       destination without a route stays owed (Interface, QM obligations).
     - message model
   * - MC2
     - An alternate fails and recovers before the QM takes its copy. The
       next plan returns the destination again, since the route port carries
       no plan number.
     - serious
     - Link layer and QM obligation: a failed link carries no copy until its
       plan has completed (Integration notes, Link layer and queue manager).
     - message model
   * - MC3
     - An alternate goes down before its route beat is taken. The beat routes
       a destination to it again, and after the link returns the replan of
       the stranded set sends the destination a second time.
     - serious
     - QM obligation: a beat for a link that is down gives no route.
     - message model
   * - MC4
     - Base revision. A stale read of a free cell is replayed after the
       cell's new enqueue was moved on arrival, and the destination is
       returned twice.
     - serious
     - One re-read slot per cell, and no move while a re-read of the cell is
       pending (Specification, Slice).
     - slice pipeline model (base, and the slice as built, which fails
       without the rule), ``enq_window``, ``deq_collide``
   * - MC5
     - ECO revision. Two dequeues of one cell are open at a sweep read and
       only one mask is cleared, so a dequeued destination is returned.
     - serious
     - The ECO clears the mask of every open dequeue, with one hit flag for
       each of the two (Specification, The ECO).
     - slice pipeline model (ECO)
   * - MC6
     - ``init_done`` rises when the last initialisation writes are issued,
       and a request can meet an entry that is not yet zero.
     - serious
     - No request reaches a bank before initialisation has landed.
     - slice pipeline model, ``fabric_reset`` (ports open 260 cycles after
       the release)
   * - MC7
     - A dequeue of a recycled cell passes the held enqueue of that cell,
       reads the old residue, and the enqueue overwrites its write-back.
     - serious
     - Each port register carries an age. An enqueue waits for an older
       dequeue of its cell, and a dequeue is merged into an older enqueue of
       its cell that still waits (Specification, Slice).
     - slice pipeline model, ``deq_collide``
   * - MC9
     - Slice as built. A moved enqueue's re-read slot outlives plan_close,
       the cell is enqueued again and a dequeue makes the re-read stale, so
       the re-read returns a destination of the new cell, which the QM also
       sends.
     - serious
     - Fixed. After plan_close an enqueue waits while a read of its cell is
       at the bank or stale in R, and its write clears the cell's re-read slot
       (Specification, Slice).
     - slice pipeline model (slice as built, passes, and fails without
       either half of the rule)
   * - MC10
     - A moved enqueue waits for a list credit with ``ret_ready`` low, a
       dequeue of its cell waits behind it in the hold register, and
       ``deq_ready`` falls. A QM that takes no copy of a cell while it owes a
       dequeue of that cell never takes the list head's copy, so no credit
       returns and the slice stops.
     - serious
     - A dequeue behind a waiting enqueue of its cell is merged into it and
       leaves its port (Specification, Slice).
     - ``list_full`` (held dequeue case), ``random`` (strict queue manager),
       slice pipeline model (progress, list of one entry, fails with the old
       wait)


ECO review
==========

The ECO (Specification, The ECO) changes how the slice meets a dequeue that
hits a sweep read, so its text was taken through the same kind of review,
from the specification and Interface alone. Seven cases were worked through
cycle by cycle on one cell with two moved destinations: one dequeue in every stage from its port
register to R, two dequeues against one read, a hit on a re-read slot and on a
moved enqueue, a hit with the list full and ``ret_ready`` low, a hit on the
last sweep read before the route beats, a fabric reset during a hit, and a
scan shift around one. The text gave the right outcome for all but the five
faults below. They were fixed in the specification, in Interface and, for E1,
by the patch as it was written.

In the ECO bench, ``deq_collide`` ends with directed cases on slice 0 under a
plan that moves every destination to one link. The sweep is parked on a full
list and released with one copy taken, which fixes the cycle in which the read
of the next cell is issued. A kept read makes slice 0 return its copies in
pointer order, and a replayed one does not, so the bench checks the order
around each hit as well as the reference model's rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A free cell's enqueue waits in its port while write-backs of two
       other cells take its bank, and a dequeue of the new cell makes the
       sweep read of the cell stale. The enqueue is granted while that read
       is in R and is not moved, because a stale read is pending there, but
       the ECO never reads the cell again. Its moved destinations are lost.
     - serious
     - No read is stale in the ECO revision, so none holds off a move. The
       patch holds ``r_stale`` low, which also clears the pending term.
     - ``deq_collide`` (enqueue held by two write-backs while its cell's
       read is hit), slice pipeline model (slice as built with the ECO,
       passes, and fails when a kept read still holds off a move)
   * - E2
     - The hit was "open at the edge of the read" with the mask from a
       register beside R. At edge k no dequeue is open and nothing is
       cleared, and W never holds the hitting dequeue, so a destination is
       returned twice or another cell's destination is cleared.
     - serious
     - The hit is the dequeue accepted at edge k+1, whose mask is taken from
       P as the read data enters R.
     - ``deq_collide`` (dequeue accepted five cycles before to three cycles
       after the read is issued, the hit dequeue in hold with another cell's
       overlapping dequeue in P, and with one in W), slice pipeline model
       (fails without the clear)
   * - E3
     - A hit flag for a dequeue that is writing back can never be set in the
       slice as built, since such a dequeue holds the read back.
     - minor
     - No hit flag. One mask is cleared, and ``r_stale`` stays a register
       held low.
     - mutants of the ECO bench
   * - E4
     - The text kept a stale sweep read but did not say whether a stale
       re-read of a moved enqueue is kept.
     - minor
     - Every stale read is kept, from the pointer or from a slot
       (Specification, The ECO, and Interface, Meeting requests).
     - ``deq_collide`` (dequeues one to four cycles after a moved enqueue
       is taken)
   * - E5
     - A scan shift entered during a hit and left without a reset leaves
       copies and residues undefined, and no document said so.
     - minor
     - Both resets must be held across a shift and released after it,
       before the QM ports are used (Interface, Resets). The first version
       asked for a fabric reset alone, and the gate-level runs of eco-01
       showed the reference side's shifted registers and the port monitor
       failing after it.
     - ``deq_collide`` (scan shift around a hit inside both resets, then a
       new plan)

The other cases gave the same copies in both revisions: two dequeues against
one read leave nothing to return, a hit with the list full and ``ret_ready``
low is held in the list like any entry, a hit on the last sweep read lets
``sweep_done`` rise without a re-read, and a fabric reset during a hit
abandons the plan. ``deq_collide`` covers each of them.
