Mutants
=======

The mutant check of each level's configuration draws 30 mutants over the level's own
modules and 20 more in its control logic, and runs the twelve runs of the top-level
testbench on each. In the slice's configuration the mutants sit in ``u_slice0`` alone, so
every directed case for the slice runs on slice 0. In the top's configuration they sit in
any instance, so the cases added for it run on slices 1 to 3 or on every slice. The draws come from the default
seed, so each survivor keeps its number from run to run.

.. list-table::
   :header-rows: 1

   * - level
     - testbench
     - draw of 30 (85% needed)
     - control draw of 20 (70% needed)
     - lines, branches
   * - slice
     - b4181c1
     - 23
     - 14
     -
   * - slice
     - 8842eb6
     - 28
     - 14
     - 100%, 100%
   * - slice
     - 2590e0e
     - 28
     - 17
     - 100%, 100%
   * - route map unit
     - 8842eb6
     - 28, 2 set aside
     - 18
     - 100%, 100%
   * - route map unit
     - 2590e0e
     - 29, 2 set aside
     - 19
     - 100%, 100%
   * - top
     - 8842eb6
     - 29, 2 set aside
     - 18
     - 99.5%, 99.4%
   * - top
     - 2590e0e
     - 29, 2 set aside
     - 20
     - 99.5%, 99.4%

Each row comes from ``signoff run signoff/<level>.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the RTL of commit 8446294, every check passing. The
rows of testbench 8842eb6 are ``--only mutants`` runs of the same commands. With testbench
2590e0e the twelve runs take 12.3 s of simulation together, and the workload run reports
``failover_cycles`` 1,191 and ``failover_four_cycles`` 1,066.

Slice survivors of the first draw
---------------------------------

Five of the seven survivors changed only timing, or needed stale reads and re-read slots
that the runs reached too seldom. Each is now caught by a directed case on slice 0.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - caught in
   * - 1
     - ``lfe_slice_bank.sv:89``
     - ``enq_valid & enq_arrival`` stuck at 1 in ``arrival_wait``
     - ``deq_collide``
   * - 2
     - ``lfe_slice_sweep.sv:289``
     - ``window_open`` inverted in ``enq_wait``
     - ``enq_window``
   * - 10
     - ``lfe_slice_read.sv:44``
     - ``r_sweep`` stuck at 0
     - ``deq_collide``
   * - 21
     - ``lfe_slice_sweep.sv:281``
     - ``pending`` stuck at 0
     - ``enq_window``
   * - 24
     - ``lfe_slice_sweep.sv:179``
     - bit 1 of ``stale_index`` stuck at 0
     - ``deq_collide``

Stale reads. At the end of ``deq_collide`` every cell of slice 0 is queued and one plan
moves every destination to link 0, so each cell gives one copy and one list entry. The
return port is stalled near cell 940 until the list is full and the pointer waits. One
copy taken in cycle r then frees the credit for the read of the next cell in r + 1, and
dequeues of that cell and the two after it are accepted in r + 2 to r + 4, one cycle
behind each read. Three stale reads then fill three slots. The third is held by 48 more
dequeues of its cell past the end of the sweep, and no route beat may be offered before
its copy. Mutant 24 puts the third stale read in slot 0 and loses the first one, and
mutant 10 no longer counts the held read as a sweep read::

   BENCH FAIL plan 2 ended without returning destinations 00080900000000000220000000000001
   of slice 0 cell 962 (residue 00080900000000000220000000000001) (cycle 14172, test deq_collide)
   BENCH FAIL route beat offered while the stale sweep read of slice 0 cell 964 waits (cycle
   14006, test deq_collide)

Held slot. Earlier in the same sweep, four moved enqueues are each held in their slot by
dequeues of the cell four cycles apart, starting one cycle apart against the pointer. With
one slot filled the slots and reads in flight are three, so the pointer may issue every
cycle, and in two of the four phases the dequeues never take its bank. The sweep then
returns 44 copies in 44 cycles. Mutant 1 stops the pointer for a cycle after every read
that brings the count to four::

   BENCH FAIL with one re-read slot held the sweep returned at most 33 copies in 44 cycles
   (cycle 13414, test deq_collide)

Late enqueues. At the end of ``enq_window`` slice 1's list is full behind a stalled
return port, which holds the move window open after slice 0 has swept. The MC4 and MC9
sequences given in Model checking, section Bench cases, then run on slice 0 with exact
cycles. In the MC4 case an enqueue meets the filled re-read slot of its cell while a
younger dequeue of the cell holds the re-read back, so it is written in place. Mutant 21
moves it as well, which gives the cell a second re-read. A later dequeue of the cell, tried
at three offsets, makes that re-read stale, and the destinations come back twice. In the
MC9 case dequeues four cycles apart hold the slot of a moved enqueue across
``plan_close``, and mutant 2 lets the new enqueue write while the re-read is in the bank::

   BENCH FAIL slice 0 returned destinations 00000030000000000000000000000000 of cell 67 twice
   in plan 7 (cycle 18432, test enq_window)
   BENCH FAIL slice 0 copy of cell 195, enqueued at cycle 19310 after plan 7's last route beat
   at 19295 (cycle 19321, test enq_window)

Survivors of testbench 8842eb6
------------------------------

Seven survivors changed an output that the testbench did not look at closely enough. Each
now has a case of its own.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - place
     - change
     - caught in
   * - slice 92
     - ``lfe_slice_bank.sv:72``
     - ``wb_bank == enq_bank`` stuck at 1 in ``enq_free``
     - ``deq_collide``
   * - slice 95
     - ``lfe_slice_order.sv:69``
     - ``enq_h_valid`` stuck at 1 as the select of ``deq_first_match``
     - ``deq_collide``
   * - slice 101
     - ``lfe_slice_order.sv:58``
     - ``ep_dp`` stuck at 1
     - ``deq_collide``
   * - route map unit 28
     - ``lfe_route_map_select.sv:39``
     - bit 2 of link 90's bucket inverted on the left of a first-level compare
     - ``multi_plan``
   * - route map unit 107
     - ``lfe_route_map_banks.sv:107``
     - ``map_we_q`` stuck at 0 in ``map_read_q``
     - ``ahb``
   * - top 91
     - ``lfe_slice_sweep.sv:215``
     - ``stale_merge`` inverted in the ``slot_sweep`` update of slice 3
     - ``deq_collide``
   * - top 102
     - ``lfe_slice_sweep.sv:212``
     - ``arrival_index == j`` stuck at 1 in ``slot_cell`` of slice 3
     - ``workload``

Port rate. Mutant 92 holds back an enqueue during any write-back and mutant 101 orders
requests of different cells as if they named one cell. Both only cost cycles, so the
testbench now offers on every slice an enqueue to bank 0 and a dequeue to bank 1 or 2 in
every cycle for 48 cycles. A write-back then always lands on the bank that the dequeue of
its cycle does not use, nothing is owed to another request, and both readies must stay
high::

   BENCH FAIL slice 0 held a request back with its bank free (enq 1/0, deq 1/1)
   (cycle 7560, test deq_collide)

Same-cycle pairs. Mutant 95 lets a dequeue accepted together with an enqueue of its cell
win the bank when the port turn is on its side, so its mask is lost under the enqueue.
Four such pairs on an idle bank in a row cover both turns, and the O1 sweep reads the
residues back::

   BENCH FAIL slice 1 copy (cell 1017, link 121, mask 00000008000000080000000800000008)
   carries destinations 00000000000000000000000000000008 that are not owed

Selection ties. The route beats were already checked exactly, but no plan let both links of
a first-level pair compete. ``pair_ties`` gives each destination below 95 one pair of
links (2p and 2p + 1) and the failed link, with both links of a pair at bucket 0 or both
at 15, and runs twice with the buckets swapped, as twelve passes each of deferred
destinations. Mutant 28 then picks link 91 over link 90 at a tie::

   BENCH FAIL route beat 4 of plan 70: expected (link 90, mask ...1000...), seen (link 91, ...)

Table writes. Mutant 107 marks a map write as a read, so a plan that waited for a table
write ORs the written row's old contents into F. The accesses around the empty plans of the
``ahb`` run are now three writes of unchanged words in four, over twelve plan offsets::

   BENCH FAIL slice 0 copy (cell 0, link 1, mask 00000001000000000000000000000000) fits
   no running plan (cycle 11713, test ahb)

Moved enqueues on slices 1 to 3. Under the stale-read plan each of these slices holds a
moved enqueue in its slot while a second one arrives, then holds the sweep pointer at cell
1000 with dequeues, empties the cell with the last one and enqueues it again in the next
cycle. The pointer's read and the enqueue both wait for that write-back and the read goes
first, so the enqueue is moved while the empty read is in R. Mutant 91 merges that read
into the moved enqueue's slot as a sweep read, and ``sweep_done`` then waits for a re-read
that the dequeues hold::

   BENCH FAIL route phase waited for the re-read of a moved enqueue on slice 1
   (cycle 18231, test deq_collide)

Mutant 102 writes the cell of every new moved enqueue into every slot. It is caught in the
mixed traffic of the workload run, not by a directed case, so a change of that traffic can
let it survive again.

Cycle offsets
-------------

Three directed cases rest on exact cycles. They now check the acceptance cycles that they
assume and fail with the assumed cycle when the design no longer meets it:

* ``deq_collide``, stale reads: the three dequeues are accepted in r + 2 to r + 4 after the
  copy taken in r, and the copies of those cells come after the copy of the cell behind
  them, which shows that their reads were stale. Each held moved enqueue must not come
  back while its dequeues run.
* ``enq_window``, MC4 and MC9: D1 in e + 1, E2 and D2 in e + 2, and Dn in n, E2 in n + 5
  and D2 in n + 6.
* ``list_full``: the waiting copy is taken in a + 1, the L cycle of the dequeue accepted in
  a, and the return port is empty in a + 2.

The cases on slices 1 to 3 check that the pointer was held at its cell, that the enqueue was
moved behind it and that its re-read was still held when the route phase began. Each check
was seen to fail once in a scratch copy of the testbench, with one offset moved by a cycle
(by eight cycles for the hand-over, which still meets its case one cycle late)::

   BENCH FAIL stale-read dequeue of slice 0 cell 962 accepted in cycle 14242, where the
   case assumes 14241
   BENCH FAIL MC4 E2 accepted in cycle 18336, where the case assumes 18335
   BENCH FAIL slice 0 copy before cell 14 taken in cycle 8630, where the case assumes 8629
   BENCH FAIL slice 1: the enqueue of cell 1000 was not moved behind the pointer and held

Remaining survivors
-------------------

Slice mutant 6 (``lfe_slice_plan.sv:29``, ``plan_write`` stuck at 1 in the enable of group
2's clock gate) loads group 2 whenever ``plan_write_group`` reads 2. The top changes that
field only while it builds a plan, and there it follows the beats, so it reads 2 without a
beat only before the first plan after power-up or after a fabric reset that cut a plan
between its beats 2 and 3. In both cases the list is empty, and the next plan's eight beats
write group 2 again before its ``plan_load``. No output of the top can differ. Only a
driver of the slice's own ports that changes the group field between beats would see it.

Slice mutant 23 (``lfe_slice_bank.sv:109``, ``deq_here`` of bank 0 stuck at 1) enables bank
0 in every cycle in which it is not written, so it reads the row at its address pins. R and
W take the bank's read data only at the edge after a granted read, so the extra reads
reach no output. The rule for a RAM's idle pins would set it aside, but that analysis does
not finish on the slice.

Slice mutant 97 (``lfe_slice_dequeue.sv:30``, ``data_valid`` without its reset) keeps
``data_valid`` for one cycle into a reset, while the stages before and after it are
cleared. In that cycle both ports and the sweep are in reset, so the only registers it loads
are the W data and cell, which are used only with ``wb_valid``. Even after a reset of one
cycle the write-back that follows lands during initialisation, whose zero writes take every
bank first. No output differs.

Slice mutant 103 (``lfe_slice_port.sv:67``, the enqueue port's ``h_ahead`` reset to 1)
changes a count that is read only while the hold register is valid, and the hold register is
filled only together with a new count from P. No output differs.

Slice mutant 106 (``lfe_slice_sweep.sv:224``, the pointer reset to 1,056 instead of 1,024)
leaves bit 10 set, so the pointer is not running. Its low bits reach the bank pins and the
issue registers only with a granted sweep read, and the compare that classifies enqueues
sees a value above every cell either way. ``plan_load`` sets the pointer to 0. No output
differs.

Route map unit mutant 5 (``lfe_clock_gate.sv:8``, the clock of the planner's group 1 gate
inverted) loads group 1's link and mask at the falling edge with the values of the cycle,
half a cycle before the rising edge that would load the same values. Nothing samples those
registers in the cycle in which they are written: the plan beats read the groups only after
the selection has ended and the map rewrite only after it, and the hit compare that reads
them in the same cycle feeds the group counter, which is clocked at the rising edge. In a
simulation without delays no output differs.

Route map unit mutant 101 (``lfe_route_map_planner.sv:384``, the beat registers' gate
enabled whenever the unit is out of reset) lets ``plan_beat_group``, ``plan_beat_link`` and
``plan_beat_mask`` follow group 0 between plans. The top copies them into its plan write
registers while it builds a plan, but its groups and the slices' groups take them only with
a ``plan_write`` pulse, which comes from ``plan_beat`` alone. No output of the top differs.

The top's survivor 10 (``lfe_slice_order.sv:80``, a bit of ``wb_cell`` inverted in the
write-back term of ``enq_wb_open``) keeps the low two bits, so the write-back takes the
enqueue's bank in that cycle either way and no enqueue is granted differently. The term also
reaches ``arrival_wait``, which holds the pointer for a cycle when a moved enqueue finds no
credit, so the mutant can move that cycle by one when a write-back of the cell or of the
cell 16 apart is in its last stage. That changes the cycle of later copies only, and no case
counts them exactly there. It stays within the bar.

Gate-level runs
---------------

With testbench 2590e0e, ``signoff run signoff/<level>.toml -j 4 --only gatesim`` passes
24 of 24 gate-level runs at each level: the twelve runs on the synthesized netlist and on
the routed netlist of the layouts in the build tree, from three random starts and from all
ones. The directed cases with exact cycles therefore hold on the netlists too.

.. list-table::
   :header-rows: 1

   * - level
     - gate-level runs
     - time
   * - slice
     - 24 of 24
     - 564 s
   * - route map unit
     - 24 of 24
     - 315 s
   * - top
     - 24 of 24
     - 264 s

What was not run
----------------

The ECO revision's testbench, which its patch derives from this one, was not run with these
cases. No other seed of the mutant draw was run.

Survivors of the ECO revision
-----------------------------

The release run of the ECO revision's slice (``signoff run signoff/lfe_slice_eco.toml``, every
check passing) draws its mutants from the patched RTL and runs the twelve runs of the testbench of
commit 6302c75 with the ECO testbench patch of commit 5ae7083.

.. list-table::
   :header-rows: 1

   * - level
     - testbench
     - draw of 30 (85% needed)
     - control draw of 20 (70% needed)
     - lines, branches
   * - slice, ECO revision
     - 6302c75 and the patch of 5ae7083
     - 26
     - 16
     - 98.3%, 98.3%

Survivors 6, 21, 96, 101 and 103 are the base's survivors 6, 23, 97, 103 and 106 under new
numbers, on lines that the ECO patch does not touch (103 inverts bit 5 of the pointer's reset
value, which gives the 1,056 of 106), and the arguments given for them under Remaining survivors
hold unchanged.

Survivors 2, 10 and 107 are new. The base testbench catches their counterparts through stale
reads, which the ECO revision no longer has. None of the three is equivalent. Each changes only
the cycle in which something happens, never which copies are returned, and the ECO testbench
checks none of those cycles.

Slice mutant 2 (``lfe_slice_sweep.sv:289``, ``window_open`` in place of ``~window_open`` in
``enq_wait``) moves the wait for a read of the enqueue's cell at the bank from after
``plan_close`` into the move window. In the base revision that wait keeps an enqueue accepted
after ``plan_close`` away from a re-read that a dequeue of the new cell could make stale (MC9). In
the ECO revision it guards nothing. A read at the bank pins reads its row at the next edge, and an
enqueue granted in that cycle writes one edge later and leaves the read data as it is. A dequeue
that hits the read only clears its own mask from it, and the read takes no slot. Inside the window
the added wait holds an enqueue for at most two cycles. It is then classified as before, because
the pointer has already passed its cell and a re-read of the cell leaves its slot when it is
issued. While the enqueue waits it makes no claim on a list credit, so the pointer can read on in
a cycle in which it would have paused for it. The mutant therefore changes the readies and the
cycles of later copies. The O4 part of ``enq_window`` already meets this: the enqueue of slice 0
cell 13 finds no credit in cycles 8082 and 8083 while the read of its cell is at the bank. The ECO
revision holds the pointer in 8083 for that credit and the mutant does not, so the sweep runs a
cycle ahead and the readies of slice 0 differ from cycle 8087 on. The clearest case is the MC9
sequence of ``enq_window`` (Dn accepted in n, E2 in n + 5 as the re-read of slice 0 cell 195 is
issued, D2 in n + 6). The ECO revision holds E2 in n + 6 and n + 7 and grants it in n + 8, so
``qm0_enq_ready`` is low in n + 7 and n + 8, and
``qm0_deq_ready`` is low in n + 8 and n + 9 while D2 waits behind E2. The mutant grants E2 in
n + 6 and both readies stay high. The re-read returns the empty row either way and gives no copy.
An offset check of those readies, beside the three that the sequence makes on the acceptance of
Dn, E2 and D2, would catch the mutant.

Slice mutant 10 (``lfe_slice_read.sv:48``, ``r_sweep`` stuck at 0) no longer marks a read in R
as a sweep read. With ``r_stale`` held low, ``r_sweep`` reaches only the term of ``sweep_done``
that waits for a sweep read in R. The mutant therefore raises ``sweep_done`` one cycle early,
while the pointer's last read is still in R, which breaks the slice's rule for ``sweep_done`` by
that cycle. The entry enters the list in the next cycle, long before any route beat, so no copy
changes. The top sees the change when slice 0 is the last slice to finish its sweep, and then
closes the enqueue ports, offers the route beats and closes the move window one cycle early.
``hit_last_read`` in ``deq_collide`` is such a case. Counting from the cycle r in which one copy
frees the credit, the read of cell 1023 is issued in r + 1 and hit by the dequeue accepted in
r + 2. The ECO revision raises ``sweep_done`` in r + 6, drops the enqueue readies of all four
slices in r + 9 and offers the route beat in r + 17, and the mutant does each one cycle earlier.
The case only bounds the route beat to 60 cycles. An offset check of r + 9 or r + 17 would catch
the mutant.

Slice mutant 107 (``lfe_slice_sweep.sv:287``, ``sw_cell == enq_cell`` inverted in
``in_flight``) acts only after ``plan_close``, through the same wait as mutant 2. It drops the wait
while the read of the enqueue's own cell is in the macro and adds one while a read of any other
cell is there. By the argument given for mutant 2 neither changes a copy, and the added wait ends
once the re-read slots have drained, because no slot is filled after ``plan_close``. In the MC9
sequence the mutant grants E2 in n + 7, so ``qm0_enq_ready`` is low in n + 7 only and
``qm0_deq_ready`` in n + 8 only. The offset check proposed for mutant 2 would catch it as well.
Note that such checks pin the cycles of a wait that the ECO revision keeps from the base but no
longer needs.

Each of the three mutants was applied by hand to slice 0 alone in a private copy of the patched
RTL. The twelve runs of the ECO testbench were run on each and on the unmutated revision with the
simulator command of the bench check, with a trace of the top's QM and route ports in every cycle.
Under each mutant all twelve runs pass, as in the release run. The port traces differ from the
revision's in 11 runs for mutant 2, in 10 for mutant 10 and in one for mutant 107 (``enq_window``,
two cycles). The cycles given above come from these runs (E2 accepted in cycle 19351 of
``enq_window``, r = 15473 in ``deq_collide``). That no copy can differ in any other run is argued
from the RTL and was not proved. The checks proposed here are written and run under Checks for the
ECO survivors.

Checks for the ECO survivors
----------------------------

The ECO testbench patch now pins the cycles that the four non-equivalent survivors of the ECO
revision move: slice mutants 2, 10 and 107 and the top's mutant 10. Three checks are added to
cases that already ran, and one case is new. Each check counts from a handshake that the testbench
sees, checks that handshake first, and fails with the cycle it assumed when the design no longer
meets it. The readies and the route valid are recorded in every cycle as the monitor samples them,
so a check can read them back a few cycles later.

.. list-table::
   :header-rows: 1

   * - mutant
     - check
     - counted from
     - cycles pinned
   * - slice 2
     - ``enq_window``, MC9
     - E2 accepted in n + 5 (Dn in n, D2 in n + 6)
     - ``qm0_enq_ready`` low in n + 7 and n + 8 only, ``qm0_deq_ready`` in n + 8 and n + 9 only
   * - slice 107
     - ``enq_window``, MC9
     - as for mutant 2
     - as for mutant 2
   * - slice 10
     - ``hit_last_read`` in ``deq_collide``
     - the copy taken in r, and the hit dequeue accepted in r + 2
     - enqueue ports of all four slices closed in r + 9, route beat offered in r + 17
   * - top 10
     - ``arrival_credit`` in ``deq_collide``
     - the copy taken in r, and the dequeue of the cell 16 apart accepted in r - 4
     - ``qm0_enq_ready`` high again in r + 2, and the enqueue's copy ahead of the pointer's

MC9 readies. In the ECO revision the read of cell c is still at the bank when E2 arrives, so E2
is held in n + 6 and n + 7 and granted in n + 8. Its port holds it in the hold register in n + 7
and n + 8, and D2 waits behind it in n + 8 and n + 9. Mutant 2 grants E2 in n + 6 and both readies
stay high. Mutant 107 grants it in n + 7 and each ready is low for one cycle only::

   BENCH FAIL MC9 E2 held for the read at the bank: slice 0 enq_ready in cycles 19340 to 19344
   was 11111, where the case assumes 10011 (cycle 19346, test enq_window)
   BENCH FAIL MC9 E2 held for the read at the bank: slice 0 enq_ready in cycles 19352 to 19356
   was 10111, where the case assumes 10011 (cycle 19358, test enq_window)

Last sweep read. ``hit_last_read`` now checks that the hit dequeue of cell 1023 is accepted in
r + 2. Slice 0 is the last slice to finish its sweep, so its ``sweep_done`` in r + 6 closes the
enqueue ports of all four slices in r + 9 and the route beat follows in r + 17. Mutant 10 raises
``sweep_done`` a cycle early and moves both::

   BENCH FAIL enqueue ports closed after the last sweep read in cycle 15539, where the case
   assumes 15540 (cycle 15548, test deq_collide)

Arrival credit. The new case runs on slice 0 after ``hit_overlap``, under the plan that moves every
destination to link 0. The pointer is parked on a full list, cell c (the cell 40 behind the parked
pointer with bit 4 set) is emptied and enqueued again, and the enqueue is moved on arrival. It
finds no credit, so it waits in the hold register with ``qm0_enq_ready`` low and holds the pointer
back. A dequeue of c - 16, in the same bank, is accepted in r - 4 and lands its write-back in r,
and the copy taken in r frees one credit. The enqueue takes that credit in r + 1, ahead of the
pointer, so ``qm0_enq_ready`` is high again from r + 2 and the copy of c leaves before that of the
pointer's next cell. Mutant 10 of the top takes the write-back of c - 16 for one of c, blocks the
enqueue in r and lets the pointer take the credit in r + 1::

   BENCH FAIL arrival credit case: slice 0 enq_ready in cycles 14958 to 14961 was 0001, where
   the case assumes 0011 (cycle 14963, test deq_collide)

The four mutants were applied by hand to slice 0 alone in a private copy of the patched RTL, each
switched on by a plusarg, and the twelve runs were run with the simulator command of the bench
check. Each mutant fails exactly one run, on the check given above, and the eleven others pass.
The lines above come from these runs. Without a mutant all twelve pass, and they pass again with
three other simulator seeds and random initial values. ``signoff run signoff/<level>.toml -j 3 --only lock,design,bench`` passes at both ECO
levels (15 of 15 items for the slice, 16 of 16 for the top), with the bench figures unchanged
(``failover_cycles`` 1,191, ``failover_four_cycles`` 1,066).

.. list-table::
   :header-rows: 1

   * - level
     - testbench
     - draw of 30 (85% needed)
     - control draw of 20 (70% needed)
     - lines, branches
   * - slice, ECO revision
     - patch of 5ae7083
     - 26
     - 16
     - 98.3%, 98.3%
   * - slice, ECO revision
     - this patch
     - 28
     - 17
     - 98.3%, 98.3%
   * - top, ECO revision
     - patch of 5ae7083
     - 29, 2 set aside
     - 20
     - 99.0%, 98.9%
   * - top, ECO revision
     - this patch
     - 30, 2 set aside
     - 20
     - 99.0%, 98.9%

Each new row comes from ``signoff run signoff/<level>.toml -j 4 --only
lock,design,bench,mutants,coverage``, every check passing. The new checks catch mutants 2 and 107
of the slice in ``enq_window`` and mutant 10 of the slice and of the top in ``deq_collide``, with
the lines given above. The slice's survivors are now 6, 21, 96, 101 and 103, argued under Remaining
survivors and Survivors of the ECO revision, and the top has none. The gate-level runs
were not repeated with this patch. The new checks count cycles of the same kind as the offset
checks that already pass there, but that they hold on the netlists is not shown.

Draw after the dequeue merge
----------------------------

The dequeue merge (commit 439a783) and the reference reset's hold synchronizer changed the RTL
that the draws read, so signoff-07 drew again with the testbench that adds the held dequeue case
and the strict queue manager. The figures are those of signoff-07 at commit 855bff8.

.. list-table::
   :header-rows: 1

   * - level
     - draw of 30 (85% needed)
     - control draw of 20 (70% needed)
     - lines, branches
   * - slice
     - 27
     - 17
     - 100%, 100%
   * - route map unit
     - 29, 2 set aside
     - 19
     - 100%, 100%
   * - slice, ECO revision
     - 28
     - 16
     - 98.4%, 98.4%
   * - top
     - 28, 2 set aside
     - 20
     - not read
   * - top, ECO revision
     - 29, 2 set aside
     - 20
     - not read

The top's survivors are 10 (``wb_cell[4]`` inverted in ``enq_wb_open`` of slice 0) and 23
(``lfe_sync.sv:19``, a constant bit of the output stage's index inverted in
``u_link_state.u_valid_sync``, so the capture valid flag reaches the hold one stage early), and
the ECO top's is 23. Neither has a case yet.

Without the new cases the slice's draw catches 26 of 30 and 16 of 20. The held dequeue case
catches mutant 2 (``enq_cut_h`` in ``lfe_slice_order.sv``) and mutant 108 (``deq_head_valid``),
both in the merge's own logic.

The slice's survivors are 7, 21 and 23 in the draw of 30 and 97, 103 and 106 in the control
draw. 7 (``plan_write`` stuck at 1 in group 2's gate enable), 23, 97, 103 and 106 are the
survivors 6, 23, 97, 103 and 106 of the earlier draw, argued under Remaining survivors. 21
(``u_sweep.pending`` stuck at 0, ``lfe_slice_sweep.sv:281``) was caught in ``enq_window`` before
the merge. That case's enqueue met the re-read slot of its cell while a younger dequeue of the
cell waited behind it, and that dequeue is now merged into the enqueue. Read from the case, and
not shown by a run, the case then no longer reaches the state in which the mutant moves the
enqueue a second time. It has no new case yet.

The ECO slice's survivors are 7 and 21 (``deq_here`` of bank 0 stuck at 1) in the draw of 30 and
96, 101, 103 and 107 in the control draw. All but 107 are the base slice's survivors under other
numbers. 107 (``u_enq_port.accept`` stuck at 1 as the select of P's age) loads P's age from the
port's input in every cycle, which by its text gives a waiting enqueue in P the age of whatever
request is offered next. It has no case yet.

Cases for the survivors of signoff-07
-------------------------------------

Three directed cases were added to existing runs of the testbench, and one Interface sentence
gives the bound that the third one checks. Each was seen to fail on a copy of the RTL with the
mutant made by hand and to pass on the clean RTL, through ``signoff run ... --only bench``.

.. list-table::
   :header-rows: 1

   * - mutant
     - case (commit)
     - failure on the mutated copy
   * - slice 21, ``u_sweep.pending`` stuck at 0
     - ``enq_window``, late enqueues on slice 0: an enqueue of cell 12 is granted while its
       re-read slot is still pending, and a dequeue of the cell follows two cycles after the
       re-read issues (e880657)
     - ``slice 0 returned destinations 00000030000000000000000000000000 of cell 12 twice in
       plan 7``
   * - ECO slice 107, ``u_enq_port.accept`` stuck at 1 in P's age
     - ``enq_window``: an enqueue waits in P behind a held enqueue while a younger dequeue of
       another cell waits in the dequeue port and a dequeue of its own cell follows; the next
       enqueue must be accepted at a fixed cycle (e880657)
     - ``age case enqueue behind E accepted in cycle 16775, where the case assumes 16773``, and
       the same two cycles late in the base revision
   * - top 23, ``u_valid_sync`` reading stage 0
     - ``ref_reset`` reads LINK_DOWN at the third, fifth and seventh ``clk`` edges after the
       ``ref_clk`` edge that sets the capture valid flag (9b85191, bound in Interface, Reference
       reset alone, 283bd7e)
     - ``LINK_DOWN (0034) read 00008000, 1 cycles before the first edge allowed after the
       reference reset, held 00000000``

Top mutant 10 (``wb_cell[4]`` inverted in ``enq_wb_open`` of slice 0) still survives. The new
``deq_collide`` sequence on slice 0 (c48ae6a) enqueues a cell, or the cell 16 apart in the
same bank, 1 to 4 cycles behind its last dequeue, with bit 4 set and clear, and passes on the
mutated copy, as it does with the change in all four slices. In the write-back cycle the bank
already refuses the enqueue, because the write-back holds bank ``cell[1:0]``, which the cell
and its neighbour 16 apart share. The only other reader of ``enq_wb_open`` in that cycle is the
choice between a moved enqueue that waits for a list credit and the sweep pointer, and
Specification, Banks and stages, says that this order changes only latency, which Interface
leaves free. A trace of the mutated copy, not kept, showed the runs reaching that state 171
times with every check holding. No test can fail on it without checking an order that the
Interface leaves free, so it is argued here and not caught.

The release run signoff-09 (commit 6ace898) drew with these cases:

.. list-table::
   :header-rows: 1

   * - level
     - draw of 30 (85% needed)
     - control draw of 20 (70% needed)
     - survivors
   * - slice
     - 28
     - 17
     - 7, 23; control 97, 103, 106
   * - route map unit
     - 29, 2 set aside
     - 19
     - 5; control 101
   * - slice, ECO revision
     - 28
     - 17
     - 7, 21; control 96, 101, 103
   * - top
     - 29, 2 set aside
     - 20
     - 10
   * - top, ECO revision
     - 30, 2 set aside
     - 20
     - none

Every survivor but the top's 10 is one argued under Remaining survivors or in the ECO's section,
under its number there or another.
