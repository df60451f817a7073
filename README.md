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

The routed top (run route-02): four slices on the south edge, the route map unit above
them, the top's own logic in the bands beside it.

## Targets and measured results

Figures come from run route-02 and the recorded sign-off runs signoff-01 (records in
[runs/](runs/README.rst)), on the layouts built from commit 8446294. The partitions'
layouts have not changed since commit f157754.

| target | specification | measured | source |
|---|---|---|---|
| fabric clock, setup at SS, 5% OCV | 941.18 ps, slack >= 0 | slice +47.9 ps, route map unit +27.5 ps, top +34.2 ps; flat across the hierarchy +4.4 ps | signoff-01 (slack check), `make flat-timing` |
| hold at FF | slack >= 0 | slice +6.5 ps, route map unit +6.2 ps, top +3.4 ps; flat +1.4 ps | signoff-01, `make flat-timing` |
| failover, one link, 1,024 cells, one alternate | at most 1,300 cycles | 1,066 cycles | bench `+test=workload` |
| insertion inside a partition | at most 350 ps | slice 240.7 to 280.3 ps, route map unit 177.8 to 211.8 ps | `make check-clock`, route-02 |
| insertion from the top's pin | at most 595 ps | 387.6 to 467.4 ps (`clk`), 90.9 to 95.5 ps (`ref_clk`) | `make check-clock`, route-02 |
| skew inside a partition, across the hierarchy | 80 ps, 100 ps | 39.6 and 34.0 ps, 79.8 ps | `make check-clock`, route-02 |
| SLVT share | at most 28% of cells | 0.6% of the slice, 0.0% elsewhere | `make check-vt`, route-02 |
| starting utilization | slice 50%, route map unit 52% | 49.4%, 51.4% | `make check-floorplan` |
| top channels | at most 12 um | 12.00, 12.00, 12.00, 11.85 um | `make check-floorplan` |
| static IR drop | 3% per rail, 2% in a partition | slice 0.52%, route map unit 0.37%, top 0.92% (1% share) | signoff-01 |
| DRC and LVS | no class of error beyond a stock block's | pass at every level | signoff-01 |
| coverage, lines and branches | at least 90% | slice 100/100%, route map unit 100/100%, top 99.5/99.4% | signoff-01 |
| mutants caught | at least 85% | slice 28 of 30, route map unit 28 of 30, top 29 of 30 | signoff-01 |
| cells at synthesis (estimate) | slice 24,000, route map unit 19,000, top 10,000 | 21,219, 17,854, 6,935 | signoff-01 |

Sign-off verdicts (signoff-01): `lfe_slice` SIGNOFF PASS, `lfe_route_map` SIGNOFF PASS,
`lfe_top` SIGNOFF FAIL on two misses, both listed in [signoff/pending](signoff/pending) (so a
run now ends OPEN). The top's run gave 27 checks passed, DRC, LVS, crossings, gate-level
simulation and the levels check among them.

## Status

RTL freeze is declared at commit 8446294. From there an RTL change needs a reason from
a report, a review or a failing test. The last change before it, to the reset
synchronizer's test bypass, came from the crossing check of the top's first sign-off
run.

Closed: the specification, interface, design review and model checking (`make model`),
the RTL of every level, the testbench with its twelve runs and reference model, the
constraints by mode, and every level routed to GDS with no DRC violation. The slice
and the route map unit give SIGNOFF PASS. The own checks of `make own-checks` (scan
shift through all 64 chains, the four-state reset run, flat timing in both modes at both
corners, SLVT share, clock insertion and skew across the hierarchy, floorplan) pass on
the routed layouts. Coverage runs in CI on every level.

Open:

* Top, electrical: eight pins over the 0.32 ns slew limit at the slow corner (worst
  0.3235 ns), the QM outputs `ret_cell[6]` of slices 1 to 3 and `ret_link[2]` of slice 0.
  The slice's output buffers sit 120 um of wire from their pins. A trial that moves them
  beside their pins cleared these pins but left 33 scan-enable pins of the top over, so
  it is not in the flow yet.
* Top, clock port skew: 47 of 289 port registers are more than 47.1 ps from the mean
  clock arrival, worst `u_ahb.phase_addr[9]` (52.2 ps early).
* The ECO revision is not built, so the design is not signed off.
* `make signoff` from a clean checkout (commit 6c758f6) rebuilt all three layouts
  byte for byte equal to those above, and its sign-off runs of the slice and the route
  map unit gave SIGNOFF PASS, the record check included. Its top run had not ended when this was written.
* The SRAM views are typical only, so every figure that crosses a bank is an estimate.
* Weak spots of the testbench: the slice's control draw of mutants is caught at exactly
  its 70% bar (six survivors in [runs/mutants.rst](runs/mutants.rst)), and three of the
  new directed cases rest on exact cycle offsets in the slice's pipeline.

## Building

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): lint, the function checks of every level with mutants and coverage, the slice through global placement with its floorplan and equivalence checks, early constraint checks of every level |
| `make lint` | Verilator lint of the whole RTL |
| `make synth` | synthesis of every level into `build/synth/` |
| `make place`, `make route` | every level through placement, or to GDS, into `build/flow/` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and clock arrivals of every level into `build/handoff/base/` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and the own checks |
| `make own-checks` | scan shift, four-state reset run, flat timing, SLVT share, clock tree and floorplan checks on the latest layouts |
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
