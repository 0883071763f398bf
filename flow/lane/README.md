# Lane partition flow

The lane partition `r2m_lane` is hardened once and placed eight times at the top. Its flow runs OpenROAD-flow-scripts through synthesis only, and then our own openroad stages, each of which reads the previous stage's database and writes its own under `build/lane/<stage>/`. A stage reruns when the content of any of its inputs changes (RTL, scripts, settings, SDC, tool versions), not when a date changes, so an edit to a comment in `floorplan.tcl` reruns the floorplan but stops there if the database comes out the same.

| Stage | Script | Writes |
|---|---|---|
| synth | ORFS with `flow/lane/config.mk` | `synth/r2m_lane.v`, `synth/synth_stat.txt` |
| floorplan | `flow/lane/floorplan.tcl` | outline, tracks, pins, edge keep-outs, taps |
| pdn | `flow/lane/pdn.tcl` | M1 and M2 rails, M5 straps as supply pins |
| scan | `flow/common/scan.tcl` | scan flops, two chains, scan enable tree, `scan/scan_chains.txt` |
| place | `flow/lane/place.tcl` | port buffers, global placement, `repair_design`, legal placement, `place/r2m_lane_placed.png` |
| cts | `flow/lane/cts.tcl` | both clock trees at one insertion delay, setup and hold repair |
| groute | `flow/lane/groute.tcl` | global routes, repair on their parasitics, fill |
| route | `flow/lane/route.tcl` | detailed routes, `route/r2m_lane.spef`, `route/drc.rpt`, `route/r2m_lane_routed.png` |
| eco | `flow/lane/eco.tcl` | repair on extracted parasitics, rerouting of the changed nets |
| hold_vt | `flow/lane/hold_vt.tcl`, `hold_vt_apply.tcl` | low- and super-low-Vt cells on paths under the hold margin swapped to their regular-Vt twins where setup allows, `hold_vt/swaps.txt`; no wire changes |
| final | `flow/lane/final.tcl` | `final/r2m_lane.odb`, `.def`, `.v`, `.spef` and `.gds` |
| abstract | `flow/common/abstract.tcl` | `abstract/r2m_lane.lef`, `r2m_lane_ss.lib`, `r2m_lane_ff.lib` |

Every stage from placement on writes `timing_summary.txt` (worst and total slack for each clock and corner), `setup.rpt`, `hold.rpt` and `electrical.rpt`, and from the clock tree on also `clock_summary.txt` (mean clock arrival at the registers) and `clock.rpt` (latency and skew).

Run from the project root:

    make -f mk/lane.mk lane-final        # routed, filled database and GDS
    make -f mk/lane.mk lane-abstract     # views for the top, from the final database
    make -f mk/lane.mk lane-check        # floorplan and scan targets on the placed database
    make -f mk/lane.mk lane-check-bad    # the same check must fail on a broken copy
    make -f mk/lane.mk lane-early        # signoff --early on the placed lane

`LANE_SDC` names the constraints for every stage and the abstract (default `constraints/r2m_lane_func_r2.sdc`). Every stage uses 4 threads.

## Synthesis

Flops map to `DFFHQNx1` only, because it is the one flop with a scan twin (`SDFHx1`). The platform resets `DONT_USE_CELLS`, so `mk/lane.mk` passes the list with `DFFHQx4` added on make's command line. Flat synthesis keeps each register's hierarchical name (for example `u_eject_buffer.g_entry[3].word_q[10]$_DFF_P_`), which the scan report and equivalence checks rely on. The SLVT share must stay under 28% of cells.

## Floorplan and power

The outline is fixed at RTL freeze, and its derivation from the synthesized area sits beside the numbers in `floorplan.tcl`. The core is 89.856 x 69.12 um inside a margin of 1.08 um, for a die of 92.016 x 71.28 um. Ring pins are on the north edge and every other pin on the south edge, all on M5. Each flit bit `b` has its ring input and output side by side on the north edge, and the four word bits that carry it (`eject_word[b]`, `[b+124]`, `inject_word[b]`, `[b+124]`) sit under it on the south edge, so the datapath runs in columns. Clocks, resets, scan and handshakes are in the middle of the south edge, and the configuration inputs at its east end.

A band of 2.16 um along each pin edge is held to half density during global placement, which leaves room for the pin escapes. The detailed placer cannot take these partial blockages, so `place.tcl` removes them after global placement, and the check measures the band instead.

The grid has no ring. The M5 straps run the full core height and are the lane's `VDD` and `VSS` pins, which the top reaches from above.

## Scan

Every flop becomes an `SDFHx1`. The scan flop has only `QN`, so each stage of a chain inverts, and a flush pattern comes out inverted after an odd number of flops.

| Chain | Clock | From | To |
|---|---|---|---|
| 0 | `clk_ring`, including the eject buffer entries behind their clock gates | `scan_in[0]` | `scan_out[0]` |
| 1 | `clk_mesh`, including the inject buffer entries behind their clock gates | `scan_in[1]` | `scan_out[1]` |

A flop's clock is found by walking its clock net back through buffers, inverters and clock gates to a root named in `settings.tcl`. The order comes from a plain global placement, as a serpentine through vertical strips that starts and ends at the south edge. A chain that holds two clocks changes between them through a `DLLx1` lockup latch, and a chain never ends on a synchronizer's first stage (`*first_q*`). Neither lane chain holds two clocks, so the lane has no lockup latch. `scan_out[j]` is driven through a buffer from the last flop, in place of the RTL's tie cell. `scan_en` reaches every `SE` through a tree of `BUFx4`, 24 loads a buffer, because `repair_design` alone built a chain of 25 buffers.

`scan/scan_chains.txt` lists each chain from `scan_in` to `scan_out` with the clock of every flop.

## Clock tree

Both trees are built in one `clock_tree_synthesis` call from LVT `BUFx4`, `BUFx8` and `BUFx12`, with a `BUFx12` root. The platform estimates clock wires at 51 ohm/um, but the tree runs on M4 and M5 at about 19, so the clock wires are estimated with M5's values.

The top brings both clocks to the lane over matched spines, so the lane must present the same insertion delay on both pins. After the tree is built, `cts.tcl` measures the mean clock arrival at each clock's registers at SS and puts buffers between the pin and the root of the earlier clock until it reaches the later one, or 200 ps if both are earlier. On the current netlist the tree gave 212 ps on `clk_ring` and 196 ps on `clk_mesh`, and one `BUFx4` in front of `clk_mesh` brought it to 217 ps. The padding is judged on placement estimates, and the routed lane came out at 198 ps and 213 ps, so the two clocks can drift apart by about 15 ps between the tree and the routes.

The SDC is then read a second time with `::clock_tree_built` set, so that the port budgets count from the mean clock arrival (through reference pins), and the stage repairs setup and then hold. Hold is repaired to zero here and to a margin of 2 ps at global route, where the wire estimates come closer to the routed ones.

The flow adds one exception of its own to every SDC it reads (`flow/common/constraints.tcl`). The SDC leaves `scan_en` free in the functional modes, so that the shift paths between scan flops get hold repair, but sign-off holds it constant in every mode. The flow therefore sets a false path from `scan_en`. Timed, those paths drew hold buffers into the enable tree, which then broke setup at the clock gates' `SE` pins.

## Routing

Signals use M2 to M5 and clocks M4 and M5, with a global routing adjustment of 0.25 on every layer. `groute.tcl` routes globally, repairs design rules, setup and hold on the global routes' parasitics, routes the changed nets again and then fills every row. Fill goes in ahead of detailed routing because the decap cells hold M1 shapes that wires routed earlier could come too close to. A gap takes fill of the threshold voltage beside it, so the fill list holds decaps and fillers of all three flavours. The taps stay where the floorplan put them.

Detailed routing takes most of the run, so `groute.tcl` writes its database and then refuses to go on when the worst setup slack is below -150 ps or the worst hold slack below -30 ps. Both floors are in `settings.tcl`. `route.tcl` routes in detail for up to 64 iterations, writes the database and only then extracts parasitics, because extraction drops the router's patches. The extracted SPEF is read into both corners, since the kit has one set of extraction rules. ASAP7 has no antenna rules, so there is no antenna repair.

## ECO

`eco.tcl` fixes what extraction shows on the routed database without running the earlier stages again. It reads the route stage's SPEF into both corners, removes the fill, repairs setup and then hold with the same margin, and inserts buffers in front of single pins where `repair_timing` leaves a hold miss because the driver also feeds a failing setup path. Cells that the repair left alone are locked during legalization, so that only new and resized cells move. Every net on a new, resized or moved cell loses its wires, and after an incremental global route, fill and detailed routing put them back. If detailed routing still stops on a routed pin without an access point (DRT-1231), the stage removes every signal wire, keeps the guides and routes the whole block again, which takes as long as the route stage. `make -f mk/lane.mk lane-final-run LANE_FINAL_INPUT=build/lane/route/r2m_lane.odb` makes the final database, GDS and reports from the routed database without the ECO, outside the stage stamps. Buffer removal, cloning and pin swaps are switched off in this stage, because they change nets of cells that keep their master.

## Final database and GDS

`final.tcl` checks that the cells cover every site of every row, connects the supplies, renames any net that shares its name with an instance (SPEF readers and Yosys both trip on those), and writes the database, the DEF and a netlist without taps and fill, before it extracts parasitics for the final timing reports. `mk/lane.mk` then streams the DEF to `final/r2m_lane.gds` with the flow's `def2stream.py` and a `klayout.lyt` made from the platform's template, which holds the layer map. The LEF paths in that file count from the DEF's folder, so it is written into `build/lane/final/` next to the DEF. The kit's cells stay instances of their own GDS cells.

## Abstract

The abstract comes from the final database. Each Liberty view is written in its own openroad session with one corner loaded, from the final SPEF and with clocks propagated, so the arcs carry the lane's clock insertion delay. With both corners loaded, the fast view gets the slow clock-to-output. The SDC is read with `set_driving_cell` switched off, because `write_timing_model` adds the clock port's driving cell to every arc.

## Check

`scripts/check_floorplan.tcl` holds a placed database and `settings.tcl` to `targets.tcl` and to the routing layers in `signoff/r2m_lane.limits.toml`. It checks utilization, cells inside the core, edge band density, pin sides and layers, macros and their orientation, supply and signal layers, that each chain runs from its `scan_in` to its `scan_out` in its own clocks, that every flop is on exactly one chain, and that every `SE` reaches `scan_en`. `tests/cases/lane_floorplan_bad.tcl` moves a ring pin to the east edge and drops one flop from chain 1, and `lane-check-bad` passes only if the check then fails on pins, chain 1 and completeness.
