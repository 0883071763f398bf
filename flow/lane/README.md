# Lane partition flow

The lane partition `r2m_lane` is hardened once and placed eight times at the top. Its flow runs OpenROAD-flow-scripts through synthesis only, and then our own openroad stages, each of which reads the previous stage's database and writes its own under `build/lane/<stage>/`. A stage reruns when the content of any of its inputs changes (RTL, scripts, settings, SDC, tool versions), not when a date changes, so an edit to a comment in `floorplan.tcl` reruns the floorplan but stops there if the database comes out the same.

| Stage | Script | Writes |
|---|---|---|
| synth | ORFS with `flow/lane/config.mk` | `synth/r2m_lane.v`, `synth/synth_stat.txt` |
| floorplan | `flow/lane/floorplan.tcl` | outline, tracks, pins, edge keep-outs, taps |
| pdn | `flow/lane/pdn.tcl` | M1 and M2 rails, M5 straps as supply pins |
| scan | `flow/common/scan.tcl` | scan flops, two chains, scan enable tree, `scan/scan_chains.txt` |
| place | `flow/lane/place.tcl` | port buffers, global placement, `repair_design`, legal placement, reports and `place/r2m_lane_placed.png` |
| abstract | `flow/common/abstract.tcl` | `abstract/r2m_lane.lef`, `r2m_lane_ss.lib`, `r2m_lane_ff.lib` |

Run from the project root:

    make -f mk/lane.mk lane-place        # through placement
    make -f mk/lane.mk lane-abstract     # views for the top
    make -f mk/lane.mk lane-check        # floorplan and scan targets
    make -f mk/lane.mk lane-check-bad    # the same check must fail on a broken copy
    make -f mk/lane.mk lane-early        # signoff --early on the placed lane

`LANE_SDC` names the constraints for synthesis, placement and the abstract (default `constraints/r2m_lane_func_r2.sdc`). Every stage uses 4 threads.

## Synthesis

Flops map to `DFFHQNx1` only, because it is the one flop with a scan twin (`SDFHx1`). The platform resets `DONT_USE_CELLS`, so `mk/lane.mk` passes the list with `DFFHQx4` added on make's command line. Flat synthesis keeps each register's hierarchical name (for example `u_eject_buffer.g_entry[3].word_q[10]$_DFF_P_`), which the scan report and equivalence checks rely on. The SLVT share must stay under 28% of cells.

## Floorplan and power

The outline is fixed at RTL freeze, and its derivation from the synthesized area sits beside the numbers in `floorplan.tcl`. Ring pins are on the north edge and every other pin on the south edge, all on M5. Each flit bit `b` has its ring input and output side by side on the north edge, and the four word bits that carry it (`eject_word[b]`, `[b+124]`, `inject_word[b]`, `[b+124]`) sit under it on the south edge, so the datapath runs in columns. Clocks, resets, scan and handshakes are in the middle of the south edge, and the configuration inputs at its east end.

A band of 2.16 um along each pin edge is held to half density during global placement, which leaves room for the pin escapes. The detailed placer cannot take these partial blockages, so `place.tcl` removes them after global placement, and the check measures the band instead.

The grid has no ring. The M5 straps run the full core height and are the lane's `VDD` and `VSS` pins, which the top reaches from above.

## Scan

Every flop becomes an `SDFHx1`. The scan flop has only `QN`, so each stage of a chain inverts, and a flush pattern comes out inverted after an odd number of flops.

| Chain | Clock | From | To |
|---|---|---|---|
| 0 | `clk_ring`, including the eject buffer entries behind their clock gates | `scan_in[0]` | `scan_out[0]` |
| 1 | `clk_mesh`, including the inject buffer entries behind their clock gates | `scan_in[1]` | `scan_out[1]` |

A flop's clock is found by walking its clock net back through buffers, inverters and clock gates to a root named in `settings.tcl`. The order comes from a plain global placement, as a serpentine through vertical strips that starts and ends at the south edge. A chain that holds two clocks changes between them through a `DLLx1` lockup latch, and a chain never ends on a synchronizer's first stage (`*first_q*`). `scan_out[j]` is driven through a buffer from the last flop, in place of the RTL's tie cell. `scan_en` reaches every `SE` through a tree of `BUFx4`, 24 loads a buffer, because `repair_design` alone built a chain of 25 buffers.

`scan/scan_chains.txt` lists each chain from `scan_in` to `scan_out` with the clock of every flop.

## Abstract

Each Liberty view is written in its own openroad session with one corner loaded. With both corners loaded, the fast view gets the slow clock-to-output. The SDC is read with `set_driving_cell` switched off, because `write_timing_model` adds the clock port's driving cell to every arc. The views come from the placed database with ideal clocks until the clock tree stage is in.

## Check

`scripts/check_floorplan.tcl` holds a placed database and `settings.tcl` to `targets.tcl` and to the routing layers in `signoff/r2m_lane.limits.toml`. It checks utilization, cells inside the core, edge band density, pin sides and layers, macros and their orientation, supply and signal layers, that each chain runs from its `scan_in` to its `scan_out` in its own clocks, that every flop is on exactly one chain, and that every `SE` reaches `scan_en`. `tests/cases/lane_floorplan_bad.tcl` moves a ring pin to the east edge and drops one flop from chain 1, and `lane-check-bad` passes only if the check then fails on pins, chain 1 and completeness.
