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

![Top level placed in its fifteenth run: eight lanes along the north edge, the SRAM row below, each transit queue's wider column beside its SRAM](runs/top_placed_fifteenth.png)

The picture is the top after placement in its fifteenth run, on the current
RTL (run record *Wider transit columns, fifteenth top run*). The last routed top is the tenth run's
(`runs/top_routed_tenth.png`), and the lane routed on the current RTL is
in `runs/lane_final_kept_credit.png`.

## Status

The design is **not signed off**. The lane, rebuilt on the current RTL, is
signed off: its whole sign-off run ends SIGNOFF PASS. The top has been rebuilt on
the transit-list RTL to global route in its eleventh and twelfth runs, and on
the current RTL in its fourteenth and fifteenth runs. The fifteenth run's
global route, on wider transit columns, ends without overflow after 8
rip-up rounds with setup +15.5 ps and hold +15.1 ps on its wires;
its detailed route, at 12 threads, fell from 47,538 violations after the
first pass to 8,793 after the fifth and was stopped in the sixth: the two
middle transit columns are short of tracks on every layer, which a global
route that keeps all of M6's tracks does not see (see the fifteenth run
below). The top has not been routed to the end, through its ECO
stages or signed off on the current RTL. The last whole
sign-off run of the top (r10c, tenth run) ended SIGNOFF FAIL; its figures
stay in the table below where no later run replaces them, each marked with
its run.

The RTL was frozen at commit 3810899, and a later RTL change needs a reason
from a report, a review or a failing test. These changes followed:

* each class pair keeps its own copy of the route table (commit f3a9eb8),
  because the second top run traced the largest user of the die's middle to
  the table's 128-bit vector (run record *Top routing, second run*, design
  review C1 to C6);
* the crossbar carries each word in two 128-bit halves at the ring rate, with
  the grant decided a mesh cycle ahead (commit 44d09f7), because the third
  top run's global route levelled off at about 15,000 overflow (run record
  *Top routing, third run*, design review X1 to X9);
* the taps, the route-table copies and every queue keep their own copies of
  the divider's phase, and core-register accesses take effect at mesh edges
  (commits 15d2b5c, 4c63542, 64fa520, 125cded and 97ed3f5), because of setup
  misses from the divider's phase in the fourth and eighth top runs;
* each mesh port's receive word has four clock gates (commit 9bb365e),
  because the ninth run's hierarchy checks found its flops up to 89 ps after
  the top's other mesh registers;
* each transit queue keeps one linked list per lane in its SRAM, with a
  staging register, two reads per mesh cycle at 4:1, credits owed two at a
  time and the status register `TRANSIT_EMPTY` (commits 837815b to 134a356),
  because the shared-class run reached 1.0 word per mesh cycle at 4:1 against
  at least 1.9 (design review R1a, L1, L2 and L5); the append then moved one
  mesh cycle after the write, the ratio got a copy beside each queue and
  `TRANSIT_EMPTY` a register at the APB block (commits 2ae4085, c5c2e66 and
  450d8f6), because the first placements of the lists missed setup by up to
  228.5 ps (design review L6, run record *Transit lists, lane copies and
  west-edge scan ports, eleventh top run*);
* each lane takes its configuration and ring reset from a copy beside it
  (commit d7738d7), because the tenth run's flat setup missed by 33.5 ps from
  the APB registers into lane 7 and by 18.6 ps from the core reset into
  lane 0 (design review H1);
* the lanes' scan ports are back on the west edge, each lane chain with a
  head and a tail flop beside its ports on the chain's own clock, and every
  SRAM is disabled while `scan_en` is high (commits d7738d7, c1b9556 and
  713cdc8), because of design review P1, L3 and L4.

* each stop keeps one queue credit and one ratio-buffer entry for its marked
  flit and lets other flits open words with the rest, and power-on leaves
  the divider's ratio and phase and the configuration alone until the first
  mesh edge of the core reset (commit 309540a), because a lane on a ring of
  42 or 62 cycles fell to 0.22 to 0.38 flits per ring cycle while a mark was
  outstanding (bench `refusals`), and a power-on of a block running at 4:1
  moved its ratio while a router could still take a word (bench `ratio`,
  design review M1 to M8).

* each class pair's route-table copy makes the six lookups of its pair and
  sends each queue two bits for a lookup, and is placed with its transit
  queue's lists (commit 6c8f87f), because the 128-bit
  table crossed the SRAMs between the copy and its three queues, 130 to 200
  nets over each SRAM (twelfth run, design review Q1 to Q4); on the
  fourteenth placement the nets across `u_tq1` fall from 1,531 to 1,401
  and across `u_eq4` from 1,580 to 1,381.

Assertion-only changes: `grant_finds_head`, `phase_copy_equal` (commit
8e9ef56) and `ratio_copy_equal` (commit bd1e570) wait for a reset, because
gate-level runs start the top's RTL from random flops. The checks that rely
on the divided clock are off while `scan_en` is high (commits 309540a and
a4f8f34), because `write_between_mesh_edges` and
`staging_between_mesh_edges` fired in scan shift (bench `sync_and_links`).

**Function.** Every bench run passes at both levels, the shared-class run
included (2.000 words per mesh cycle at 4:1, 1.000 at 2:1), and so does a
lane on a closed ring of 42 or 62 cycles with a mark outstanding (0.500
flits per ring cycle at both ratios). The Murphi models (`make model`, 17
runs, commit 6aebb47) find no error in their passing runs and stop as
expected on each of their eight faulty variants. In the ring stop's
starvation run the tracked flit is refused at most six times, and without
the credit and entry kept for the marked flit it is refused without end.
Coverage and mutants run in CI.

**Lane.** The lane was rebuilt from synthesis on the current RTL (commit
309540a, flow of commit 6dbf781; run record *Lane rebuilt for the kept
credit*). Its first ECO attempt stopped at 628 router violations, so the ECO
now reroutes every signal net from a fresh global route when most nets would
lose their wires anyway, and the second attempt ended clean. The first whole
sign-off run also failed its gate-level runs from one random start, on a
queue assertion that took a one-cycle release for a reset (fixed in commit
e87a18c, assertions only). The second whole sign-off run passed every check
but `slack`: hold missed by 2.6 ps at FF on the `eject_credit` port into
`u_credit.credit_q`, which the ECO's hold repair could not meet within its
setup margin. A scripted stage after the ECO (`flow/lane/hold_vt.tcl`) now
swaps low- and super-low-Vt cells on paths under the hold margin to their
regular-Vt twins, which keep every wire, and the whole sign-off run
(`--record`) ends **SIGNOFF PASS**, 27 passed, with setup +2.6 ps at SS and
hold +3.4 ps at FF. Coverage is 100% of lines and 98.7% of branches, and all
50 mutants are caught.

**Top, eleventh run.** The top was rebuilt from synthesis on the changed RTL
(commit d1e7fae): 54,042 cells of its own at synthesis. With ideal clocks the
placement meets `clk_mesh` and misses `clk_ring` only on the `div_sync` port
paths (-85.6 ps), which follow the tree. The clock-tree stage leaves setup at
-3.5 ps and hold at -1.0 ps, and the top's scan shift check passes on the
placed database through every lane chain's head and tail flops. Its global
route did not end: it was stopped after 22 of 40 rip-up rounds (run record
*Transit lists, lane copies and west-edge scan ports, eleventh top run*).

**Top, twelfth run.** The eleventh run's route overflowed most at both ends
of the transit queues' columns, where their registers had gathered in the
strips. Each queue's registers now spread over its SRAM's height beside the
pins, and each transit queue's list registers take a band of their own west
of its word registers (commit 82a655c; left free, they drifted up to 220 um
toward the ports). Placement and the clock tree then meet setup (+18.6 ps
after the tree, hold -2.6 ps at FF), and global route ends without overflow,
but only after 30 rip-up rounds, whose detours take setup to -341.0 ps and
hold to -117.6 ps on the route's wires. About 1,530 nets cross each of the
middle SRAMs, where the row offers about 1,900 tracks near the SRAMs: the
transit lists and their route lookups added wires where the crossbar, both
ports' receive words and the route copies already crossed. Giving the worst
paths' nets preference in the router did not help. Traced to their sources,
the largest groups of crossing nets are the 128-bit route vectors, each
transit queue's head word for the lane beyond its own SRAM, and both ports'
receive words. The next step is a change to the plan from that count (the
route lookup done beside the route copies, so that two bits per port reach a
transit queue; no head word across its own SRAM), with its design review. Detailed routing, the ECO stages, the top's sign-off run and the
hierarchy checks on final databases have not been run on this RTL (run
record *Queue columns spread over the SRAM height, twelfth top run*).

**Top, thirteenth run.** The top was rebuilt from synthesis through the
clock tree on the current RTL, on the lane views of the lane's first ECO
attempt: 53,725 cells of its own, setup -5.0 ps and hold -2.6 ps (FF) after
the tree. It stopped there, because its global route would repeat the
twelfth run's (run record *Kept credit and power-on at the first mesh edge,
thirteenth top run*).

**Top, fourteenth run.** Each class pair's route-table copy now makes the
lookups of its three queues, and its flops are held with the transit queue's
lists. The table's vectors left every SRAM, but the 10 um list bands filled
to 76% to 92%, and the global route needed 37 rip-up rounds and ended with
setup at -511.3 ps and hold at -378.6 ps on its wires (run record *Route
lookups at the table copies, fourteenth top run*, design review Q1 to Q4).

**Top, fifteenth run.** The west lane's ejection SRAM of each pair stands
18.6 um further west, so each transit queue's column widens from 31 to
49.6 um, and the list band's cells are spread over its width; the top's
clock buffers are super-low-Vt; and global route weighs the layers'
resistance, because the fourteenth run's worst path ran 250 um on M2. Setup
after the tree is +20.2 ps (-27.4 ps before), and global route ends without
overflow after 8 rounds (37 before), at setup -58.7 ps and hold -17.8 ps
before repair (-511.3 and -378.6 ps before) and +15.5 and +15.1 ps after
its repair rounds. Its detailed route left 47,538 violations after the
first pass and 8,793 after the fifth (1,190 of them M6 shorts), falling by
a fifth a pass, and was stopped in the sixth. The global route's guides
put 684 mm of M6 below the lanes, at or near M6's track count over the
SRAM row, and 15 mm over the lanes, whose M6 is free; the global route keeps
all of M6's tracks, so it sees no overflow where the detailed router cannot
place every wire. After the second pass 71% of the violations lay in the
stretch of `u_tq1`'s and `u_tq2`'s columns, on M2 to M7 alike. A lane with super-low-Vt clock buffers
cut the lane's own insertion from 212.5 to 189.4 ps but missed hold by
1.2 ps at FF on the `eject_credit` port path, so it was not adopted (run
record *Wider transit columns, fifteenth top run*).

**Weaknesses.** These are known and not closed:

* the bench's scan check masks the outputs during shift and has not run on a
  top netlist;
* the queue assertions switched off by `scan_en` stay on in capture
  (`test_mode` high, `scan_en` low), which is not a mode of the block, and
  restart after the next core reset rather than the next power-on (design
  review M7);
* the rate check of a lane with a mark outstanding at 2:1 sets `PACK_WAIT`
  to 0, because with the reset value a refusal shifts three interleaved
  destinations so that most flits pair and none is refused;
* two top mutants survive. One inverts the clock pin of an inject-buffer
  clock gate, which no zero-delay RTL or bench run can see. The other
  inverts `mark_timer_q[7]` in one stop, and it is equivalent to the RTL:
  read through the inverted bit the timer still reaches 253 in the same
  cycle, so the mark lapses exactly as specified. `make
  check-mark-timer-mutant` proves this by k-induction on a copy of the
  stop's mark block beside the mutated one (a hand copy, not the RTL file
  itself), and fails on the same pair with a wrong expiry. The bench's
  `refusals` run now times every lane's lapse on the ring (256 cycles after
  the marked flit's last refused pass) and fails on a timer one cycle early
  or late.

**Clock trees.** Insertion and the skew between the clocks are not met. On
the fifteenth run's tree, with super-low-Vt buffers, the development
estimate gives `clk_ring` insertion of 556.5 to 621.1 ps (limit 595), of
which about 212 ps is the lane's own tree, and 138.4 ps between the clocks
at the worst crossing pair. Two
matched-spine designs were tried at the clock-tree stage. The second
(BUFx16f every 170 um of M6 under a wide rule) is in the flow and left the
worst crossing pairs at 103.1 and 107.1 ps on the stage's own wire model
(limit 100) and 171.6 and 177.6 ps on the hierarchy checks' development
estimate, whose signal-layer wire figure reads the spines slower. A shared
spine with the divider's gate at each lane column was reviewed and not
adopted, because crossings between columns keep the old skew (design review
S1 to S9). Neither tree has been routed. On the twelfth run's placement
the same tree gives skew of 75.1 and 78.3 ps within the clocks and up to
162.2 ps between them on the development estimate.

The lane's figures below come from its whole sign-off run on the current RTL
(RTL of commit 309540a, flow of the commit that adds `flow/lane/hold_vt.tcl`). The bench figures come from
commit 3557359. The top's figures come from the fifteenth run (RTL of commit
6c8f87f, flow of commit 3e4a4d1, floorplan to global route, detailed route stopped in its sixth pass), the fourteenth run (flow
of commit 6c8f87f, to global route), the thirteenth run (RTL before the route
lookups, through the clock tree), the twelfth run (RTL of commit d1e7fae, placement of
commit 82a655c) or the eleventh run (flow and RTL of commit d1e7fae, clock
stage of commit 5760c5c) where the row names it, and otherwise from the
tenth run (r10b and r10c), on the RTL and flow of their run records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane burst, two destinations, 2:1 | at least 1.0 flit per ring cycle | 1.0 | bench `+test=workload` |
| Mesh port rate, 2:1, four port-directions | at least 1.0 word per mesh cycle | 1.0 | bench `+test=workload` |
| Ring pass-through | at most 3 ring cycles | 2 | bench, every run |
| Credit return to the lane | at most 3 mesh cycles | 1 | bench |
| Lane on a closed ring of 42 or 62 cycles with a mark outstanding, 2:1 (three destinations) and 4:1 (two) | at least 0.5 flit per ring cycle | 0.500 at both ratios | bench `+test=refusals` |
| One class on both ports, 4:1 | at least 1.9 words per mesh cycle | 2.000 | bench `+test=shared_class` |
| Coverage, lines and branches | at least 90% | top 100% and 99.7%, lane 100% and 98.7% | `make check-function-top` and `check-function-lane`, commit 3557359 |
| Mutants caught | signoff's threshold | top 29 of 30 and 19 of 20 control (two survivors, see Weaknesses), lane 30 of 30 and 20 of 20 | `make check-function-top` and `check-function-lane`, commit 3557359 |
| Lane cells (planned 22,000, ceiling 44,000) | | 13,829 at synthesis | lane run *Lane rebuilt for the kept credit* |
| Top's own cells (ceiling 56,736) | | 54,306 at synthesis | fourteenth run |
| Lane sign-off, every mode, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS; setup +2.6 ps (SS), hold +3.4 ps (FF) | `signoff run signoff/r2m_lane.toml --record`, current RTL |
| Lane utilization | 58% | 57.0% at sign-off, 3,541.9 of 6,210.8 um2 | lane sign-off run, current RTL (cell area over core area) |
| Outlines | 6:1, channels at most 10 um | lane 92.016 x 71.28 um, top 861.408 x 143.640 um (6.00:1); channels 9.504 um | specification, *Sizes and margins* |
| SLVT share | at most 28% of cells | 8.1% over the hierarchy | `hierarchy-checks`, tenth run |
| Scan shift through every chain | every flop on a chain | lane 2,980 and 2,307 flops; top chains 16 to 19 pass on the tenth run; the lane chains' head and tail flops not yet checked on a top netlist | `make check-scan-shift`, `make check-scan-shift-top` |
| No control output unknown after reset (Icarus) | none | none of 19 | `make check-four-state` |
| Every instance port connected in the RTL | none left out | none in either design | `make check-port-connections` |
| Top placement, SS, ideal clocks | | clk_ring -63.7 ps on `div_sync` port paths, clk_mesh met | fifteenth run (-81.8 and -16.3 ps in the fourteenth) |
| Top clock-tree stage | | setup +20.2 ps, hold -1.6 ps (FF) | fifteenth run (-27.4 ps and -0.3 ps in the fourteenth, +18.6 ps and -2.6 ps in the twelfth) |
| Top global route | no overflow, timing nearly met | no overflow after 8 rip-up rounds; setup -58.7 ps and hold -17.8 ps before repair, +15.5 ps and +15.1 ps after its repair rounds | fifteenth run (37 rounds and -511.3 ps before repair in the fourteenth) |
| Top detailed route | clean | 47,538 violations after the first pass, 8,793 after the fifth (M6 shorts 5,383, then 1,190); stopped in the sixth pass, not finished | fifteenth run, 12 threads (first try at 7 threads stopped in its second pass) |
| Top setup and hold at sign-off | no negative slack | setup +10.8 ps, hold +1.5 ps (r10c, tenth run) | top whole sign-off run, tenth run |
| Insertion delay through the hierarchy, SS | at most 595 ps `clk_ring`, 714 ps `clk_mesh` | 556.5 to 621.1 ps `clk_ring` (miss), 568.1 to 645.6 ps `clk_mesh` | `hierarchy-dev`, fifteenth run's clock-tree database (estimated wires; 612.1 to 693.6 ps in the fourteenth); 629.2 ps on the tenth run's final databases |
| Skew within each clock and between them | at most 100 ps | 64.5 ps `clk_ring`, 77.5 ps `clk_mesh`, up to 138.4 ps between them (miss) | `hierarchy-dev`, fifteenth run (estimated wires; 172.6 ps between them in the fourteenth); 244.1 ps between the clocks on the tenth run |
| Top routing, drc and lvs | clean | failed on r10c (database written without the router's patches, fixed since); clean on r10b apart from 4 router violations at the SRAMs' top edges; the SRAM ring is now closed in every routing stage, not yet routed | tenth run |
| Top electrical | no pin over the slew limit | 6 pins at SS on r10c; the last stage now repairs slew on its own wires, not yet run | tenth run |
| Top IR drop (its share) | at most 2% per rail | VDD 1.82%, VSS 1.62% | tenth run (r10b) |
| Flat timing and crossing lists | no negative slack | setup -25.1 ps (func_r2) and -25.3 ps (func_r4) at SS (lane 7's scan head flop at the west edge into the lane), hold -30.5 ps at SS and -45.9 ps at FF, both before the scan-hold stage and global-route repair (miss); on the tenth run's final databases setup -33.4 ps | `hierarchy-dev`, fifteenth run's clock-tree database (estimated wires) |

What is open is listed in `signoff/pending` and in the table of *Run records*
(`runs/`).

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3. `make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, mutants and coverage at both levels, the lane through placement with its floorplan and scan-shift checks, early sign-off of both levels, the four-state simulation, the port-connection check of both designs' RTL, the proof that the surviving timer mutant is equivalent, the SRAM-edge net reader's cases and the hierarchy checks' bad inputs |
| `make signoff` | every level to GDS and its sign-off run, the lane first, then the top's scan shift check, the hierarchy checks and `make handoff` |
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
| `make model` | the Murphi models of the credit protocol, the ring stop and the transit lists (17 runs, about 27 minutes, not in CI) |
| `make transit-drain` | drain rate of one transit queue at 4:1 by queue organisation (the shared-class limit) |

CI runs `.ci/run`, which checks the tools and runs `make test`.

### Hand-off views

`make handoff` builds every view for chip integration from the final
databases into `build/handoff/`, with a manifest of file, size and sha256.
Each missing input stops it with the file named.

| Hand-off view | Command |
|---|---|
| All views below and `build/handoff/manifest.csv` | `make handoff` (last step of `make signoff`) |
| Lane abstract: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, OpenDB, SDC per mode, chain report | `make handoff-lane` (needs `make -f mk/lane.mk lane-final lane-abstract`) |
| Top: GDS with the lanes merged, netlist, SPEF, OpenDB, SDC per mode, chain report | `make handoff-top` (needs `make -f mk/top.mk top-final`) |
| Constraint sets as signed off and `exceptions.csv` | `make handoff-constraints` |
| Crossing lists and group summaries per mode, across the hierarchy at SS and FF | `make handoff-crossings` |
| Manifest (file, size, sha256) | `make handoff-manifest` |
| Bad inputs the hand-off must refuse | `make handoff-bad` |

The lane's views and the constraint sets were last built from the lane of
commit 762c8b6, before the current RTL, and have not been built from the
current lane. The top's views and the crossing lists have not been built,
because the top has no final database on the current RTL.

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
