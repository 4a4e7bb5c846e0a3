======================================================
spares_1: spare cells and REVISION in both levels
======================================================

Revision A adds spare-cell groups to both levels and the REVISION tie-cell pairs to the top, and
lays out both levels of both grades again (commits e1cb48e to e369b4d). The first placements
disturbed the top's east strip, whose global routing was already within a few tracks of its
capacity in release 1.2 (138 to 141% of what detailed routing can fill at the strip's edge beside
lane 2, with no edge short).

Attempts at the top's global route
==================================

.. table:: Edges short of tracks in the top's global route (0 passes)

   ======================================================== ============== ===================
   placement of the spares                                  g115           g125
   ======================================================== ============== ===================
   after global placement, flops on the clk_core port net   0              13 after repair
   firm during timing-driven placement                      fails          fails
   after global placement, flops hung on the taps, 0.38     1 (north pins) passes
   as above, north pins over 400 um                         passes         not run
   as above, groups 40 um clear of macros                   103            7 (west margin)
   density 0.36 / 0.34 / 0.39                               294 / 4 / 512  passes at 0.39, with
                                                                           -0.49 ns after route
   in free sites once the logic is legal, density 0.40      passes         passes
   ======================================================== ============== ===================

Placing the groups before legalization displaced logic in the strip, and each change of density or
pin span moved the short edges somewhere else along it (channel mouths, the north margin above lane
0, the west margin). A full global route after the repairs cleared the short edges once, but with
detours that left the g115 top at -2.0 ns. The cause was the spares' displacement of the logic, not
their number: placed into free sites after legalization with every other cell held (release 1.2's
density 0.40 and pin span of 600 um), both grades route with no edge short, and the flow's final
slack of the tops is +0.505 ns (g115) and +0.530 ns (g125). A group beside an SRAM's pin edge had
also left the router one open at a pin of the event SRAM at g125; groups now stay 40 um clear of
macros. The spare flops are no longer sinks of the tree builder, which had built a branch to each
group from the channel taps; they join the nearest leaf once the tree is built.

Result
======

The whole runs with ``--record`` on these layouts (commit 0716dde for the layouts, the views of
e80bd10):

.. code-block:: text

   SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record          # lane_signoff_7
   SIGNOFF PASS ppu_lane-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record     # lane_g125_signoff_3
   SIGNOFF FAIL borage_ppu (not signed off): 29 passed; failed: electrical, rebuilt; ...              # top_signoff_7
   SIGNOFF FAIL borage_ppu-g125 (not signed off): 30 passed; failed: rebuilt; ...                     # top_g125_signoff_3

``rebuilt`` failed in both tops because the runs started before the new hand-off views were
committed; ``--only rebuilt`` passed on both once they were (6 of 6 items). The release grade's top
fails ``electrical`` on one net, ``net19420`` into ``block_input20987``, at 3.09 ns of slew against
2.51 ns at the slow corner; the flow's extraction had kept it under the repair's margin. The hold
ECO repairs it (``top_eco_4``), and the row stands in the pending list.

.. table:: Revision A against release 1.2, sign-off extraction, 5% OCV

   ============================= ============== ============== ============== ==============
   figure                        g115 1.2       g115 rev. A    g125 1.2       g125 rev. A
   ============================= ============== ============== ============== ==============
   lane setup / hold (ns)        +0.702/+0.110  +0.740/+0.131  +0.674/+0.098  +0.586/+0.122
   top setup / hold (ns)         +0.300/+0.090  +0.270/+0.094  +0.318/+0.112  +0.553/+0.045
   flat setup / hold (ns)        +0.299/+0.074  +0.269/-0.011  +0.325/+0.049  +0.554/+0.045
   clk_core insertion (ns)       3.36           3.28           3.29           3.52
   offsets lane / top (ns)       0.84/0.95      0.86/0.92      0.84/0.88      0.81/1.04
   hold buffers lane / top       0.87%/0.83%    0.78%/1.41%    1.12%/1.44%    1.22%/0.77%
   port spread ADC/events/APB    0.21/0.26/0.18 0.20/0.31/0.22 0.23/0.38/0.13 0.22/0.20/0.42
   scan links late, top slow     0.23           0.15           0.14           0.32
   placed cells lane / top       25,894/27,403  26,404/28,126  26,311/28,295  26,978/28,142
   power (mW)                    102.8          104.2          111.9          113.3
   ============================= ============== ============== ============== ==============

The flat hold of -0.011 ns at g115 is in mode shift at the slow corner, ``apb_wdata[23]`` into its
holding register against the mean arrival of ``test_clk``; the hold ECO puts a delay cell ahead of it.
The g125 top's scan links at the slow corner reach 0.323 ns against 0.3 ns, four links between
counter registers in chains 3 and 5, and stand in the pending list. Every other own check passes at
both grades: spares, insertion, port spread, offsets, hold buffers, outline, IR from strap feeds,
scan shift through all chains and the four-state runs. Mutants and coverage are those of release
1.2 at both levels and grades.
