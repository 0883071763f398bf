Synthesis, first run of each level
==================================

Both levels go through the ORFS synthesis scripts on the ASAP7 platform, with
the settings in ``flow/lane/config.mk`` and ``flow/top/config.mk``. Mapping is
done at the slow corner with LVT, RVT and SLVT cells. LVT is listed first, so
flops and clock buffers come out LVT. We use ABC's area script over the whole
netlist with a 1,000 ps target, and the flops are held to ``DFFHQNx1`` because
scan insertion swaps them for ``SDFHx1`` later. The top is synthesized with the
lanes as black boxes and its twelve ``fakeram7_64x256`` SRAMs as macros. We ran::

    make -f mk/lane.mk lane-synth
    make -f mk/top.mk top-synth

Lane and the choice of depth
----------------------------

The first lane synthesis used ``RATIO_DEPTH`` at its planned value of 6 and gave
11,507 cells with 4,265 flops (1,848.5 um2). That is about half the planned
22,000. The specification (Levels and units) sets the depth within 4 to 8 to
come nearest 22,000 lane cells and corrects the planned size if the count is
still off. We compared the three even depths with a quick Yosys mapping onto
the ASAP7 cells. It has no buffering and uses ``DFFHQx4`` flops, so its counts
only rank the depths:

============= ======= ===================== ================
RATIO_DEPTH   Flops   Cells, quick mapping  Cells, ORFS
============= ======= ===================== ================
4             3,244   6,092                 not run
6             4,264   7,655                 11,507
8             5,284   9,135                 13,870
============= ======= ===================== ================

Each ratio-buffer entry adds about 510 flops (a 256-bit word in each of the
two buffers) and about 760 cells. Every depth in the range stays
far below 22,000, so the rule picks 8, the top of the range. The ORFS run at
depth 8 reported::

    13870 2.28E+03 cells
     5287 1.54E+03   DFFHQNx1_ASAP7_75t_L
       16    4.199   ICGx1_ASAP7_75t_R
     Chip area for module '\r2m_lane': 2275.719300
       of which used for sequential elements: 1541.689200 (67.75%)

Note that the two ORFS runs are a few RTL changes apart, since the credit
counter and the reserved-slot mark also changed between them, so the
difference is not only the two extra entries.

The specification's size estimate assumed 4,500 flops and 17,500 other cells.
At depth 8 the flops are above that (5,287) and the other logic is half of it
(8,567 cells). The planned lane size is therefore corrected to 14,000 cells.
Nothing was added to the design to approach 22,000, and the locked ceiling of
44,000 cells stays as it is.

Top
---

The top's report counts the eight lane instances and the twelve SRAMs among its
cells::

    28388 2.16E+04 cells
       12 1.82E+04   fakeram7_64x256
        8        -   r2m_lane
     Area for cell type \r2m_lane is unknown!
     Chip area for module '\r2m_top': 21631.105860

Without them the top has 28,368 cells of its own, 67% above the planned 17,000
and 83% of the locked ceiling of 34,000. Their area is 3,422.2 um2, which is the
chip area less 12 SRAMs of 1,517.4 um2. The flops are 5,041 ``DFFHQNx1``
(1,470.0 um2).

Results
-------

The SLVT share counts the ``_SL`` cells among the standard cells. The
specification allows at most 28%.

=========================== ================ ================ ================
                            Lane, depth 6    Lane, depth 8    Top, own cells
=========================== ================ ================ ================
Planned cells               22,000           22,000           17,000
Cells                       11,507           13,870           28,368
Flops                       4,265            5,287            5,041
Cell area (um2)             1,848.5          2,275.7          3,422.2
SLVT cells                  not kept         1,946 (14.0%)    3,932 (13.9%)
=========================== ================ ================ ================

Open points
-----------

* The report of the depth-6 run was not kept, so its SLVT share is unknown.
* The top figures come from a synthesis after the last change to
  ``r2m_route_table``, which is newer than the netlist placed in
  the run record *Top placement, first run with the lane abstracts*.
* The top's count is well above its plan, and its planned size has not been
  corrected. The specification's rule for correcting a size covers the lane.
* Synthesis timing was not recorded, and equivalence between the RTL and the
  netlists has not been checked.
