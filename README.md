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

The routed top (run route-06): four slices on the south edge, the route map unit above
them, the top's own logic in the bands beside it.

The design ships in two revisions from one frozen base: the base, and the ECO revision, in
which a dequeue that hits the entry being swept clears its destinations from the read data
instead of having the entry read again (specification, The ECO). The frozen base of the ECO
is the routed slice database of run route-03, which `make route` rebuilds byte for byte
from this repository. The ECO is applied to it by `make eco-route` and never to a new
layout.

**Release 1.2 is commit 359d106** (tag `release-1.2`), signed off in one release run, signoff-06
([runs/signoff-06.rst](runs/signoff-06.rst)): `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone with an empty `build/` rebuilt every layout byte for byte, gave SIGNOFF PASS on all five
configurations with their record checks, passed the own checks of both revisions and the ECO
nets check, and exited 0. Release 1.2 changes the top alone: the hold pads that the global route
stage's repair placed beyond its margin are taken out again (route-06,
[runs/route-06.rst](runs/route-06.rst)), after the diagnosis of that repair in route-05
([runs/route-05.rst](runs/route-05.rst)). The slices, the route map unit and the ECO slice are
release 1.1's byte for byte.

**Release 1.1 is commit a19f468** (tag `release-1.1`, signoff-05, [runs/signoff-05.rst](runs/signoff-05.rst)).
It makes the ECO route under held wiring the only ECO route (eco-04,
[runs/eco-04.rst](runs/eco-04.rst)), catches the ECO revision's four surviving mutants that were
not equivalent, and rebuilds the top without the router's crosstalk repair (route-04,
[runs/route-04.rst](runs/route-04.rst), from the diagnosis [runs/diag-01.rst](runs/diag-01.rst)).
The top was rebuilt inside that release because the ECO under held wiring adds 6 to 7 ps of clock
insertion inside the slice, and with release 1.0's top that moved the mean arrival that the AHB
budget counts from, so flat setup of the ECO revision read -2.5 ps.

Release 1.0 is commit 0d05db4 (tag `release-1.0`, signoff-03, [runs/signoff-03.rst](runs/signoff-03.rst)).

## Targets and measured results

Both revisions of release 1.2, from its release run signoff-06 (commit 359d106): the slice and
route map unit of route-03, the top of route-06, the ECO slice of eco-04. Setup, hold, power, IR
drop, coverage and mutants come from the sign-off runs, flat timing, clock and Vt figures from the
own checks of the same command. Release 1.1's figures (signoff-05) are given in brackets where they
moved, and release 1.0's where the comparison is the issue's.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +48.2 ps, route map unit +27.5 ps, top +46.1 ps (1.1: +40.4, 1.0: +10.0); flat +9.5 ps (1.1: +9.5, 1.0: +2.6) | slice +41.0 ps, top +46.1 ps (+40.4); flat +9.5 ps (+9.5) | sign-off slack check, `make flat-timing` |
| hold at FF | slack >= 0 | slice +7.1 ps, route map unit +6.2 ps, top +8.3 ps (1.1: +8.8, 1.0: +13.3); flat +6.8 ps | slice +6.8 ps, top +7.1 ps (+7.6); flat +6.8 ps | sign-off slack check, `make flat-timing` |
| `failover_cycles`: one link serving all 128 destinations, 1,024 cells, one alternate | at most 1,300 cycles | 1,191 cycles (1,066 with four destinations on the link) | 1,191 cycles (1,066) | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 241.3 to 276.0 ps, route map unit 177.8 to 211.8 ps | slice 248.3 to 282.7 ps | `make check-clock` |
| insertion from the top's pin | at most 595 ps | 384.2 to 463.7 ps (`clk`), 95.0 to 100.3 ps (`ref_clk`) | 384.2 to 470.4 ps | `make check-clock` |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | 34.7 and 34.0 ps, 79.5 ps | 34.4 ps, 86.2 ps | `make check-clock` |
| port registers from the mean clock arrival | 5% of the period (47.1 ps) | slice 15.3 ps, top 27.5 ps (1.0: 42.5) | slice 16.8 ps, top 27.5 ps | sign-off clocks check |
| slew at SS | at most 320 ps | top 276.6 ps, no pin over | slice 284.4 ps, top 276.6 ps | sign-off electrical check |
| SLVT share | at most 28% of cells | 0.9% of the slice at most, 0.7% of the design | 0.9% | `make check-vt` |
| ECO cells added plus moved | at most 250 | | 164 added, none moved | `lfe_slice_eco` goals |
| ECO nets | only touched nets rerouted | | 422 nets differ, none of 27,707 held nets rerouted | `make check-eco-nets` |
| top's slew, setup and wire-length buffers | | 2,173 (1.0: 7,857); hold buffers 1,154 (1.1: 1,744, 1.0: 2,392) | as the base | route-04, route-06 |
| top's cells without taps and fill, cell area | | 12,720 (1.1: 13,310, 1.0: 19,624), 1,978.5 um2 (2,025.2, 2,551) | as the base | route-06, signoff-06 |
| global routing edges over the reserve, top | | 1, one track (1.0: 61) | as the base | route-06 |
| static IR drop | 3% per rail, 2% in a partition, 1% share at the top | slice 0.52%, route map unit 0.37%, top 0.92% | slice 0.52%, top 0.92% | signoff-06 |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | pass at every level | signoff-06 |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.5/99.4% | slice 98.3/98.3%, top 99.0/98.9% | signoff-06 |
| mutants caught | at least 85%, control draw 70% | slice 28 of 30 and 17 of 20, route map unit 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice 28 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | signoff-06, runs/mutants.rst |
| whole design power, workload at TT | | 163.9 mW (1.1: 163.9, 1.0: 163.9), the top's own cells 2.7 mW | 164.7 mW (164.7, 164.6) | signoff-06 |

## Status

RTL freeze is declared at commit 8446294. From there an RTL change needs a reason from
a report, a review or a failing test. The ECO lives only as patches in `eco/`, which make
applies to a copy under `build/eco/`.

Closed:

* Release 1.2 (signoff-06) and release 1.1 (signoff-05): each rebuilt byte for byte from a fresh
  clone by one command, SIGNOFF PASS with the release bars at all five configurations, own
  checks of both revisions and the ECO nets check passed.
* Release 1.0: both revisions routed to GDS with no router or deck violation, and SIGNOFF PASS
  with the release bars at all five configurations (signoff-03).
* The ECO reroutes only the nets it touches. `make eco-route` routes them alone under the
  held wiring of every other net (eco-04): 164 cells added, none moved, 422 nets routed
  differently and no held net rerouted, so `make check-eco-nets` passes. The 19 nets isolated
  from their new loads keep at least 57.9 ps of setup and 25.9 ps of hold on sign-off's
  extraction, worst slew 154.6 ps.
* The ECO revision's four surviving mutants that were not equivalent (slice 2, 10 and 107, top
  10) are caught by checks in the ECO testbench patch that count from observed handshakes
  (runs/mutants.rst); signoff-05 and signoff-06 show them caught.
* The top's repair buffers at their cause. route-04: crosstalk repair off at the top, the
  constraints read again on a first global route, shift chains dealt by clock gate (slew, setup
  and wire-length buffers 7,857 to 2,173, overflow 61 edges to 1). route-06: the global route
  stage's surplus hold pads taken out (hold buffers 1,744 to 1,154, top setup +40.4 to +46.1 ps).
  The whole design's power did not move (163.9 mW in all three releases).
* Hand-off latencies of route-06's top and of the ECO slice ([doc/integration.rst](doc/integration.rst)).

Open:

* Flat setup stays at +9.5 ps in both revisions, set by a path inside the route map unit, which the
  top's work may not touch; it did not rise above release 1.1's figure.
* Top hold is +8.3 ps (+7.1 ps in the ECO revision), 0.5 ps below release 1.1's, still positive.
* The top keeps 1,154 hold buffers, 755 of them on the QM inputs from the clock tree stage. The
  global route stage's repair still works on an estimate that differs from sign-off's by up to
  its 15 ps margin, in opposite directions for paths out of the partitions and for the port
  inputs (route-05); a hold repair on the routed database against sign-off's extraction is not
  built.
* One gcell edge of the top stays one track over the reserve (route-06, as in route-04; it moves
  between runs, and the router reports free tracks on it). The planned repeater tree for the plan
  broadcast was judged on route-04 and not built: the broadcast already holds 5.2 buffers a bit
  from the row's centre, and a tree would take no wire out of the channel (route-05).
* The base top's mutant 10 survives (29 of 30), as argued in runs/mutants.rst; its check is in
  the ECO testbench patch, since the base testbench is locked.
* The ECO adds no flop, where the plan had two hit flags. Only one dequeue can hit a read in
  the slice as built, and its mask is still in P when the read enters R, so a flag would be
  a register with no function (specification, The ECO).
* The SRAM views are typical only, so every figure that crosses a bank is an estimate.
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
