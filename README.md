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

![Top level routed in its tenth run: eight lanes along the north edge, the SRAM row below](runs/top_routed_tenth.png)

The picture is the top after detailed routing in its tenth run, before any
ECO, with the lanes as abstracts (run record *Lane outline for 58%, setup ECO
by threshold-voltage swaps, tenth run*). The routed lane is in
`runs/lane_routed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit 3810899, and a
later RTL change needs a reason from a report, a review or a failing test.
Five such changes followed:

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
  missed setup by up to 328 ps (run record *Top routing, fourth run*);
* each queue decodes its SRAM's enables and address from its own copies of
  the divider's phase, fed by `phase_last_next` alone and kept as an instance
  per queue (commits 64fa520, 125cded and 97ed3f5), because the eighth top
  run's worst setup path ran from the divider's phase to a transit SRAM's
  address (run records *Top global route with repair on the first route,
  eighth run* and *Top global route without overflow and detailed route,
  ninth run*);
* each mesh port's receive word has four clock gates, one for each 64 bits
  (commit 9bb365e), because the ninth run's hierarchy checks found its flops
  up to 89 ps after the top's other mesh registers, the worst of the 217.1 ps
  skew between the clocks (run record *Lane outline for 58%, setup ECO by
  threshold-voltage swaps, tenth run*).

A sixth change touches assertions alone: `grant_finds_head` and
`phase_copy_equal` now wait for a reset (commit 8e9ef56), because the lane's
gate-level runs start the top's RTL from random flops and both fired before
any reset.

**Outlines.** The lane is 92.016 x 71.28 um (6,558.9 um2, core 89.856 x
69.12 um), sized from the eighth run's 3,525.9 um2 of cells at sign-off for
58% utilization; the top follows from it at 861.408 x 143.640 um
(123,732.6 um2, 6:1). The derivation is in the specification, *Sizes and
margins*.

**Lane.** Rebuilt on the new outline in the tenth run, the lane has 56.9%
utilization at sign-off (3,536.0 of 6,210.8 um2), and its whole `signoff
run` (`--record`) ends SIGNOFF OPEN with 22 checks passed: setup +12.5 ps,
hold +2.6 ps, DRC, LVS, IR drop and routing clean. The four open items
(bench, coverage, mutants and gatesim) fail on the shared-class run alone.

**Top, tenth run.** The top was rebuilt on the new lane, with the
receive-word gates, transit SRAM clocks balanced against the ports' receive
registers, M9 supply pairs every 20 um and spine pieces of up to 55 um
(r10b; a first try, r10a, routed with the registers' clocks about 70 ps late
and was stopped). Global route had no overflow and detailed route left 5
spacing violations at SRAM corners, with setup -87.6 ps. After routing,
the ECO stage repairs slew and hold with buffers, the scan_shift ECO adds
hold cells, a new slew stage sizes and buffers on the extracted wires, and
two stages repair setup by threshold-voltage swaps alone, which keep every
wire (run record *ECO stages, slew stage and sign-off of the tenth top
run*). On the final database the top's whole sign-off run (`--record`)
ends SIGNOFF FAIL with 19 checks passed:

* setup and hold are met in every mode and corner (setup +10.3 ps at SS,
  hold +1.6 ps in scan_shift at FF), and IR drop passes on the new grid
  (VDD 1.82%, VSS 1.62%); slack, IR and record failed only because their
  pending rows had nothing left to cover, and the rows are removed;
* routing fails on 4 M3 spacing violations at the SRAMs' top edge;
* DRC passes on 261 of the die's 1,305 windows, and LVS passes;
* electrical is open on 12 pins over the slew limit at SS (2 at TT, worst
  339.5 ps), clocks on a clock slew of 125.4 ps at TT at `u_tq0`'s
  transit-source flops, whose leaf net spans the SRAM;
* bench, coverage, mutants and gatesim are open on the shared-class run
  alone, and levels on the lane's open report.

**Top, tenth run through the stage for the last violations (r10c).** A new
stage after the slew stage (`last`, commit f4ece52) sizes the pins still
over the slew limit, moves or copies the clock buffers that stand across an
SRAM from their registers, and routes again every net on the first tracks
around the SRAMs with those tracks closed while it routes (run record *ECO
stage for the last violations, tenth top run*). On its final database the
top's whole sign-off run (`--record`) ends SIGNOFF FAIL with 20 checks
passed:

* clocks now pass (no clock pin over 60 ps of slew at TT, against 41), and
  setup and hold are met in every mode and corner (setup +10.8 ps, hold
  +1.5 ps);
* routing, drc and lvs fail: the stage wrote its database after the
  extraction, which drops the router's patches, and sign-off found 38,666
  min-area and 8,891 corner-spacing markers, and 5 wires missing from the
  GDS. Commit d1b68ce writes the database first and moves the stage's hold
  round into a stage of its own (`last_hold`); neither has been run to
  sign-off, so the top's routing, drc and lvs are open on that run;
* electrical is open on 6 pins over the slew limit at SS (worst 323.4 ps),
  left by the hold round's delay cells;
* bench, coverage, mutants, gatesim and levels are open as before.

The hierarchy checks on the tenth run's databases miss flat setup by 33.4 ps (APB
configuration into lane 7), flat scan_shift hold by 1.2 ps, `clk_ring`
insertion (629.2 ps at `u_tq2`'s SRAM) and the skew targets; the top's scan
shift check passes. On r10c they give the same picture (flat setup
-33.5 ps, flat scan_shift hold -1.3 ps on 4 endpoints, `clk_ring`
insertion 629.2 ps, skew between the clocks 244.1 ps), and the top's scan
shift check passes.

The lane's figures come from the tenth run, on the RTL of commit 9bb365e
(the lane's own RTL is unchanged since commit 97ed3f5) and the flow of commit
07663d2. The top's figures come from the tenth run (r10b): the flow of
commit 6a4d962 to detailed route, the ECO stages of commit c408a5d and the
slew stage of commit a3a6427. A repair to 90% of the slew limit (commit
4ff44f4) left 58 pins over the limit once routed, against 12, and is
reverted. The r10c figures come from the slew stage of commit f4ece52 (the
same procedures, moved into `flow/top/slew_repair.tcl`, with the same
result), the `last` stage of commit f4ece52 and the swap and final stages
of commit c408a5d; the flow at the head of the repository (commit d1b68ce
and later) has not been run past the slew stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane burst, two destinations, 2:1 | at least 1.0 flit per ring cycle | 1.0 | bench `+test=workload` |
| Mesh port rate, 2:1, four port-directions | at least 1.0 word per mesh cycle | 1.0 | bench `+test=workload` |
| Ring pass-through | at most 3 ring cycles | 2 | bench, every run |
| Credit return to the lane | at most 3 mesh cycles | 1 | lane sign-off run, sixth top run |
| One class on both ports, 4:1 | one word per mesh cycle per port | 1.0 in total (miss) | bench `+test=shared_class`; `make transit-drain` |
| Coverage, lines and branches | at least 90% | not measured by sign-off while the shared-class run fails (100% and 99.06% on a copy without it) | lane sign-off run |
| Lane cells (planned 22,000, ceiling 44,000) | | 13,783 at synthesis | lane sign-off run |
| Top's own cells (planned 17,000, ceiling 34,000) | | 31,056 at synthesis (over plan) | synthesis at commit 4c63542 |
| Lane sign-off, every mode, SS, TT and FF | no negative slack | setup +12.5 ps (SS), hold +2.6 ps (FF) | lane sign-off run, tenth run |
| Lane IR drop (its share) | at most 1% | 0.10% (0.70 mV) | lane sign-off run, tenth run |
| Lane DRC, LVS, routing | clean beside stock classes | clean | lane sign-off run, tenth run |
| Lane utilization | 58% | 56.9% at sign-off, 3,536.0 of 6,210.8 um2 | `scripts/utilization.tcl` on the lane's final database, tenth run |
| Outlines | 6:1, channels at most 10 um | lane 92.016 x 71.28 um, top 861.408 x 143.640 um (6.00:1); channels 9.504 um between lanes in the floorplan (9.828 and 9.864 um measured on the ninth run's routed top) | specification, *Sizes and margins*; `scripts/channels.tcl`, ninth run |
| SLVT share | at most 28% of cells | 6.2% (lane at sign-off, tenth run), 15.1% (top's own, 52,312 cells), 8.1% over the hierarchy (245,464 cells) | `scripts/vt_share.tcl` in `hierarchy-checks`, tenth run's final databases |
| Scan shift through every chain | every flop on a chain | lane 2,980 and 2,307 flops on the tenth run's final database; top chains 16 to 19 (958, 2,380, 2,380 and 40 flops) pass on the tenth run's final database (r10b), the lanes' 32 ports through buffers alone | `make check-scan-shift SCAN_DB=build/lane/final/r2m_lane.odb`, `make check-scan-shift-top` |
| No control output unknown after reset (Icarus) | none | none of 19 | `make check-four-state` |
| Lane insertion delay, SS | both clocks equal | 197.2 ps `clk_ring`, 211.2 ps `clk_mesh` (mean at the registers) | lane final stage, tenth run (`build/lane/final/clock_summary.txt`) |
| Top setup and hold | no negative slack | setup +10.8 ps (SS), hold +1.5 ps, met in every mode and corner (r10c); r10b +10.3 ps and +1.6 ps; as routed -87.6 ps | top whole sign-off runs, tenth run (r10b and r10c) |
| Top clock slew | at most 60 ps (TT) | met (r10c); 125.4 ps at 41 pins on r10b | top whole sign-off runs, tenth run |
| Insertion delay through the hierarchy, SS | at most 595 ps `clk_ring`, 714 ps `clk_mesh` | 539.8 to 629.2 ps `clk_ring`, worst at `u_tq2`'s SRAM (miss); 582.3 to 712.6 ps `clk_mesh` | `hierarchy-checks`, tenth run's final databases |
| Skew within each clock and between them | at most 100 ps | 89.5 ps `clk_ring`, 130.3 ps `clk_mesh`, up to 244.2 ps between them at SS (miss) | `hierarchy-checks`, tenth run's final databases |
| Top hold in scan_shift | 0 ps or better | met in the top's sign-off run; -1.2 ps flat at FF (7 endpoints, lanes 5 and 6's eject words into their SRAMs) (miss) | sign-off run and `hierarchy-checks`, tenth run |
| Top global route and detailed route | no overflow, no violation | no overflow after 14 rip-up rounds and three repair rounds; 5 router violations after 24 passes (70 minutes), 4 after the ECO stages, all M3 spacing at the SRAMs' top edge; the last-violations stage's route left markers only against its temporary ring around the SRAMs (r10c), but wrote its database without the router's patches (miss) | run records of the tenth run |
| Top whole sign-off | SIGNOFF PASS | r10c: FAIL, 20 passed: routing, drc and lvs failed on a database written without the router's patches (fixed in commit d1b68ce, not run); electrical open (6 pins at SS); bench, coverage, mutants, gatesim and levels open on the shared-class run. r10b: FAIL, 19 passed, routing on 4 violations at the SRAMs' top edge | `signoff run signoff/r2m_top.toml --record`, tenth run (r10b with -j 4, r10c with -j 8) |
| Top IR drop (its share) | at most 2% per rail | VDD 1.82% (12.7 mV), VSS 1.62% (11.3 mV) with M9 pairs every 20 um | top whole sign-off run, tenth run (r10b) |
| Top drc | no marker beyond a stock block's | none, on 261 of 1,305 windows | top whole sign-off run, tenth run (r10b) |
| Flat timing and crossing lists | no negative slack | setup -33.4 ps (func_r2 and func_r4, SS, 21 endpoints, APB configuration into lane 7), hold +1.0 ps in func_r2 and func_r4; the crossing lists fail in scan_shift at FF only (7 pins, -1.2 ps) (miss) | `make -f mk/hierarchy.mk hierarchy-checks`, tenth run's final databases |

What is open is listed in `signoff/pending` and in the table of *Run records*
(`runs/`).

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3. `make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and mutants at both levels, the lane through placement with its floorplan and scan-shift checks, early sign-off of both levels, the four-state simulation, the SRAM-edge net reader's cases and the hierarchy checks' bad inputs (about 6 minutes) |
| `make signoff` | every level to GDS and its sign-off run, the lane first |
| `make -f mk/lane.mk lane-abstract` | the lane from RTL to GDS, and its LEF and Liberty at SS, TT and FF |
| `make -f mk/top.mk top-final` | the top from RTL to GDS on the lane's abstract, through the ECO, scan_shift ECO, slew, last-violations, hold and setup swap stages |
| `make -f mk/top.mk top-slew` | the top through the slew stage, which sizes and buffers on the extracted wires after the ECO stages |
| `make -f mk/top.mk top-last` | the top through the stage for the last violations (slew leftovers, clock buffers across an SRAM, nets on the first tracks around the SRAMs) |
| `make -f mk/top.mk top-last-hold` | the top through the hold round after it, which adds delay cells only where hold is negative |
| `make -f mk/top.mk top-setup` | the top through the setup swap stages (`setup_r2`, `setup_r4`) after the ECO stages |
| `make -f mk/top.mk top-groute GROUTE_REPAIR_ROUNDS=N` | the top to global route with N repair rounds after the first route (default 3) |
| `make -f mk/top.mk top-final ECO_HOLD_PERCENT=0` | the same, with no hold repair in the ECO stages (default 5% of the cells) |
| `make -f mk/top.mk top-final-run TOP_FINAL_INPUT=DB` | the final database and GDS from another stage's database, with no stamp |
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
