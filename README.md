# Roanoke-LFE

Roanoke-LFE is the multicast link-failover engine of the fabric element chip. It keeps a
128-bit residue mask for each of 4,096 queued multicast cells (four link-group slices of
1,024 cells). When one of the 192 fabric links drops, it reads every residue once, takes
out the destinations that the link served, splits them over up to eight alternate links
chosen by load, and returns one copy per alternate to the output queue manager, so that
no destination receives a cell twice. It then tells the queue manager the new routes.

The design is built on ASAP7 at 1.0625 GHz as three levels: the slice (`lfe_slice`,
placed four times, four 256x128 SRAMs each), the route map unit (`lfe_route_map`, one
256x128 and three 128x64 SRAMs) and the top (`lfe_top`), which synchronizes the link-down
inputs on the 156.25 MHz SerDes reference, sequences the plans and carries a 32-bit
AHB-Lite port. The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![routed top](doc/images/lfe_top_routed.png)

The routed top (run route-03): four slices on the south edge, the route map unit above
them, the top's own logic in the bands beside it.

The design ships in two revisions from one frozen base: the base, and the ECO revision, in
which a dequeue that hits the entry being swept clears its destinations from the read data
instead of having the entry read again (specification, The ECO). The frozen base of the ECO
is the routed slice database of run route-03, which `make route` rebuilds byte for byte
from this repository. The ECO is applied to it by `make eco-route` and never to a new
layout.

## Targets and measured results

Base revision: run route-03 and the recorded sign-off runs signoff-02, made by `make signoff`
on a clean checkout of commit fc8da84 (records in [runs/](runs/README.rst)). ECO revision:
run eco-01 on that base (clean clone of commit 392d022). Flat timing and clock figures come from the own
checks of the same runs.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +48.2 ps, route map unit +27.5 ps, top +10.0 ps; flat +2.6 ps | slice +41.3 ps, top +10.0 ps; flat +1.4 ps | signoff-02, eco-01, `make flat-timing` |
| hold at FF | slack >= 0 | slice +7.1 ps, route map unit +6.2 ps, top +13.3 ps; flat +4.7 ps | slice +7.4 ps; flat +6.4 ps | signoff-02, eco-01, `make flat-timing` |
| failover, one link, 1,024 cells, one alternate | at most 1,300 cycles | 1,066 cycles (four destinations on the failed link) | as the base | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 241.3 to 276.0 ps, route map unit 177.8 to 211.8 ps | slice 243.7 to 276.7 ps | `make check-clock` |
| insertion from the top's pin | at most 595 ps | 383.3 to 464.7 ps (`clk`), 91.2 to 95.5 ps (`ref_clk`) | 383.3 to 464.7 ps | `make check-clock` |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | 34.7 and 34.0 ps, 81.4 ps | 33.0 ps, 81.4 ps | `make check-clock` |
| port registers from the mean clock arrival | 5% of the period (47.1 ps) | slice 15.3 ps, top 42.5 ps | as the base at the top | signoff-02 |
| slew at SS | at most 320 ps | top 190.9 ps, no pin over | | signoff-02 |
| SLVT share | at most 28% of cells | 0.9% of the slice at most | 0.9% | `make check-vt` |
| ECO cells added plus moved | at most 250 | | 147 added, none moved | eco-01 |
| static IR drop | 3% per rail, 2% in a partition | slice 0.52%, route map unit 0.37%, top 0.92% (1% share) | | signoff-02 |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | | signoff-02 |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.5/99.4% | slice 98.3/98.3% | signoff-02 |
| mutants caught | at least 85%, control draw 70% | slice 28 of 30 and 14 of 20, route map unit 28 of 30 and 18 of 20, top 29 of 30 and 18 of 20 | slice 26 of 30 and 14 of 20 | signoff-02 |
| whole design power, workload at TT | | 164.9 mW | | signoff-02 |

Sign-off verdicts of the base (signoff-02): `lfe_slice`, `lfe_route_map` and `lfe_top` give
SIGNOFF PASS, and the own checks pass. The ECO revision is not signed off: its whole runs
(eco-01) gave SIGNOFF FAIL at `lfe_slice_eco` and `lfe_top_eco` on one gate-level case, the
scan shift around a hit, and the top's run also lacked the slice's report for power and IR.
The fixed bench passes the slice's gate-level runs (24 of 24) and still fails one at the
top ([runs/eco-01.rst](runs/eco-01.rst)). Release 1.0 has not been made.

## Status

RTL freeze is declared at commit 8446294. From there an RTL change needs a reason from
a report, a review or a failing test. The ECO lives only as patches in `eco/`, which make
applies to a copy under `build/eco/`.

Closed:

* The base revision: every level routed to GDS with no DRC violation, SIGNOFF PASS at the
  slice, the route map unit and the top from a clean `make signoff`, and the own checks
  (scan shift through all 64 chains, the four-state reset run, flat timing in both modes at
  both corners, SLVT share, clock insertion and skew, floorplan) passing. signoff/pending
  holds no row.
* The top's two misses of signoff-01, each closed at its cause (route-03): the slices' QM
  output buffers now sit beside their pins, the top's test enables have a planned tree, and
  the AHB port registers are balanced to the mean clock arrival.
* The ECO: reviewed case by case (design review, The ECO), patched, model-checked
  (`make model`), and applied to the routed base by a scripted stage.

Open:

* The ECO revision's sign-off: the top's gate-level run of the scan shift around a hit fails
  on the monitor's AHB checks, since the routed AHB registers shift with the chains. Neither
  ECO configuration has a whole passing run.
* Release 1.0: `signoff run --release` has not been run on any configuration.
* The ECO adds no flop, where the plan had two hit flags. Only one dequeue can hit a read in
  the slice as built, and its mask is still in P when the read enters R, so a flag would be
  a register with no function (specification, The ECO).
* The ECO's router pass changed 1,946 nets, of which 404 are new or touched by the patch.
  The rest were moved to make room; keeping them as they were has not been achieved.
* Thin margins: the top's worst setup path (+10.0 ps) is an AHB input that carries hold
  buffers for the fast corner, and flat setup is +2.6 ps (base) and +1.4 ps (ECO).
* The top holds about 12,500 repair buffers. Most carry the plan broadcast and the link
  state across the die to all four slices (route-03); no script change that keeps the RTL
  and the outline was found that shortens those nets.
* The SRAM views are typical only, so every figure that crosses a bank is an estimate.
* Testbench: the mutant draws of the slice sit at their bars in both revisions, and the
  failover figure is measured with four destinations on the failed link, not the
  specification's longest plan ([runs/mutants.rst](runs/mutants.rst)).

## Building

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lint, the function checks of every level with mutants and coverage, the slice through global placement with its floorplan and equivalence checks, early constraint checks of every level |
| `make lint` | Verilator lint of the whole RTL |
| `make synth` | synthesis of every level into `build/synth/` |
| `make place`, `make route` | every level through placement, or to GDS, into `build/flow/` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock latencies of every level of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make signoff` | both revisions from a clean checkout to GDS, then the sign-off command on all five configurations and the own checks on both revisions |
| `make eco`, `make eco-route` | the ECO's patched sources under `build/eco/`, and its layout from the routed base slice |
| `make own-checks` | scan shift, four-state reset run, flat timing, SLVT share, clock tree and floorplan checks on the latest layouts (`REVISION=eco` for the ECO revision) |
| `make model` | the Murphi models of the protocols (outside CI, needs `rumur`) |
| `make bench` | the testbench of every level through the sign-off command |
| `make early` | the sign-off command's early constraint checks |

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of the flow, and the team's
synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are
listed in [tools/README.rst](tools/README.rst). `build/` holds every result and is never
committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAMs' simulation models |
| `tb/`, `model/` | the top-level testbench and its reference model; `model/murphi/` the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan and placement scripts of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | own checks and their test cases |
| `doc/` | specification, interface, design review, model checking, integration notes |
| `runs/` | the run table and the records of the runs that decided something |
