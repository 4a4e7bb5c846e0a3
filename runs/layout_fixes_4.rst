======================================================================
layout_fixes_4: flat shift hold at 125 MHz and the release grade's ECO
======================================================================

The layouts of ``layout_fixes_3`` left four misses after ``make_signoff_12`` and ``13``: revision B's
recovery at 115 MHz, flat setup of the release grade's ECO layout, flat hold in mode shift at
125 MHz and the reach of a spare group at 125 MHz. The flow of commit 5df5e77 mends the first three.
The lanes and the release grade's routed top are unchanged.

Flat hold in mode shift at 125 MHz
==================================

Three input-port paths of the 125 MHz top missed hold when timed flat with the lanes, while the top
alone met them. The input budgets of mode shift count from the mean arrival of ``test_clk`` at the
registers. Timed alone, the top sees its own registers only and takes a reference pin at 3.90 ns at
the slow corner. Flat, the lanes' registers, which are most of the block's, bring the reference to
3.51 ns. The path from ``apb_wdata[17]`` into the second held command's register read::

    top alone   3.90 input external delay ... 4.37 data arrival   slack +0.36 (MET)
    flat        3.51 input external delay ... 3.97 data arrival   slack -0.044 (VIOLATED)

The repair on the routes now times the top's functional inputs (``ctl_*``, ``evt_ready`` and the APB
inputs) in mode shift against a mean earlier by a lead, 0.4 ns at 125 MHz and none at 115 MHz, where
the ECO delays the one path of this class and flat hold in mode shift has +0.072 ns. The settings go
in a section of their own, which only the route repair stage reads, so the lanes and every earlier
stage stay as they were. The stage's two rounds of hold repair inserted 104 and 16 buffers and
resized 40 cells, and hold buffers rose from 1.12% to 1.35% of the top's cell area.

.. table:: 125 MHz top before and after (slow corner setup, worst hold)

   ======================================== ====================== ======================
   figure                                   make_signoff_13        this layout
   ======================================== ====================== ======================
   flat hold, mode shift, slow / fast       -0.044 / -0.030 ns     +0.268 / +0.093 ns
   top setup / hold, sign-off's slack       +0.203 / +0.091 ns     +0.209 / +0.091 ns
   cells                                    28,176                 28,206
   ======================================== ====================== ======================

The flat figures of the new layout are on the flow's extraction (``scripts/checks/flat_timing.tcl``
with ``TOP_NETLIST`` and ``TOP_SPEF`` of the routed top), the top's on sign-off's (``signoff run
--only slack,electrical``); the whole run below gives both on sign-off's extraction.

The release grade's ECO
=======================

Revision B at 115 MHz missed recovery by 0.055 ns on the core reset's net into the APB core, and the
ECO layout it starts from had only +0.045 ns there, against +0.698 ns on the routed top. The ECO's
first edit, ``repair design``, had been written for one long net of the release 1.3 layout. On the new
layout it found two slews and one load over its margins, none over sign-off's limits, and buffered the
core reset's long net between ``load_slew26192`` and ``rebuffer6555`` with six buffers, which took
that stretch from 0.23 to 1.01 ns. Revision B's two spare flops then added 0.10 ns on the same net.

The ECO now repairs setup to a margin of 0.08 ns in place of the slew repair, ahead of the hold
repair. Its repair took the lane 0 pin into ``u_strobes.index_value[0]``, the path that missed by
0.009 ns flat, from +0.020 to +0.076 ns against the lane's timing model, by resizing two cells.

.. table:: Release grade's ECO before and after

   ======================================== ====================== ======================
   figure                                   make_signoff_12        this layout
   ======================================== ====================== ======================
   ECO edits                                369 added, 98          361 added, 96
                                            resized, 6 moved       resized, 5 moved
   setup / hold, sign-off's slack           +0.013 / +0.153 ns     +0.094 / +0.153 ns
   recovery into the APB core               +0.045 ns              +0.698 ns
   flat setup, mode func, slow              -0.009 ns              +0.186 ns (flow's extraction)
   ======================================== ====================== ======================

Spare reach at 125 MHz
======================

The 125 MHz top still has a hold buffer, ``hold21883`` on ``apb_rdata[0]`` at the strip's north-west
corner, 209.1 um from the nearest complete spare group. Its nearest group, ``spare_g17``, has its point
at (1737.6, 3577.8) um, 137 um from the buffer, but its cells stand 230 um by 344 um apart, because
the rows at the strip's north end were full when the spares were placed, and the group's centre is at
(1685, 3470) um. The release grade's ``spare_g17`` is spread in the same way, but no cell there is
out of reach. Keeping a group's cells together would move the spares, and every later stage, of
both grades; it was not done, and the miss stays in the pending list.

Notes
=====

A ``make eco-check`` and a ``make revb`` started side by side in one build folder both rewrote the
top's synthesis sum, and one deleted it. The next make run took the sum as new and rebuilt the
release grade's top from synthesis; its routed DEF came out byte for byte as before
(md5 24a566da...). Make targets of one build folder are now run one after the other.
