Speed grade g125, whole sign-off of both levels
===============================================

Both levels of the 125 MHz grade were built with ``make GRADE=g125`` from the flow of commit c481c4c
(clk_core at 8.0 ns, the budgets of *Borage-PPU specification*, Timing budgets, Speed grade g125)
and run whole with ``--record``: the lane at commit 8c4a4de and the top at commit 3012464, each with
its grade's design description.

::

    SIGNOFF PASS ppu_lane-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL borage_ppu-g125 (not signed off): 30 passed; failed: mutants; not applicable: frozen, faults, record

The top's only failure is the mutant bar, 25 of 30 against 26 (``grade_mutants_2``), which stands
in the pending list, so the top's verdict on the same layouts is now OPEN. Two earlier whole runs of
the lane failed on the mutants and then on the bench's run count, as ``grade_mutants_1`` tells.

.. table:: Worst slack by mode and corner in ns (sign-off extraction, 5% OCV)

   ====== ======= ============ ============ ============ ============ ============ ============
   mode   corner  lane setup   lane hold    top setup    top hold     flat setup   flat hold
   ====== ======= ============ ============ ============ ============ ============ ============
   func   slow    +0.674       +0.300       +0.318       +0.363       +0.325       +0.363
   func   typical +1.570       +0.188       +1.828       +0.217       not run      not run
   func   fast    +2.043       +0.112       +2.395       +0.112       +2.395       +0.112
   shift  slow    +0.921       +0.266       +10.590      +0.363       +10.937      +0.105
   shift  typical +1.147       +0.168       +13.839      +0.217       not run      not run
   shift  fast    +1.275       +0.098       +15.657      +0.112       +15.775      +0.049
   ====== ======= ============ ============ ============ ============ ============ ============

The flat columns come from ``make GRADE=g125 checks`` on the same layouts with the extraction of
these runs. The flat hold of +0.049 ns in mode shift at the fast corner is the path from ``apb_addr[4]``
into its holding register, whose input budget counts from the mean arrival of ``test_clk``, where the
capture clock comes through the pclk root's delay chain in mode shift.

.. table:: Other figures

   ================================= ======================== ==========================
   figure                            lane                     top
   ================================= ======================== ==========================
   DRC markers                       0                        0
   static IR drop (sign-off)         0.049%                   0.088%
   coverage, lines / branches        98.6% / 97.6%            99.3% / 98.8%
   mutants, all / control            86.7% / 70%              83.3% / 75%
   placed cells                      26,311                   28,295
   standard-cell area                478,965 um2              468,710 um2
   power, workload at 125 MHz        20.5 mW                  111.9 mW (lanes in)
   pulse rate, loss at 4.1 M/s       4,806 k pulses/s, 34.99%  the same
   ================================= ======================== ==========================

.. table:: Own checks on the same layouts

   ========================================= ============================ ===============
   figure                                    measured                     limit
   ========================================= ============================ ===============
   clk_core insertion                        3.291 ns                     5.0 ns
   adc_clk at the port registers             1.923 ns                     3.0 ns
   port spread ADC / events / APB            0.230 / 0.377 / 0.133 ns     0.5 ns
   largest offset, lane / top                0.839 / 0.877 ns             1.2 ns
   hold buffers, lane / top                  1.12% / 1.44%                10%
   IR from strap feeds, lane / top (VDD)     0.268% / 0.327%              1.5%
   scan links, latest, lane / top (slow)     0.108 / 0.136 ns             0.3 ns
   scan shift, four-state runs               pass                         pass
   timing model against netlists             67 ps (control strobes,      reported
                                             setup, slow corner)
   ========================================= ============================ ===============

The offset listing of the grade is ``doc/offsets_g125.rst``, and its hand-off views are in
``views/g125``. The top's clk_core mean lies 3.037 ns after the pin at the slow corner, and pclk's
1.109 ns.

Shortest period of the routed grade
-----------------------------------

The grade's routed layouts were timed flat once more with scratch copies of the constraints in which
the g125 entry was given a shorter period (budgets at 60% of it, bounds 0.5 ns under it), mode func:

.. table:: Flat timing of the g125 layouts at shorter periods

   ================ ===================== ===================== ==================
   clk_core period  setup, slow corner    hold, slow corner     hold, fast corner
   ================ ===================== ===================== ==================
   8.0 ns           +0.325 ns             +0.363 ns             +0.112 ns
   7.70 ns          +0.025 ns             +0.363 ns             +0.112 ns
   7.66 ns          -0.015 ns             +0.363 ns             not run
   ================ ===================== ===================== ==================

The layouts built for 8.0 ns therefore pass setup and hold flat down to 7.70 ns. The level-by-level
sign-off and mode shift were not run at the shorter periods; mode shift does not depend on clk_core.
