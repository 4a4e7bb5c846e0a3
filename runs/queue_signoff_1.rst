==========================================================================
queue_signoff_1: the release grade's lane and top with the command queue
==========================================================================

The lane and the top of the release grade were signed off one by one with ``--record`` on the
layouts that ``make top-final`` builds in the project's build: the lane on commit c11d541, whose
lane layout is byte for byte that of ``make_signoff_14``, and the top on commit abe0339, whose flow
(0c8cee9) ends every scan chain on clk_core and clocks late scan links' latches from a twin leaf
(``runs/queue_layout_1.rst``). The routed top's netlist was proved equal to the RTL
(``make top-final-equiv``), and the own checks ran on revision A (``make -k checks scan-check
xprop-check``). No ECO, revision B or 125 MHz sign-off was run, and this is no whole ``make
signoff``.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   top-final-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF FAIL borage_ppu (not signed off): 29 passed; failed: gatesim, clocks; not applicable: frozen, faults, record
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 298.33 ps (at most 150), spare_g07_flop_0/CLK; 39 of 3768 pins over
         fail slew/shift/typ_1p20V_25C: 298.33 ps (at most 150), spare_g07_flop_0/CLK; 39 of 3768 pins over
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from seed2, seed3: %Error: ppu_onset_queue.sv:246: Assertion
         failed in borage_ppu_tb.dut.u_u_lane1.u_onset.u_queue.recent_within_queue

Every other check of the top passed, DRC and LVS among them.

.. table:: Figures of the top's sign-off against ``make_signoff_14``

   ============================== ==================== ====================
   figure                         make_signoff_14      this run
   ============================== ==================== ====================
   setup / hold                   +0.022 / +0.101 ns   +0.212 / +0.090 ns
   placed cells, cell area        28,422, 473,502 um2  29,201, 486,667 um2
   mutants, all / control         86.7% / 75%          86.7% / 75%
   lines / branches covered       99.3% / 98.8%        99.3% / 98.9%
   power at the workload          104.1 mW             104.1 mW
   ============================== ==================== ====================

The lane's figures are those of ``make_signoff_14``: setup +0.590 ns, hold +0.128 ns, and now 27 of
30 and 14 of 20 mutants, since the scan check also catches its latch mutant.

Clock slew
==========

Thirty-nine clock pins see more than 150 ps at the typical corner: the spare flops of groups 4 to 9,
whose leaves joined them after the tree across the strip's full rows (spare_g07_flop_0 at 298 ps),
counter registers ``u_counters.count[672]`` to ``[695]`` (261 ps) and the second stage of lane 1's
link (205 ps). The layout of ``make_signoff_14`` had none. The cause was not traced further.

Gate-level runs
===============

Every run failed on the synthesized and the routed netlist from the second and third random
starts, on an assertion of the onset queue in a lane. The scan check of c11d541's bench switched
the design's assertions through a level that the bench initialized high, and one simulator runs a
block on that level at time 0, so the assertions came on while the random start was still being
reset. The bench now counts requests instead (4f6af9a), and with it ``signoff run
signoff/borage_ppu.toml --only gatesim`` passes all 22 items on the same netlists.

Own checks, revision A
======================

All passed but the spare reach: flat timing in both modes at both corners, clk_core insertion, port
clocks, offsets of both levels, hold buffers, outlines, static IR drop, chain clocks of both levels,
the scan shift of every chain (longest 2,639 flops) and the four-state checks of both levels with
their bad copies. The nearest complete spare group lies 325.7 um from ``load_slew19897`` at
(1645.2, 3676.1) um, over 150 um, at the strip's north-west corner again.

125 MHz
=======

The same flow rebuilt the 125 MHz top with six router threads (the project pins eight), to see
whether it closes: the repair on the routes took global route's -3.220 ns to +0.476 ns setup and
+0.127 ns hold (29,232 cells, 485,073 um2). It was not signed off, and a build with eight threads
will lay it out differently.
