signoff-07: sign-off of commit 855bff8, the mended slice and top
=================================================================

Commit 855bff8 holds the two RTL fixes (the dequeue merge in the slice and the reference reset's
hold synchronizer at the top), the shift constraints and scan check with both resets asserted,
the new testbench cases and the ECO slice's frozen exception for the new base. On a fresh clone
with an empty ``build/``, ``make signoff SIGNOFF_FLAGS="--release --record"`` built every
layout, the ECO and the hand-off views in 40 minutes, and then stopped at the sign-off command,
which takes the record and the release bars only in runs of their own. The sign-off command was
then run on that build with ``--record``, the partitions side by side and then the two tops,
from 20:22. The partitions' runs ended at 21:05. The tops' runs were still in their DRC check
at 22:27, when this record was written, so their goals, levels and record checks, their
report and their figures in ``runs/signoff.csv`` are missing, and the own checks of this build
were not run. There was no time left for a release run.

Layouts
-------

Every DEF of the fresh clone equals the one built in the working checkout earlier that day
(route-07, eco-05): slice ``fffb4948...``, route map unit ``b1534645...`` (route-03's),
top ``c5737791...`` and ECO slice ``ab6a3ea0...``.

Verdicts
--------

::

   lfe_slice: SIGNOFF FAIL lfe_slice (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lfe_route_map: SIGNOFF FAIL lfe_route_map (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   lfe_slice_eco: SIGNOFF FAIL lfe_slice_eco (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record

The tops' runs up to 22:27 (DRC, goals, levels and record still to come)::

   lfe_top: 25 checks passed; FAIL gatesim 22 of 24 items passed
   lfe_top_eco: 26 checks passed; FAIL gatesim 22 of 24 items passed

Every configuration failed the same two gate-level items, ``list_full`` on the synthesized and on
the final netlist, from all three random starts and from all ones::

   BENCH FAIL slice 2 copy (cell 0, link 1, mask 04000000000000000000000000000000) fits no running
   plan; plan 17 (F 0000000000000000ffffffffffffffff): [0] link 2 mask 0000000000000000ffffffffffffffff
   (cycle 32902, test list_full)

The RTL bench gives the same failure when Verilator starts every variable at ones or at random
(``+verilator+rand+reset+1`` or ``+2``) and passes from zeros, so the cause lies in state that
no reset sets. The held dequeue case at the end of ``list_full`` rewrites the tables with
``restore_tables``, which writes only the words that differ from what the reference model last
saw. Words of map row 0 that no earlier phase had written kept the SRAM's start value, so the
failed link also served upper destinations, the plan moved them to link 1, and slice 2 returned
a copy that the model did not expect. The fix (commit dbb8716) writes every word of the case's
three map rows and every reach row. ``list_full``, both ``random`` runs, ``deq_collide`` and
``enq_window`` then pass at RTL from zeros, ones and random starts. The gate-level runs and a new
sign-off run were not repeated.

Every other check passed at every configuration.

Figures
-------

.. list-table:: Figures of the run (release 1.2, signoff-06, in brackets)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW, workload at TT)
     - IR drop VDD / VSS
     - mutants, all and control
     - coverage, lines and branches
   * - lfe_slice
     - +59.1 (+48.2)
     - +6.5 (+7.1)
     - 34.1 (34.1)
     - 0.53% / 0.21%
     - 27 of 30, 17 of 20
     - 100% / 100%
   * - lfe_route_map
     - +27.5 (+27.5)
     - +6.2 (+6.2)
     - 24.7 (24.7)
     - 0.36% / 0.37%
     - 29 of 30, 19 of 20
     - 100% / 100%
   * - lfe_slice_eco
     - +25.3 (+41.0)
     - +6.0 (+6.8)
     - 34.3 (34.3)
     - 0.53% / 0.23%
     - 28 of 30, 16 of 20
     - 98.4% / 98.4%

For the tops, the slack, electrical, clocks, power, IR, coverage and LVS checks passed and the
mutants check caught 28 of 30 and 20 of 20 (top) and 29 of 30 and 20 of 20 (ECO top), with
survivors 10 and 23 and survivor 23. Their figures were not read, since the runs had not
written their reports. Sign-off's slack check on the same top layout in the working checkout
read setup +42.0 ps and hold +6.7 ps (route-07).

The slice synthesizes to 21,455 cells (21,219) with 4,336.3 um2 of cell area (4,309.7), and the
ECO slice to 21,631 cells. ``failover_cycles`` is 1,191 in both revisions, and 1,066 with four
destinations on the failed link.
The ECO slice's goals read 183 cells added and none moved.

The figures were written into ``runs/signoff.csv`` by this run.

Own checks
----------

The own checks of both revisions and the ECO nets check ran on the same layouts in the working
checkout (route-07, eco-05), where they passed: the scan shift at every level with both resets
asserted, the four-state reset run, the link state check, flat timing (base +9.5 / +6.8 ps, ECO
+3.5 / +6.8 ps), SLVT (slice 1.0%, whole design 0.7% of 140,026 cells), clock tree and floorplan.
