Mutants at the slice
====================

The mutant check of the slice's configuration draws 30 mutants over the slice's own
modules and 20 more in its control logic, and runs the top-level testbench's twelve runs
on each. At commit 41b60f8 with the testbench of this landing the testbench catches 23 of
the 30 (85% needed) and passes the control draw. The top and the route map unit pass
both draws with the same testbench.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 1
     - ``lfe_slice_bank.sv:89``
     - ``enq_valid & enq_arrival`` stuck at 1 in ``arrival_wait``
   * - 2
     - ``lfe_slice_sweep.sv:289``
     - ``window_open`` inverted in ``enq_wait``
   * - 6
     - ``lfe_slice_plan.sv:29``
     - ``plan_write`` stuck at 1 in the enable of group 2's clock gate
   * - 10
     - ``lfe_slice_read.sv:44``
     - ``r_sweep`` stuck at 0
   * - 21
     - ``lfe_slice_sweep.sv:281``
     - ``pending`` stuck at 0
   * - 23
     - ``lfe_slice_bank.sv:109``
     - ``deq_here`` of bank 0 stuck at 1
   * - 24
     - ``lfe_slice_sweep.sv:179``
     - bit 1 of ``stale_index`` stuck at 0

Most of them sit in the waiting rules that the MC9 fix added (2, 21), in rare stale
reads (10, 24) and in bank contention between a dequeue and an enqueue (1, 23): the
testbench reaches those states too seldom to see a wrong copy. Mutant 6 loads group 2's
registers whenever the beat's group field reads 2, with or without a beat, which the
testbench's plans never expose. Each gets a directed case next. The row stays in
``signoff/pending`` until then.
