# Roanoke-LFE

Roanoke-LFE is the multicast link-failover engine of the fabric element chip. It keeps a 128-bit
residue mask for each of 4,096 queued multicast cells. When one of the 192 fabric links drops, it
takes that link's destinations out of every residue, splits them over up to eight alternate links
and returns one copy per alternate to the output queue manager, so that no destination receives a
cell twice. It is built on ASAP7 at 1.0625 GHz with 20 SRAM macros, as the slice (`lfe_slice`,
placed four times), the route map unit (`lfe_route_map`) and the top (`lfe_top`). In its ECO
revision a dequeue that hits the entry being swept clears its destinations from the read data,
and `make eco-route` applies this change to the routed base slice of run route-07.

<img src="doc/images/lfe_top_routed.png" alt="routed top" width="480">

The routed top of run route-07, with the four slices on the south edge.

## Targets and measured results

The figures below are those of commit 45710cf, the slice and the top laid out again after two
RTL fixes (route-07, eco-05), from its sign-off run signoff-08
([runs/signoff-08.rst](runs/signoff-08.rst)), which gave SIGNOFF PASS at all five
configurations, and from its own checks, unless the last column names another run. Release 1.3
(commit 6ace898, signoff-09, [runs/signoff-09.rst](runs/signoff-09.rst)) adds the testbench
cases for three mutant survivors to the same layouts.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +59.1 ps, route map unit +27.5 ps, top +42.0 ps, flat +9.5 ps | slice +25.3 ps, top +42.0 ps, flat +3.5 ps | sign-off slack check, `make flat-timing` |
| hold at FF | slack >= 0 | slice +6.5 ps, route map unit +6.2 ps, top +6.7 ps, flat +6.8 ps | slice +6.0 ps, top +6.7 ps, flat +6.8 ps | sign-off slack check, `make flat-timing` |
| `failover_cycles` (one link serving all 128 destinations, 1,024 cells, one alternate) | at most 1,300 cycles | 1,191 cycles (1,066 with four destinations on the link) | 1,191 cycles (1,066) | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 236.5 to 271.7 ps, route map unit 177.8 to 211.8 ps | slice 246.0 to 277.8 ps | `make check-clock` |
| insertion from the top's pin | at most 595 ps | 396.8 to 453.2 ps (`clk`), 91.4 to 98.5 ps (`ref_clk`) | 396.8 to 456.2 ps (`clk`) | `make check-clock` |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | slice 35.2 ps, route map unit 34.0 ps, hierarchy 56.4 ps | slice 31.8 ps, hierarchy 59.4 ps | `make check-clock` |
| port registers from the mean clock arrival | 5% of the period (47.1 ps) | slice 14.7 ps, route map unit 15.7 ps, top 23.3 ps | slice 12.8 ps, top 23.3 ps | sign-off clocks check |
| slew at SS | at most 320 ps | slice 279.3 ps, route map unit 183.0 ps, top 286.5 ps, no pin over | slice 280.2 ps, top 286.5 ps | sign-off electrical check |
| SLVT share | at most 28% of cells | slice 1.0%, whole design 0.7% | slice 1.0%, whole design 0.7% | `make check-vt` |
| ECO cells added plus moved | at most 250 | | 183 added, none moved | eco-05, `lfe_slice_eco` goals |
| ECO nets | only touched nets rerouted | | 441 nets differ, none of 27,485 held nets rerouted | eco-05, `make check-eco-nets` |
| top's slew, setup and wire-length buffers, hold buffers | | 2,170 and 497 | as the base | route-07 |
| top's instances without taps and fill | | 12,153 | as the base | route-07 |
| global routing edges over the reserve, slice and top | | 79 and 2, one track each | as the base | route-07 |
| static IR drop | 3% per rail, 2% in a partition, 1% share at the top | slice 0.53%, route map unit 0.37%, top 0.92% | slice 0.53%, top 0.92% | sign-off IR check |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | pass at every level | sign-off DRC and LVS checks |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.6/99.5% | slice 98.4/98.4%, top 99.0/98.9% | sign-off coverage check |
| mutants caught, all and control | at least 85%, control draw 70% | slice 28 of 30 and 17 of 20, route map unit 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice 28 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | sign-off mutants check of signoff-09, [runs/mutants.rst](runs/mutants.rst) |
| gate-level runs, 24 a configuration | all pass | 24 of 24 at every configuration | 24 of 24 | sign-off gatesim check |
| whole design power, workload at TT | | 163.7 mW (slice 34.1 mW, route map unit 24.7 mW) | 164.5 mW (ECO slice 34.3 mW) | sign-off power check |

## Releases

A release is named by its commit and checked out by it (`git checkout 6ace898`). Releases 1.1 to
1.3 were each signed off by `make signoff` with `SIGNOFF_FLAGS=--release` on a fresh clone. For 1.3
the clone built the layouts with `make route`, `make eco` and `make handoff` just before, one
commit earlier, and the sign-off target redid only the top's fill stage (runs/signoff-09.rst).

| release | commit | release run | what changed |
|---|---|---|---|
| 1.0 | 0d05db4 | signoff-03 | Both revisions routed to GDS and given SIGNOFF PASS at all five configurations, by the sign-off command run in three steps on one fresh build. |
| 1.1 | a19f468 | signoff-05 | The ECO is routed under the held wiring of every untouched net (eco-04), its surviving mutants are caught, and the top is rebuilt without the router's crosstalk repair (route-04). |
| 1.2 | 359d106 | signoff-06 | The top alone, with the global route stage's surplus hold pads taken out (route-06). |
| 1.3 | 6ace898 | signoff-09 | The dequeue merge in the slice, the reference reset's hold synchronizer and both resets asserted in shift, with the slice and the top laid out again and the ECO applied to the new base (route-07, eco-05). |

## Status

Closed:

* A slice no longer stops when the QM holds a dequeue of the cell on the return port while a moved enqueue waits for a list credit. A dequeue behind a waiting enqueue of its cell is merged into it and leaves its port (commit 439a783). The held dequeue case at the end of `list_full` and the strict queue manager at the end of both `random` runs fail on the old RTL in both revisions and pass on the new one (at RTL and, in signoff-08 and signoff-09, at gate level), and the pipeline model's progress property fails with the old rule (MC10, [doc/model_checking.rst](doc/model_checking.rst)).
* The reference reset's hold passes a two-stage synchronizer before it gates the link registers (commit 42cc40d), so they all see an assertion at one edge. `make link-state` models an assertion seen at different edges and fails on the old module (9 of 120 cases) and passes on the new one.
* Shift mode holds both resets asserted, in the top's shift constraints and in the scan shift check, which passes at all three levels.
* The slice and the top were laid out again and rebuilt byte for byte on two fresh clones, and the ECO was applied to the new frozen base, rerouting only the nets that it touches (route-07, eco-05).
* Sign-off passes at all five configurations (signoff-08, and release run signoff-09), with the own checks of both revisions and the ECO nets check.
* Slice mutant 21, ECO slice mutant 107 and top mutant 23 are caught by new cases in `enq_window` and `ref_reset` ([runs/mutants.rst](runs/mutants.rst)).
* No script or patch of an ECO or metal change went out of use with the new layout: `flow/` and `eco/` serve the build as they stand.

Open:

* Top mutant 10 (`wb_cell[4]` in `enq_wb_open` of slice 0) survives. Read from the RTL, and not proved, it changes only the order between a waiting moved enqueue and the sweep pointer, which the Interface leaves free, and it is argued in [runs/mutants.rst](runs/mutants.rst), not caught. The other survivors are argued there too.
* The ECO slice's setup fell from +41.0 to +25.3 ps, and the ECO revision's flat setup is +3.5 ps, set by the read select through a new ECO gate into `u_read.r_mask` (eco-05). Placing or sizing the gates anew was not tried.
* Top hold is +6.7 ps, below release 1.2's +8.3 ps (route-07). The top has 497 hold buffers, and a hold repair on the routed database against sign-off's extraction is not built.
* Global routing leaves 79 edges of the slice (6 in route-03) and 2 of the top one track over the reserve. Detailed routing is clean, and what crowds the slice's band was not traced (route-07).
* The ECO adds no flop where the plan had two hit flags. Only one dequeue can hit a read in the slice as built, and its mask is still in P when the read enters R, so a flag would be a register with no function (specification, The ECO).
* The SRAM views are typical only, so every figure that crosses a bank is an estimate.
* DRC is judged by the kit's deck on a sample of windows (a fifth of each die) with the default seed. The router found no violation on the whole layouts.
* The link state check mixes three register groups by name in zero-delay simulation, so a register added later behind the hold is not covered by it.

## Building

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lint, the function checks of every level with mutants and coverage, the slice through global placement with its floorplan and equivalence checks, early constraint checks of every level |
| `make lint`, `make synth`, `make place`, `make route` | Verilator lint of the whole RTL, and every level through synthesis (`build/synth/`), placement or routing to GDS (`build/flow/`) |
| `make eco`, `make eco-route` | the ECO's patched sources under `build/eco/`, and its layout from the routed base slice, routed under the held wiring of every untouched net |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock latencies of every level of both revisions into `build/handoff/base/` and `build/handoff/eco/`, described in [doc/integration.rst](doc/integration.rst) |
| `make signoff` | both revisions from a clean checkout to GDS, then the sign-off command on all five configurations, the own checks on both revisions and the ECO nets check (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make own-checks`, `make check-eco-nets` | scan shift, four-state reset run, link state across a reference reset, flat timing, SLVT share, clock tree and floorplan checks on the latest layouts (`REVISION=eco` for the ECO revision), and the comparison of the ECO slice's nets with the base's, which fails if a net that kept its pins was routed anew |
| `make bench`, `make early`, `make model` | the testbench of every level and the early constraint checks through the sign-off command, and the Murphi models of the protocols (outside CI, needs `rumur`) |

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts, OpenROAD,
Yosys, Verilator, KLayout, the flow's ASAP7 platform and the team's synthesis, place-and-route,
simulation and equivalence tools, whose versions and steps are in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAMs' simulation models in `rtl/models/` |
| `tb/`, `model/` | the top-level testbench, its reference model, and the protocol models in `model/murphi/` |
| `constraints/`, `flow/` | SDC by level and mode (`func`, `shift`), and the floorplan, pin, power grid, scan, placement, clock tree, routing, ECO and view scripts of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/`, `tests/` | own checks and their test cases |
| `doc/` | the [specification](doc/specification.rst), the [interface](doc/interface.rst) with the ports and registers, the design review, model checking and the [integration notes](doc/integration.rst) |
| `runs/` | the run table and the records of the runs that decided something |
