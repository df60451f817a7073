# Roanoke-LFE

Roanoke-LFE is the multicast link-failover engine of the fabric element chip. It keeps a 128-bit
residue mask for each of 4,096 queued multicast cells. When one of the 192 fabric links drops, it
takes that link's destinations out of every residue, splits them over up to eight alternate links
and returns one copy per alternate to the output queue manager, so that no destination receives a
cell twice. It is built on ASAP7 at 1.0625 GHz with 20 SRAM macros, as the slice (`lfe_slice`,
placed four times), the route map unit (`lfe_route_map`) and the top (`lfe_top`). In its ECO
revision a dequeue that hits the entry being swept clears its destinations from the read data,
and `make eco-route` applies this change to the routed base slice of run route-03.

<img src="doc/images/lfe_top_routed.png" alt="routed top" width="480">

The routed top of run route-06 (release 1.2), with the four slices on the south edge.

## Targets and measured results

Release 1.2 is commit 359d106. Its figures come from its release run signoff-06
([runs/signoff-06.rst](runs/signoff-06.rst)) and its own checks, unless the last column names
another run. Earlier releases' figures and the comparisons with them are in the run records.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +48.2 ps, route map unit +27.5 ps, top +46.1 ps, flat +9.5 ps | slice +41.0 ps, top +46.1 ps, flat +9.5 ps | sign-off slack check, `make flat-timing` |
| hold at FF | slack >= 0 | slice +7.1 ps, route map unit +6.2 ps, top +8.3 ps, flat +6.8 ps | slice +6.8 ps, top +7.1 ps, flat +6.8 ps | sign-off slack check, `make flat-timing` |
| `failover_cycles` (one link serving all 128 destinations, 1,024 cells, one alternate) | at most 1,300 cycles | 1,191 cycles (1,066 with four destinations on the link) | 1,191 cycles (1,066) | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 241.3 to 276.0 ps, route map unit 177.8 to 211.8 ps | slice 248.3 to 282.7 ps | `make check-clock` |
| insertion from the top's pin | at most 595 ps | 384.2 to 463.7 ps (`clk`), 95.0 to 100.3 ps (`ref_clk`) | 384.2 to 470.4 ps (`clk`) | `make check-clock` |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | slice 34.7 ps, route map unit 34.0 ps, hierarchy 79.5 ps | slice 34.4 ps, hierarchy 86.2 ps | `make check-clock` |
| port registers from the mean clock arrival | 5% of the period (47.1 ps) | slice 15.3 ps, route map unit 15.7 ps, top 27.5 ps | slice 16.8 ps, top 27.5 ps | sign-off clocks check |
| slew at SS | at most 320 ps | slice 241.3 ps, route map unit 183.0 ps, top 276.6 ps, no pin over | slice 284.4 ps, top 276.6 ps | sign-off electrical check |
| SLVT share | at most 28% of cells | slice 0.9%, whole design 0.7% | slice 0.9%, whole design 0.7% | `make check-vt` |
| ECO cells added plus moved | at most 250 | | 164 added, none moved | eco-04, `lfe_slice_eco` goals |
| ECO nets | only touched nets rerouted | | 422 nets differ, none of 27,707 held nets rerouted | eco-04, `make check-eco-nets` |
| top's slew, setup and wire-length buffers, hold buffers | | 2,173 and 1,154 | as the base | route-06 |
| top's instances without taps and fill, cell area | | 12,720 (12,715 standard cells and the five partitions), 1,978.5 um2 | as the base | route-06, signoff-06 |
| global routing edges over the reserve, top | | 1 | as the base | route-06 |
| static IR drop | 3% per rail, 2% in a partition, 1% share at the top | slice 0.52%, route map unit 0.37%, top 0.92% | slice 0.52%, top 0.92% | sign-off IR check |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | pass at every level | sign-off DRC and LVS checks |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.5/99.4% | slice 98.3/98.3%, top 99.0/98.9% | sign-off coverage check |
| mutants caught, all and control | at least 85%, control draw 70% | slice 28 of 30 and 17 of 20, route map unit 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | slice 28 of 30 and 17 of 20, top 30 of 30 and 20 of 20 | sign-off mutants check, [runs/mutants.rst](runs/mutants.rst) |
| whole design power, workload at TT | | 163.9 mW, of which the top's own cells take 2.7 mW | 164.7 mW | sign-off power check |

## Releases

A release is named by its commit and checked out by it (`git checkout 359d106`). Releases 1.1 and
1.2 were each signed off by one `make signoff SIGNOFF_FLAGS=--release` on a fresh clone.

| release | commit | release run | what changed |
|---|---|---|---|
| 1.0 | 0d05db4 | signoff-03 | Both revisions routed to GDS and given SIGNOFF PASS at all five configurations, by the sign-off command run in three steps on one fresh build. |
| 1.1 | a19f468 | signoff-05 | The ECO is routed under the held wiring of every untouched net (eco-04), its surviving mutants are caught, and the top is rebuilt without the router's crosstalk repair (route-04). |
| 1.2 | 359d106 | signoff-06 | The top alone, with the global route stage's surplus hold pads taken out (route-06). |

## Status

Closed:

* Release 1.2 is signed off. Its run rebuilt every layout byte for byte and gave SIGNOFF PASS at all five configurations, and the own checks of both revisions and the ECO nets check passed (signoff-06). Release 1.1 was signed off the same way (signoff-05).
* The RTL is frozen at commit 8446294, and a later change needs a reason from a report, a review or a failing test. The ECO lives only as patches in `eco/`, which make applies to a copy under `build/eco/`.
* The ECO reroutes only the nets that it touches, and the 19 nets isolated from their new loads keep at least 57.9 ps of setup and 25.9 ps of hold, with a worst slew of 154.6 ps, on sign-off's extraction (eco-04).
* The ECO revision's four surviving mutants that were not equivalent (slice 2, 10 and 107, top 10) are caught by checks in the ECO testbench patch (signoff-06, [runs/mutants.rst](runs/mutants.rst)).
* The top's repair buffers were traced to their causes and reduced to 2,173 slew, setup and wire-length buffers and 1,154 hold buffers (route-04, route-06).

Open:

* Flat setup is +9.5 ps in both revisions, no higher than release 1.1's, because its path lies inside the route map unit (`u_loads` to `u_select`), which the top's work does not touch (route-06, signoff-06).
* Top hold is +8.3 ps (+7.1 ps in the ECO revision), 0.5 ps below release 1.1's after the surplus hold pads were taken out, and still positive (route-06).
* The top keeps 1,154 hold buffers, 755 of them on the QM inputs from the clock tree stage, because the global route stage repairs on an estimate that differs from sign-off's by up to its 15 ps margin, and a hold repair on the routed database against sign-off's extraction is not built (route-05, route-06).
* One gcell edge of the top stays one track over the reserve in the channel above the slices, which the 143-bit plan broadcast fills. The planned repeater tree was judged and not built, since the broadcast already holds 5.2 buffers a bit and a tree would take no wire out of the channel (route-04, route-05, route-06).
* The base top's mutant 10 survives (29 of 30), as argued in [runs/mutants.rst](runs/mutants.rst). Its check is in the ECO testbench patch, since the base testbench is locked (signoff-06).
* The ECO adds no flop where the plan had two hit flags. Only one dequeue can hit a read in the slice as built, and its mask is still in P when the read enters R, so a flag would be a register with no function (specification, The ECO).
* The SRAM views are typical only, so every figure that crosses a bank is an estimate.
* DRC is judged by the kit's deck on a sample of windows (a fifth of each die) with the default seed. The router found no violation on the whole layouts (signoff-06).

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
