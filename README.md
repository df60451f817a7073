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

**Release 1.0 is commit 0d05db4** (tag `release-1.0`). Every configuration of both revisions
gives SIGNOFF PASS with `signoff run --release` (run signoff-03,
[runs/signoff-03.rst](runs/signoff-03.rst)). The five runs were made on one clean build, in
three steps rather than by one `make signoff`, since the tops' recorded power had to be
taken again once the partitions' whole runs existed.
Later commits make the ECO route under held wiring the only ECO route (eco-04) and rebuild the
top without the router's crosstalk repair (route-04). Those are signed off as release 1.1; until
its record lands, the figures below are release 1.0's.

## Targets and measured results

Both revisions: release runs signoff-03 on a clean clone (layouts of route-03 and eco-01,
rebuilt byte for byte), with the testbench of commit 6302c75 and the ECO's patch on it.
Flat timing, clock and Vt figures come from the own checks of the same build.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +48.2 ps, route map unit +27.5 ps, top +10.0 ps; flat +2.6 ps | slice +41.3 ps, top +10.0 ps; flat +1.4 ps | signoff-03, `make flat-timing` |
| hold at FF | slack >= 0 | slice +7.1 ps, route map unit +6.2 ps, top +13.3 ps; flat +4.7 ps | slice +7.4 ps, top +13.3 ps; flat +6.4 ps | signoff-03, `make flat-timing` |
| `failover_cycles`: one link serving all 128 destinations, 1,024 cells, one alternate | at most 1,300 cycles | 1,191 cycles (1,066 with four destinations on the link) | 1,191 cycles (1,066) | signoff-03, bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 241.3 to 276.0 ps, route map unit 177.8 to 211.8 ps | slice 243.7 to 276.7 ps | `make check-clock` |
| insertion from the top's pin | at most 595 ps | 383.3 to 464.7 ps (`clk`), 91.2 to 95.5 ps (`ref_clk`) | 383.3 to 464.7 ps | `make check-clock` |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | 34.7 and 34.0 ps, 81.4 ps | 33.0 ps, 81.4 ps | `make check-clock` |
| port registers from the mean clock arrival | 5% of the period (47.1 ps) | slice 15.3 ps, top 42.5 ps | slice 15.0 ps, top 42.5 ps | signoff-03 |
| slew at SS | at most 320 ps | top 190.9 ps, no pin over | as the base (same layout) | signoff-02, signoff-03 |
| SLVT share | at most 28% of cells | 0.9% of the slice at most | 0.9% | `make check-vt` |
| ECO cells added plus moved | at most 250 | | 147 added, none moved | signoff-03 (`goals`) |
| static IR drop | 3% per rail, 2% in a partition | slice 0.52%, route map unit 0.37%, top 0.92% | slice 0.52%, top 0.92% | signoff-03 |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | pass | signoff-03 |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.5/99.4% | slice 98.3/98.3%, top 99.0/98.9% | signoff-03 |
| mutants caught | at least 85%, control draw 70% | slice 28 of 30 and 17 of 20, route map unit 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice 26 of 30 and 16 of 20, top 29 of 30 and 20 of 20 | signoff-03 |
| whole design power, workload at TT | | 163.9 mW | 164.6 mW | signoff-03 |

The own checks on the release build gave the figures of route-03 and eco-01 again.

## Status

RTL freeze is declared at commit 8446294. From there an RTL change needs a reason from
a report, a review or a failing test. The ECO lives only as patches in `eco/`, which make
applies to a copy under `build/eco/`.

Closed:

* Both revisions: every level routed to GDS with no router or deck violation, and SIGNOFF PASS with the
  release bars at `lfe_slice`, `lfe_route_map`, `lfe_top`, `lfe_slice_eco` and `lfe_top_eco`
  (signoff-03). signoff/pending holds no row.
* The own checks of both revisions (scan shift through all 64 chains, the four-state reset
  run, flat timing in both modes at both corners, SLVT share, clock insertion and skew,
  floorplan) pass on the release build.
* The ECO: reviewed case by case (design review, The ECO), patched, model-checked
  (`make model`), applied to the routed base by a scripted stage (eco-01), with its frozen
  items unchanged and 147 cells added.
* The ECO's gate-level case of a scan shift around a hit holds both resets across the shift,
  and the monitor judges the AHB outputs again from the second edge of `rst_n` after it,
  since the shift loads the AHB registers too.
* Hand-off views and clock latencies of both revisions (`make handoff`,
  [doc/integration.rst](doc/integration.rst)).

Open:

* The rule that the ECO reroutes only the nets it touches is not met. `make check-eco-nets`
  fails on eco-01: 1,946 nets are routed differently from the base, of which 1,541 kept
  their pins and were moved by the router to make room. `make eco-route ECO_WIRING=held`
  routes the touched nets alone under the wiring of every other net (eco-03, [runs/eco-03.rst](runs/eco-03.rst)): 422 nets
  differ and none of them kept its pins, for 164 cells added, setup +41.0 ps and hold
  +6.8 ps. Frozen, equiv, placement, routing, slack, clocks, electrical, goals, DRC and LVS
  pass with `--only` on the slice. Its whole runs, the ECO top built with it and the
  testbench on it have not been run, so the released ECO is eco-01's.
* The ECO adds no flop, where the plan had two hit flags. Only one dequeue can hit a read in
  the slice as built, and its mask is still in P when the read enters R, so a flag would be
  a register with no function (specification, The ECO).
* Thin margins: the top's worst setup path (+10.0 ps) is an AHB input that carries hold
  buffers for the fast corner, and flat setup is +2.6 ps (base) and +1.4 ps (ECO).
* The top holds about 12,500 repair buffers. Most carry the plan broadcast and the link
  state across the die to all four slices (route-03); no script change that keeps the RTL
  and the outline was found that shortens those nets.
* The SRAM views are typical only, so every figure that crosses a bank is an estimate.
* Mutant survivors that are not equivalent: the ECO slice's 2, 10 and 107 and the top's 10
  move the cycle of a ready or a copy that no case counts, and never change which copies
  are returned ([runs/mutants.rst](runs/mutants.rst)). The offset checks that would catch
  them are not written.
* DRC is judged by the kit's deck on a sample of windows (a fifth of each die) with the
  default seed; the router found no violation on the whole layouts.

## Building

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lint, the function checks of every level with mutants and coverage, the slice through global placement with its floorplan and equivalence checks, early constraint checks of every level |
| `make lint` | Verilator lint of the whole RTL |
| `make synth` | synthesis of every level into `build/synth/` |
| `make place`, `make route` | every level through placement, or to GDS, into `build/flow/` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock latencies of every level of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make signoff` | both revisions from a clean checkout to GDS, then the sign-off command on all five configurations, the own checks on both revisions and the ECO nets check (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco`, `make eco-route` | the ECO's patched sources under `build/eco/`, and its layout from the routed base slice, routed under the held wiring of every untouched net |
| `make check-eco-nets` | compares the ECO slice's nets with the base's, and fails if a net that kept its pins was routed anew |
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
