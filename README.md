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

![Top level after placement: eight lanes along the north edge, the SRAM row below](runs/top_placed.png)

The picture is the top after placement, with the lanes as abstracts (run
recorded in the run record *Top placement, first run with the lane abstracts*).

## Status

The design is **not signed off**. The RTL is not frozen. Both levels are
synthesized and placed at full size, the lane goes on through the clock tree
and global route, and no level has been through a whole `signoff run` yet.
Figures below come from the runs named in the table. The bench figures and the
lane's synthesis and placement come from commit bde12f3. The top's placement
ran on the RTL just before e9f4b37, which rewrote one line of the route table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane burst, two destinations, 2:1 | at least 1.0 flit per ring cycle | 1.0 | bench `+test=workload` |
| Mesh port rate, 2:1, four port-directions | at least 1.0 word per mesh cycle | 1.0 | bench `+test=workload` |
| Ring pass-through | at most 3 ring cycles | 2 | bench, every run |
| Credit return to the lane | at most 3 mesh cycles | 1 | bench `+test=workload` |
| One class on both ports, 4:1 | one word per mesh cycle per port | 1.0 in total (miss) | bench `+test=shared_class` |
| Lane cells (planned 22,000, ceiling 44,000) | | 13,870 at synthesis | run record *Synthesis, first run of each level* |
| Top's own cells (planned 17,000, ceiling 34,000) | | 28,368 at synthesis (over plan) | run record *Synthesis, first run of each level* |
| Top outline | 6:1, channels at most 10 um | 693.5 x 121.8 um (5.7:1, miss), channels 9.8 um | run record *Top placement, first run with the lane abstracts* |
| Lane utilization | 58% | 49.4% after placement, before the clock tree and repair | run record *Lane placement, first run on the RTL* |
| Lane setup, SS, after global route | 0 ps or better | +5.6 ps on clk_ring, +109 ps on clk_mesh | run record *Lane clock tree and global route* |
| Top setup, SS, after placement (ideal clocks) | within 5% of each period (project's aim) | -160 ps clk_ring, -203 ps clk_mesh (miss) | run record *Top placement, first run with the lane abstracts* |
| SLVT share | at most 28% of cells | 14.0% (lane), 13.9% (top) at synthesis | run record *Synthesis, first run of each level* |
| Scan shift through every lane chain | every flop on a chain | 2,980 and 2,307 flops shift a 256-bit-longer pattern | `make check-scan-shift` |
| No control output unknown after reset (Icarus) | none | none of 19 | `make check-four-state` |
| Lane insertion delay after global route, SS | both clocks equal, about 200 ps | 221.5 ps `clk_ring`, 227.7 ps `clk_mesh` | run record *Lane clock tree and global route* |
| Skew, IR drop, flat timing, crossing lists with slack | see the specification | not measured yet | |

What is open is listed in `signoff/pending` and in the table of *Run records*
(`runs/`).

## Using the repository

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3. `make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and mutants at both levels, the lane through placement with its floorplan and scan-shift checks, early sign-off of both levels, and the four-state simulation (about 8 minutes) |
| `make model` | the Murphi models of the credit protocol and the ring stop (about 3 minutes, not in CI) |
| `make -f mk/lane.mk lane-final` | the lane from RTL to a routed database and GDS |
| `make -f mk/top.mk top-place` | the top from RTL to placement on the lane's abstract |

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
