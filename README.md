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

![placed top](doc/images/lfe_top_placed.png)

The placed top (run place-08): four slices on the south edge, the route map unit above
them, the top's own logic in the bands beside it.

## Targets and measured results

Figures name their run in [runs/](runs/README.rst) and come from commit 3092a07 or
earlier; the partitions are routed, the top is placed only.

| target | specification | measured | source |
|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +47.9 ps, route map unit +27.5 ps routed; top +23.1 ps placed | route-01 (sign-off slack check), place-08 |
| hold at FF | slack >= 0 | slice +6.5 ps, route map unit +6.2 ps routed; top not judged | route-01 |
| failover, one link, 1,024 cells, one alternate | at most 1,300 cycles | 1,066 cycles | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 245 to 288 ps, route map unit 188 to 222 ps | route-01 |
| skew inside a partition | at most 80 ps | slice 42.5 ps, route map unit 34.6 ps | route-01 |
| insertion and skew across the hierarchy | 595 ps, 100 ps | not measured (top not routed) | |
| SLVT share | at most 28% of cells | 0.5% of the whole design | `make check-vt` |
| starting utilization | slice 50%, route map unit 52% | 49.4%, 51.4% | place-08 |
| top channels | at most 12 um | 12.00, 12.00, 12.00, 11.85 um | place-08 |
| DRC after detailed routing | no violation | 0 in both partitions (router); decks not run | route-01 |
| static IR drop | 3% per rail (2% + 1%) | not run | |
| cells at synthesis (estimate) | slice 24,000, route map unit 19,000, top 10,000 | 21,223, 17,858, 6,984 | synthesis at 41b60f8 |


## Status

Closed: the specification, interface, design review and model checking (two Murphi
models, `make model`), the full RTL of every level with `INFLIGHT_DEPTH` at 20, the
testbench with its twelve runs and reference model, constraints by mode, synthesis of every
level, the placed design of every level within the period at the slow corner, and the
slice and route map unit routed to GDS with clean router DRC. Own checks (scan shift
through every chain, four-state reset check, SLVT share, clock insertion and skew, flat
timing, floorplan) are in `make own-checks`.

Open, each listed in [signoff/pending](signoff/pending) or below:

* Mutants: the top and the route map unit pass both draws, the slice catches 23 of the 30
  mutants drawn over its modules against 26 needed (pending row, survivors in
  [runs/mutants.rst](runs/mutants.rst)).
* The top is placed but not yet taken through the clock tree and routing, so the
  hierarchy's insertion, skew, flat timing and IR drop are not measured.
* The whole sign-off command has not been run on any level, and the ECO revision is not
  built. The design is not signed off.
* The slice synthesizes to 21,223 cells against the 24,000 planned. The plan's figure
  counts repair, scan and the bank-pin hold buffers, and the routed slice holds 29,175
  cells with fill left out. No logic was added to reach the estimate.


## Building

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lint, the function checks of every level, the slice through global placement with its floorplan and equivalence checks, early constraint checks of every level |
| `make lint` | Verilator lint of the whole RTL |
| `make synth` | synthesis of every level into `build/synth/` |
| `make place` | every level through placement into `build/flow/` |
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
