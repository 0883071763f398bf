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

![Top level after its fifth placement: eight lanes along the north edge, the SRAM row below](runs/top_placed_fifth.png)

The picture is the top after placement with the half-width crossbar, with the
lanes as abstracts (run record *Top routing, fourth run: half-width
crossbar*). The routed lane is in `runs/lane_routed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit 3810899, and a
later RTL change needs a reason from a report, a review or a failing test.
Three such changes followed:

* each class pair keeps its own copy of the route table (commit f3a9eb8),
  because the second top run traced the largest user of the die's middle to
  the table's 128-bit vector (run record *Top routing, second run*, design
  review C1 to C6);
* the crossbar carries each word in two 128-bit halves at the ring rate, with
  the grant decided a mesh cycle ahead (commit 44d09f7), because the third
  top run's global route levelled off at about 15,000 overflow and converged
  with half of the crossbar's bits taken out (run record *Top routing, third
  run*, design review X1 to X9);
* the taps and the route-table copies keep their own copies of the divider's
  phase, and core-register accesses take effect at mesh edges (commits
  15d2b5c and 4c63542), because the first placements of the new crossbar
  missed setup by up to 328 ps (run record *Top routing, fourth run*).

The lane has been through a whole `signoff run`, which ends SIGNOFF OPEN:
every check passes except the four items that fail on the shared-class run
(bench, coverage, mutants and gatesim), which stand in `signoff/pending`.

The top is placed, has its clock tree and its scan_shift hold repair, and
is globally routed with the half-width crossbar. Global route of the placed
top begins with 59,550 overflowed edges, against 85,815 with the full-width
crossbar, and the rip-up rounds fall to about 1,400 summed overflow after 13
rounds where the third run levelled off at about 15,000. The rounds take up
to four minutes each, so the flow stops after eight (5,053 edges left, in
the same two sections near the centre) and lets detailed routing start.
Detailed routing then left 23,694 violations after its first pass and 6,492
after its second (30 minutes a pass on 12 threads; the third run's first pass
left 983,738), and was stopped in its third pass when the session closed. The
top has no routed database, ECO, GDS or sign-off run yet, and flat timing ran
only as a development run on estimated wires of the second run's placement.

The lane's figures come from the run record *Lane, second run to GDS and its
sign-off* (flow at commit 3cdc05c, sign-off at 548743b); the bench figures
from the bench run at commit 4c63542. The top's figures come from the run
record *Top routing, fourth run: half-width crossbar* (RTL at 4c63542, flow
at bfd6f18, the stages run with the constraints of 4c63542), except the flat development run, which is in the second
run's record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane burst, two destinations, 2:1 | at least 1.0 flit per ring cycle | 1.0 | bench `+test=workload` |
| Mesh port rate, 2:1, four port-directions | at least 1.0 word per mesh cycle | 1.0 | bench `+test=workload` |
| Ring pass-through | at most 3 ring cycles | 2 | bench, every run |
| Credit return to the lane | at most 3 mesh cycles | 1 (3 in the lane's sign-off run, before the half-width crossbar) | bench at commit 4c63542 |
| One class on both ports, 4:1 | one word per mesh cycle per port | 1.0 in total (miss) | bench `+test=shared_class`; `make transit-drain` |
| Coverage, lines and branches | at least 90% | not measured by sign-off while the shared-class run fails (100% and 99.06% on a copy without it) | lane sign-off run |
| Lane cells (planned 22,000, ceiling 44,000) | | 13,783 at synthesis | lane sign-off run |
| Top's own cells (planned 17,000, ceiling 34,000) | | 31,056 at synthesis (over plan) | synthesis at commit 4c63542 |
| Lane sign-off, every mode, SS, TT and FF | no negative slack | setup +16.3 ps (SS), hold +1.3 ps (FF) | lane sign-off run |
| Lane IR drop (its share) | at most 1% | 0.11% VDD, 0.10% VSS | lane sign-off run |
| Lane DRC, LVS, routing | clean beside stock classes | clean | lane sign-off run |
| Lane utilization | 58% | 62% at sign-off (miss) | lane sign-off run, `scripts/utilization.tcl` |
| Outlines | 6:1, channels at most 10 um | lane 86.94 x 67.50 um, top 838.620 x 139.860 um (6.00:1), channels 9.83 um | specification, *Sizes and margins* |
| SLVT share | at most 28% of cells | 6.6% (lane at sign-off), 2.3% (top after its clock tree), 5.8% over the hierarchy (223,524 cells) | `scripts/vt_share.tcl` |
| Scan shift through every chain | every flop on a chain | lane 2,980 and 2,307 flops on the final database; top chains 16 to 19 (923, 2,380, 2,380 and 40 flops) pass on the fourth run's placement, the lanes' 32 ports through buffers alone | `make check-scan-shift`, `make check-scan-shift-top` |
| No control output unknown after reset (Icarus) | none | none of 19 | `make check-four-state` |
| Lane insertion delay, SS | both clocks equal | 198.6 ps `clk_ring`, 212.1 ps `clk_mesh` (mean) | lane sign-off run |
| Top setup, SS, after the clock tree | 0 ps or better | +7.6 ps `clk_ring`, -19.2 ps `clk_mesh` (core reset into the port registers, left to the ECO stage) | top run record, fourth run |
| Insertion delay through the hierarchy, SS | at most 595 ps `clk_ring`, 714 ps `clk_mesh` | latest sink 568.0 ps `clk_ring` (an SRAM), 589.6 ps `clk_mesh`, on placement estimates after the tree | top run record, fourth run |
| Skew within each clock, registers and SRAMs | at most 100 ps | 51.7 ps `clk_ring`, 51.2 ps `clk_mesh` at SS, on placement estimates after the tree | top run record, fourth run |
| Top hold in scan_shift, placement estimates | 0 ps or better | +2.5 ps SS, 0.0 ps FF after the scan_shift hold stage (2,033 buffers), from -35.2 and -25.9 ps | top run record, fourth run |
| Top global route | no overflow | 59,550 edges before rip-up (85,815 in the third run); 5,053 after eight rounds, in two sections at x = 300 to 350 and 450 to 500 um (miss) | top run record, fourth run |
| Top early sign-off (global-route database) | pass | lock, placement, constrained and sdc pass; exceptions failed on a multicycle that matched no path, which was then dropped, and passes on the synthesized netlist | `signoff run --early` |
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
