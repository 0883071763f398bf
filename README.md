# Selkirk-R2M

Selkirk-R2M is the ring-to-mesh gateway of a 64-core server processor, one per
eight-core cluster ring, in ASAP7. Eight hardened lane partitions (`r2m_lane`)
sit on the cluster ring, one per class and direction. Each ejects flits bound
for the mesh, packs them two to a 256-bit word and hands the words to the top
(`r2m_top`), which queues them in twelve 64x256 SRAMs and sends them on two
credit-based mesh ports. Words from the mesh go the other way. `clk_ring` runs
at 1.0 GHz, `clk_mesh` is divided from it at the clock root (2:1 in
`func_r2`, 4:1 in `func_r4`), and the APB port has its own `pclk`. The third
mode is `scan_shift` at 100 MHz.

![Top level after its fourth placement: eight lanes along the north edge, the SRAM row below](runs/top_placed_fourth.png)

The picture is the top after placement in its taller outline, with the lanes
as abstracts (run record *Top routing, third run: route-table copies and a
taller outline*). The routed lane is in `runs/lane_routed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit 3810899, and a
later RTL change needs a reason from a report, a review or a failing test.
One such change followed (commit f3a9eb8): each class pair now keeps its own
copy of the route table, because the second top run traced the largest user
of the die's middle to the table's 128-bit vector (run record *Top routing,
second run*, design review C1 to C6).

The lane has been through a whole `signoff run`, which ends SIGNOFF OPEN:
every check passes except the four items that fail on the shared-class run
(bench, coverage, mutants and gatesim), which stand in `signoff/pending`.

The top is placed and has its clock tree, but it is not routed. With the
route-table copies and an outline 5 um taller in each strip below the lanes
(838.62 by 139.86 um, still 6:1), global route of the placed top begins with
85,815 overflowed edges instead of 256,189. Rip-up rounds still level off at
about 15,000 over two sections near the centre, so the route does not
converge. With half of the crossbar's wires taken out of the same database,
the rip-up rounds do converge (4,096 after seven rounds), so the next change
of the plan is a crossbar of half the width at the ring rate. The clock tree now meets the specification's insertion delay and
skew on placement estimates (38.0 and 39.8 ps of spread). The top has no
detailed route, GDS or sign-off run, and flat timing ran only as a
development run on estimated wires of the second placement.

The lane's figures come from the run record *Lane, second run to GDS and its
sign-off* (flow at commit 3cdc05c, sign-off at 548743b); the bench figures
from that sign-off run. The top's figures come from the run record *Top
routing, third run: route-table copies and a taller outline* (RTL at
f3a9eb8, outline at 91cc152, clock-tree stage at 09f4acf), except the flat
development run, which is in the second run's record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane burst, two destinations, 2:1 | at least 1.0 flit per ring cycle | 1.0 | bench `+test=workload` |
| Mesh port rate, 2:1, four port-directions | at least 1.0 word per mesh cycle | 1.0 | bench `+test=workload` |
| Ring pass-through | at most 3 ring cycles | 2 | bench, every run |
| Credit return to the lane | at most 3 mesh cycles | 3 | bench `+test=workload` |
| One class on both ports, 4:1 | one word per mesh cycle per port | 1.0 in total (miss) | bench `+test=shared_class`; `make transit-drain` |
| Coverage, lines and branches | at least 90% | not measured by sign-off while the shared-class run fails (100% and 99.06% on a copy without it) | lane sign-off run |
| Lane cells (planned 22,000, ceiling 44,000) | | 13,783 at synthesis | lane sign-off run |
| Top's own cells (planned 17,000, ceiling 34,000) | | 30,060 at synthesis (over plan) | synthesis at commit f3a9eb8 |
| Lane sign-off, every mode, SS, TT and FF | no negative slack | setup +16.3 ps (SS), hold +1.3 ps (FF) | lane sign-off run |
| Lane IR drop (its share) | at most 1% | 0.11% VDD, 0.10% VSS | lane sign-off run |
| Lane DRC, LVS, routing | clean beside stock classes | clean | lane sign-off run |
| Lane utilization | 58% | 62% at sign-off (miss) | lane sign-off run, `scripts/utilization.tcl` |
| Outlines | 6:1, channels at most 10 um | lane 86.94 x 67.50 um, top 838.620 x 139.860 um (6.00:1), channels 9.83 um | specification, *Sizes and margins* |
| SLVT share | at most 28% of cells | 6.6% (lane at sign-off), 2.3% (top after its clock tree), 5.8% over the hierarchy (223,524 cells) | `scripts/vt_share.tcl` |
| Scan shift through every chain | every flop on a chain | lane 2,980 and 2,307 flops on the final database; top chains 16 to 19 pass on its third placement, the lanes' 32 ports through buffers alone | `make check-scan-shift`, `make check-scan-shift-top` |
| No control output unknown after reset (Icarus) | none | none of 19 | `make check-four-state` |
| Lane insertion delay, SS | both clocks equal | 198.6 ps `clk_ring`, 212.1 ps `clk_mesh` (mean) | lane sign-off run |
| Top setup, SS, after the clock tree | 0 ps or better | +23.7 ps `clk_ring`, +58.7 ps `clk_mesh` | top run record |
| Insertion delay through the hierarchy, SS | at most 595 ps `clk_ring`, 714 ps `clk_mesh` | latest sink 554.5 ps `clk_ring` (an SRAM), 579.7 ps `clk_mesh`, on placement estimates | top run record |
| Skew within each clock, registers and SRAMs | at most 100 ps | 38.0 ps `clk_ring`, 39.8 ps `clk_mesh` at SS, on placement estimates | top run record |
| Top global route | no overflow | 85,815 edges before rip-up; about 15,000 summed over tiles after rip-up, in two sections at x = 300 to 350 and 450 to 500 um (miss) | top run record |
| Top early sign-off (clock-tree database, taller outline) | pass | lock, placement, exceptions, constrained, sdc pass | `signoff run --early` |
| Flat timing, crossing lists with slack, channels measured on the routed top | see the specification | not run: the top is not routed. A development run on the global-route database (not a result) reads -31.1 ps setup at SS and -4.9 ps hold at FF inside the lanes in the functional modes, and -282.9 ps hold in scan_shift | `make -f mk/hierarchy.mk hierarchy-checks`, `hierarchy-dev` |

What is open is listed in `signoff/pending` and in the table of *Run records*
(`runs/`).

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3. `make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and mutants at both levels, the lane through placement with its floorplan and scan-shift checks, early sign-off of both levels, the four-state simulation and the hierarchy checks' bad inputs (about 6 minutes) |
| `make signoff` | every level to GDS and its sign-off run, the lane first |
| `make -f mk/lane.mk lane-abstract` | the lane from RTL to GDS, and its LEF and Liberty at SS, TT and FF |
| `make -f mk/top.mk top-final` | the top from RTL to GDS on the lane's abstract |
| `make -f mk/hierarchy.mk hierarchy-checks` | flat timing, insertion and skew, crossing lists, utilization, channels and SLVT share on both final databases |
| `make check-scan-shift-top` | scan shift through the top's own chains, and its lane ports |
| `make model` | the Murphi models of the credit protocol and the ring stop (about 3 minutes, not in CI) |
| `make transit-drain` | drain rate of one transit queue at 4:1 by queue organisation (the shared-class limit) |

CI runs `.ci/run`, which checks the tools and runs `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | top-level testbench, reference model, SRAM model, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/` | synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, timing, protocol models, design review |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | bad inputs that the project's own checks must reject |
