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

The routed top (run route-04): four slices on the south edge, the route map unit above
them, the top's own logic in the bands beside it.

The design ships in two revisions from one frozen base: the base, and the ECO revision, in
which a dequeue that hits the entry being swept clears its destinations from the read data
instead of having the entry read again (specification, The ECO). The frozen base of the ECO
is the routed slice database of run route-03, which `make route` rebuilds byte for byte
from this repository. The ECO is applied to it by `make eco-route` and never to a new
layout.

**Release 1.1 is commit a19f468** (tag `release-1.1`), signed off in one release run, signoff-05
([runs/signoff-05.rst](runs/signoff-05.rst)): `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone with an empty `build/` rebuilt every layout byte for byte, gave SIGNOFF PASS on all five
configurations with their record checks, passed the own checks of both revisions and the ECO
nets check, and exited 0. The files that its runs read equal those of 773a1bb, where the release
was first proposed. Release 1.1 makes the ECO route under held wiring the only ECO route (eco-04,
[runs/eco-04.rst](runs/eco-04.rst)), catches the ECO revision's four surviving mutants that were
not equivalent, and rebuilds the top without the router's crosstalk repair (route-04,
[runs/route-04.rst](runs/route-04.rst), from the diagnosis [runs/diag-01.rst](runs/diag-01.rst)).
The top was rebuilt inside this release because the ECO under held wiring adds 6 to 7 ps of clock
insertion inside the slice, and with release 1.0's top that moved the mean arrival that the AHB
budget counts from, so flat setup of the ECO revision read -2.5 ps.

Release 1.0 is commit 0d05db4 (tag `release-1.0`, signoff-03, [runs/signoff-03.rst](runs/signoff-03.rst)).

Work after release 1.1 (toward release 1.2, the top's buses, buffers and margins) has changed no
file that a layout is built from: route-05 ([runs/route-05.rst](runs/route-05.rst)) is a trial of
the top's hold repair that was not adopted.

## Targets and measured results

Both revisions of release 1.1, from its release run signoff-05 (commit a19f468): the slice and
route map unit of route-03, the top of route-04, the ECO slice of eco-04. Setup, hold, power, IR
drop, coverage and mutants come from the sign-off runs, flat timing, clock and Vt figures from the
own checks of the same command. Release 1.0's figures are given where they moved.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +48.2 ps, route map unit +27.5 ps, top +40.4 ps (release 1.0: +10.0); flat +9.5 ps (+2.6) | slice +41.0 ps (+41.3), top +40.4 ps (+10.0); flat +9.5 ps (+1.4) | sign-off slack check, `make flat-timing` |
| hold at FF | slack >= 0 | slice +7.1 ps, route map unit +6.2 ps, top +8.8 ps (+13.3); flat +6.8 ps (+4.7) | slice +6.8 ps (+7.4), top +7.6 ps (+13.3); flat +6.8 ps (+6.4) | sign-off slack check, `make flat-timing` |
| `failover_cycles`: one link serving all 128 destinations, 1,024 cells, one alternate | at most 1,300 cycles | 1,191 cycles (1,066 with four destinations on the link) | 1,191 cycles (1,066) | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 241.3 to 276.0 ps, route map unit 177.8 to 211.8 ps | slice 248.3 to 282.7 ps | `make check-clock` |
| insertion from the top's pin | at most 595 ps | 381.9 to 461.6 ps (`clk`), 95.3 to 100.4 ps (`ref_clk`) | 381.9 to 468.3 ps | `make check-clock` |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | 34.7 and 34.0 ps, 79.7 ps | 34.4 ps, 86.4 ps | `make check-clock` |
| port registers from the mean clock arrival | 5% of the period (47.1 ps) | slice 15.3 ps, top 27.0 ps (42.5) | slice 16.8 ps, top 27.0 ps | sign-off clocks check |
| slew at SS | at most 320 ps | top 290.7 ps, no pin over | slice 284.4 ps, top 290.7 ps | sign-off electrical check |
| SLVT share | at most 28% of cells | 0.9% of the slice at most, 0.7% of the design | 0.9% | `make check-vt` |
| ECO cells added plus moved | at most 250 | | 164 added, none moved | `lfe_slice_eco` goals |
| ECO nets | only touched nets rerouted | | 422 nets differ, none of 27,707 held nets rerouted | `make check-eco-nets` |
| top's slew, setup and wire-length buffers | | 2,173 (release 1.0: 7,857); hold buffers 1,744 (2,392) | as the base | route-04 |
| top's cells without taps and fill, cell area | | 13,310 (19,624), 2,025 um2 (2,551) | as the base | route-04, signoff-05 |
| global routing edges over the reserve, top | | 1, one track (61) | as the base | route-04 |
| static IR drop | 3% per rail, 2% in a partition, 1% share at the top | slice 0.52%, route map unit 0.37%, top 0.92% | slice 0.52%, top 0.92% | signoff-05 |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | pass at every level | signoff-05 |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.5/99.4% | slice 98.3/98.3%, top 99.0/98.9% | signoff-05 |
| mutants caught | at least 85%, control draw 70% | slice 28 of 30 and 17 of 20, route map unit 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice 28 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | signoff-05, runs/mutants.rst |
| whole design power, workload at TT | | 163.9 mW (release 1.0: 163.9), the top's own cells 2.7 mW | 164.7 mW (164.6) | signoff-05 |

## Status

RTL freeze is declared at commit 8446294. From there an RTL change needs a reason from
a report, a review or a failing test. The ECO lives only as patches in `eco/`, which make
applies to a copy under `build/eco/`.

Closed:

* Release 1.1 (signoff-05): both revisions rebuilt byte for byte from a fresh clone by one
  command, SIGNOFF PASS with the release bars at all five configurations, own checks of both
  revisions and the ECO nets check passed.
* Release 1.0: both revisions routed to GDS with no router or deck violation, and SIGNOFF PASS
  with the release bars at all five configurations (signoff-03).
* The ECO reroutes only the nets it touches. `make eco-route` routes them alone under the
  held wiring of every other net (eco-04): 164 cells added, none moved, 422 nets routed
  differently and no held net rerouted, so `make check-eco-nets` passes. The 19 nets isolated
  from their new loads keep at least 57.9 ps of setup and 25.9 ps of hold on sign-off's
  extraction, worst slew 154.6 ps.
* The ECO revision's four surviving mutants that were not equivalent (slice 2, 10 and 107, top
  10) are caught by checks in the ECO testbench patch that count from observed handshakes
  (runs/mutants.rst); signoff-05 shows them caught.
* The top's repair buffers and overflow at their cause (route-04): crosstalk repair off at the
  top, the constraints read again on a first global route, and shift chains dealt by clock gate.
  The whole design's power did not move (163.9 mW, release 1.0 163.9 mW).
* Hand-off latencies of route-04's top and of the ECO slice ([doc/integration.rst](doc/integration.rst)).

Open:

* Release 1.2 (the top's buses, buffers and margins) has no change of its own yet and no release
  run.
* The top holds 1,744 hold buffers. 742 of them come from the global route stage, which repairs
  on a second global route whose estimate pads the plan beat (388 buffers) and other paths out of
  the partitions that sign-off reads at 12.8 ps or more without them. Repairing on the first
  route instead (route-05, t5) took 362 out but put 38 pads that sign-off does not need on the
  AHB inputs and lowered top setup from +40.4 to +36.0 ps, so it was not adopted. The hold repair
  that follows from this, on the routed database against sign-off's extraction, is not built.
* One gcell edge of the top stays one track over the reserve (route-04; it moves between runs,
  and the router reports free tracks on it). The planned repeater tree for the plan broadcast was
  judged on route-04 and not built: the broadcast already holds 5.2 buffers a bit from the row's
  centre, and a tree would take no wire out of the channel (route-05).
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
