Lane, second run to GDS and its sign-off
========================================

The first routed lane (record *Lane routing, first run to GDS*) failed
sign-off on 1.9 ps of setup and 8.3 ps of hold at ``eject_credit`` and on
55 ps of hold in ``scan_shift``. This run took the lane from synthesis to GDS
with three changes and ran the whole sign-off on the result::

    make -f mk/lane.mk lane-abstract
    signoff run signoff/r2m_lane.toml -j 8 --record --out build/signoff/r2m_lane_run2

The flow ran at 8 threads on commit 3cdc05c. The stages took 49 s (synthesis),
113 s (place), 179 s (cts), 712 s (groute), 1,873 s (route), 2,860 s (eco),
70 s (final) and 75 s (the three Liberty views and the LEF).

Changes
-------

* ``r2m_credit`` takes ``eject_credit`` into one flop, ``credit_q``, and
  counts from there. The port had fed the count as well, so its hold buffers
  for FF ate the setup window at SS. The credit now reaches the counter one
  ring cycle later, and ``credit_return_cycles`` reads 3 at 2:1 (limit 3).
* The port's ``-min`` input delay is 15 ps, half the clock-to-output of the
  top's credit flop at FF. With a zero ``-min`` the new flop still missed hold
  by 13.4 ps at global route with 2.5 ps of setup left, because the 60 ps
  allowance between the spines and the lane's own trees, which trade 57 ps
  between SS and FF on this path, left no window between the two.
* In ``scan_shift`` each input counts from the clock that launches it at the
  top, so the 60 ps allowance no longer falls on ``inject_word`` into its own
  ``clk_mesh`` flops.
* The flow repairs setup to 20 ps and hold to 6 ps (from 10 and 2). A first
  try at 15 ps of hold margin asked for a buffer on nearly every scan path
  and stopped on ``RSZ-0060`` after 6,021 buffers. Six ps is the 4 to 6 ps by
  which flat timing is known to read a block's hold worse than the block alone.

Results by stage
----------------

Slack in ps for ``func_r2``, setup at SS and hold at FF, from each stage's
``timing_summary.txt``. Area is the tool's, in um2 without fill.

=========== ===== ====== ========== ========== ========= =========
Stage       Area  Util   Setup ring Setup mesh Hold ring Hold mesh
=========== ===== ====== ========== ========== ========= =========
place       2,735  49%        +27.8      +77.4     -25.5     -43.2
cts         3,206  58%        +26.7     +104.0      -8.3      -2.6
groute      3,434  62%         +2.5      +86.9      +1.6      +4.0
route       3,434  62%         +0.2     +106.5      +2.6      -2.8
eco         3,452  62%        +15.6      +76.5      +1.2      +3.7
=========== ===== ====== ========== ========== ========= =========

Global route's hold repair put in 3,122 buffers (7.1% of the area). Detailed
routing converged in five iterations with no violation. The ECO read the
routed SPEF, repaired 217 hold endpoints with 257 buffers and rerouted every
net on a changed cell or on a cell within 2 um of one::

    [INFO RSZ-0046] Found 217 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 257 hold buffers.
    eco: 258 new or resized cells
    eco: 13352 cells changed or beside a change, 14435 nets to reroute

It routed clean in eight iterations, with no ``DRT-1231``. The 2 um reach
took in 13,352 cells, so the ECO cost as much as a whole detailed route
(48 minutes). A reach of one cell row would serve and should be tried next.

Sign-off
--------

``SIGNOFF OPEN r2m_lane``: 22 checks pass, and the only items open are the
ones that fail on the shared-class run (bench, coverage, mutants and
gatesim), which are listed in ``signoff/pending``. Timing passes in every mode
at SS, TT and FF::

    setup/func_r2/SS 0.01631 ns (at least 0), eject_credit to u_credit.credit_q$_DFF_P_/D
    hold/func_r2/FF 0.001279 ns (at least 0), eject_credit to u_credit.credit_q$_DFF_P_/D
    hold/func_r2/TT 0.01048 ns (at least 0), u_inject_buffer.g_entry[6].word_q[156]$_DFF_P_/QN to ...
    setup/scan_shift/SS 4.2281 ns (at least 0), inject_valid to u_inject_buffer.g_entry[6].u_gate.u_icg/ENA
    hold/scan_shift/FF 0.001279 ns (at least 0), eject_credit to u_credit.credit_q$_DFF_P_/D
    ir drop/VDD 0.11214 % (at most 1), 0.785 mV at clkbuf_4_12__f_clk_ring_regs (66.906, 54.27)
    routing opens 0 of 22520 signal nets open

``func_r4`` gives the same figures as ``func_r2``, since the lane sees the
mesh clock only at its pin. DRC ran 258 rules on 36 of the die's windows with
no class of error beyond a stock block's. The run wrote its 17 figures to
``runs/signoff.csv``.

========================= =================== ===================
Item                      First run           This run
========================= =================== ===================
Setup, SS                 -1.9 ps             +16.3 ps
Hold, FF                  -8.3 ps (83 ends)   +1.3 ps
Hold, TT                  -2.4 ps             +10.5 ps
Hold, ``scan_shift``      -58.9 ps            +1.3 ps
Cells at synthesis        13,870              13,783
Cell area at sign-off     3,269.9 um2         3,427.6 um2
Wire length               92,138 um           94,641 um
Power, TT, workload       3.88 mW             3.88 mW
========================= =================== ===================

Clocks
------

Mean clock arrival at the registers on the final database, in ps:

====== ========= ============
Corner Clock     Mean arrival
====== ========= ============
SS     clk_ring         198.6
SS     clk_mesh         212.1
FF     clk_ring         114.0
FF     clk_mesh         122.5
====== ========= ============

What is left
------------

* Utilization is 62% of the core (3,452 um2 in 5,539.5 um2) against the
  specification's 58%. The outline was sized for 20% of growth after scan,
  and hold repair alone added 7%. A core of about 5,950 um2 would hold 58%.
  This run keeps the outline, because the top is placed on it.
* The worst hold at FF is 1.3 ps, on ``eject_credit``. Flat timing across
  the hierarchy has to confirm the top's side of that path.
* The picture ``runs/lane_routed.png`` is of the route stage's database,
  before the ECO's 257 buffers.
