route-02: every level routed, and the first whole sign-off runs
================================================================

All three levels were rebuilt from synthesis to GDS with ``make route``, at the slow and
fast corners together. The partitions' layouts are those of route-01, repeated exactly
at six threads. Their timing views and abstracts are now written from the routed
database and its extraction, with propagated clocks, one corner a session. The top was
routed for the first time on those views with all four slices and the route map unit
(commit f157754), and again after the fixes below (commit 8446294).

Top clock tree
--------------

The partitions stay on the clock net at the top. Their views carry the insertion delay of
their own trees (``max_clock_tree_path``, 242 to 274 ps for the slice at the slow
corner), which the tree builder balances. The tree clocks the slices' pins at about
186 ps and the route map unit's at 238 ps, so the partitions' registers land with the
top's. An earlier version of this record gave the top's registers as landing 102 to 480 ps
after the clock pin. That range came from the tree step's log, which counted the reference
clock's registers with the fabric clock's, and the 102 ps were the reset synchronizers of
``ref_clk`` (105 ps from ``ref_clk``). The extracted figures below, by clock, are the right
ones, and the log line counts the fabric clock alone since route-03.

.. list-table::
   :header-rows: 1

   * - figure (own clock check, extracted)
     - slow corner
     - fast corner
   * - slice registers (ps)
     - 240.7 to 280.3, skew 39.6
     - 140.3 to 173.0, skew 32.7
   * - route map unit registers (ps)
     - 177.8 to 211.8, skew 34.0
     - 99.1 to 120.8, skew 21.7
   * - every register of ``clk`` from the top's pin (ps)
     - 387.6 to 467.4, skew 79.8
     - 242.4 to 298.2, skew 55.8
   * - every register of ``ref_clk`` (ps)
     - 90.9 to 95.5, skew 4.6
     - 52.8 to 58.6, skew 5.8

The limits are 350 ps of insertion and 80 ps of skew inside a partition, 595 ps from the
top's pin to any register and 100 ps of skew across the hierarchy. The first count of
the slice's skew read 88.8 ps, because the own check took the banks, which are clocked
about 50 ps early on purpose, for registers. It now finds macros by their LEF class.

Faults found by the whole sign-off runs
---------------------------------------

The first whole run of each level (``signoff run signoff/LEVEL.toml``) ended in FAIL.
Each fault and its fix:

.. list-table::
   :header-rows: 1

   * - level
     - report line
     - cause and fix
   * - top
     - ``crossings: rst_n reaches u_route_map.rst_n, which is no flip-flop ... and 463 more``
     - Synthesis mapped the reset synchronizer's test bypass to an OA222 with a consensus
       term, so the raw reset reached the whole fabric domain past the case analysis on
       ``test_mode``. The bypass is now built from kept kit cells (``AO22x1``, ``INVx1``).
   * - top
     - ``slack: scan_in[63] already has an input delay with a reference pin``
     - The router's timer let chain 63's ports be set again on ``ref_clk``; the sign-off
       timer does not. The fabric's scan ports are now listed without chain 63.
   * - top
     - ``electrical: slew/func/SS: 8 pins over; worst wire11841/A 0.3239 ns (at most 0.32)``
     - Long top wires from the slices' output buffers. The top's repair now aims 10%
       under the slew limit.
   * - top
     - ``structure: 1 unread inputs ... ahb_htrans[0]``
     - NONSEQ and SEQ are handled alike. Allowed, with that reason.
   * - every level
     - ``gatesim: lfe_top_sequencer.sv:273: Assertion failed``
     - From random and all-ones starts the design's assertions fired before the first
       clock edge in reset. The testbench turns them on once reset has acted.
   * - slice
     - ``gatesim: BENCH FAIL map row 0 (1000): read 0eb2a162, expected 00000000``
     - The testbench read back the spare link's map row without writing it, against the
       interface's rule for software. It now writes the row.
   * - slice, route map unit
     - ``mutants: the bench does not build``
     - The testbench was being edited while the run took its copy. Run again.
   * - every level
     - ``record: runs/signoff.csv has no row``
     - Recorded with ``--record``.

Flat timing in shift mode first read -1,669 ps of setup and -30 ps of hold. Both were
false. The shift constraints timed the resets, which the tester holds released while it
shifts, and timed chain 63's output, which shifts on ``ref_clk``, against ``clk``. The
resets now take case analysis in shift, and chain 63's ports are timed on ``ref_clk``.

Results
-------

Figures of the routed layouts at commit 8446294, from the flow's reports and the own checks
(``make own-checks``).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - route map unit
     - top
   * - setup WNS at the end of the flow (ps)
     - +38.5
     - +9.4
     - +25.3
   * - global-route overflow after repair
     - 4 edges, one track each
     - 0
     - 5 edges, one track each
   * - DRC violations after detailed routing
     - 0
     - 0
     - 0
   * - cells without fill (taps, tree and repair buffers included)
     - 29,175
     - 21,863
     - 30,791
   * - repair buffers among them
     - 4,424
     - 2,490
     - 11,686
   * - utilization at the end (fill left out)
     - 56%
     - 58%
     - 62% (partitions included)
   * - flat timing, worst setup / hold (ps)
     - read with the top
     - read with the top
     - func SS +4.4 / +19.0, func FF +228.3 / +1.4, shift SS +764.3 / +19.0, shift FF +859.3 / +1.4
   * - scan shift
     - 12 chains, 0 wrong
     - 8 chains, 0 wrong
     - 64 chains through the partitions, 0 wrong

Flat timing reads every instance's own extraction at its path. Its worst hold path runs
from ``scan_in[57]`` to ``u_sequencer.g_group[5].mask[125]`` at the fast corner (+1.4 ps).
Most of the top's repair buffers sit on the long buses between the south edge, the slices
and the route map unit.

The sign-off figures of the recorded runs are in `<signoff-01.rst>`_.

Not run: the ECO revision.
