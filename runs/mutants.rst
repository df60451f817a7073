Mutants
=======

The mutant check of each level's configuration draws 30 mutants over the level's own
modules and 20 more in its control logic, and runs the twelve runs of the top-level
testbench on each. In the slice's configuration the mutants sit in ``u_slice0`` alone, so
every directed case for the slice runs on slice 0. The draw comes from the default seed,
so the slice's survivors kept the numbers of the first draw.

.. list-table::
   :header-rows: 1

   * - level
     - draw of 30 (85% needed)
     - control draw of 20 (70% needed)
   * - slice, testbench of commit b4181c1
     - 23 (76.7%)
     - 14
   * - slice
     - 28 (93.3%)
     - 14
   * - route map unit
     - 28 (93.3%), 2 set aside
     - 18
   * - top
     - 29 (96.7%), 2 set aside
     - 18

The figures come from ``signoff run signoff/<level>.toml -j 4 --only mutants`` with the
testbench of this record on the RTL of commit 8446294, and the runs with ``--only
lock,design,bench,mutants,coverage`` gave the same.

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

The top's survivor 10 (``lfe_slice_order.sv:80``, a bit of ``wb_cell`` inverted in the
write-back term of ``enq_wb_open``) changes timing at most, because the write-back takes
the enqueue's bank in that cycle anyway. The route map unit's survivors 5 (a clock gate's
clock inverted) and 28 (one bucket bit inverted in a selection compare) are within its bar
and were not analysed.

What failed or was not run
--------------------------

The slice's check now reports ``nothing fails under the pending row lfe_slice:mutants:
remove the row``, so its mutants check fails until the row leaves ``signoff/pending``. The
directed cases count exact cycles and were run on RTL only. The gate-level runs were not
repeated with them.
