Release 1.0: make signoff from a clean checkout, with the release bars
======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 264b282, with build/ linked
to an empty folder under /var/cache, in 33 minutes. It rebuilt both levels from the RTL to GDS,
built the hand-off views, ran the whole sign-off of each level with the release bars, the project's
own checks, the offset listing and the comparison of the timing model with the netlists. Both
layouts came out bit for bit as those of ``top_signoff_4`` (the same DEF checksums), the offset
listing came out identical to the committed ``doc/offsets.rst``, and sign-off's record check found
every figure as recorded there. The target ended without a failure.

::

    SIGNOFF PASS ppu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS borage_ppu: 32 passed; not applicable: frozen, faults

At a release sign-off counts the lane's mutants with its main bench alone, and the lane's main bench
holds the runs at its own pins since ``lane_mutants_2``, so the lane passed at 14 of 20 control
mutants. The slack of both levels, the own checks' figures and the rest are those of
``top_signoff_4``:

.. table:: Figures of the release run

   ============================== =========================== ===========================
   figure                         ppu_lane                    borage_ppu
   ============================== =========================== ===========================
   setup WNS (func slow)          +0.624 ns                   +0.753 ns
   hold WNS (fast, both modes)    +0.090 ns                   +0.120 ns
   flat setup, hold               +0.543 ns, +0.077 ns        (both levels)
   mutants, all / control         26 of 30 / 14 of 20         26 of 30 / 15 of 20
   coverage, lines / branches     98.6% / 97.6%               99.3% / 98.8%
   IR drop (sign-off)             0.044%                      0.082%
   DRC markers                    0                           0
   ============================== =========================== ===========================

Every own check passed: flat timing at both modes and corners, flat insertion (3.316 ns), port
clocks (ADC 0.274 ns, events 0.384 ns, APB 0.215 ns), offsets (lane 0.825 ns, top 0.920 ns at the
slow corner; 0.357 and 0.382 ns at the fast), hold buffers, outline, IR drop from the strap feeds,
chain clocks (top 0.117 ns slow, 0.093 ns fast), scan shift through every chain of both routed
netlists and the four-state runs. The hand-off views and the model comparison are in ``handoff_2``.

CI from a fresh clone of the same commit, with an empty HOME: 11 passed, 0 failed, in 14 minutes.
