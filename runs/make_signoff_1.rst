First make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 0c6aa6d, with build/ linked to an empty folder
under /var/cache. It rebuilt both levels from the RTL to GDS (lane in about a minute, top in
eight), ran the whole sign-off of each level and then the project's own checks, in 46 minutes.
The flow reproduced the layouts of the working tree bit for bit (same DEF checksums for both
levels).

::

    SIGNOFF FAIL ppu_lane (not signed off): 28 passed; failed: mutants
    SIGNOFF FAIL borage_ppu (not signed off): 28 passed; failed: levels, record; open: mutants
    sign-off failed: ppu_lane borage_ppu checks

Both verdicts were FAIL on bookkeeping, with every design check passing. The testbench by then
caught 26 of 30 lane mutants, so the lane's pending row for them had nothing left under it; the
top's record check compared the new layout with the figures of ``top_signoff_1``. DRC, LVS,
antenna, crossings, electrical and slack passed at both levels (top setup +0.360 ns, hold
+0.131 ns).

.. table:: The project's own checks in that run

   ===================== =========================================================== ==========
   check                 result                                                      follow-up
   ===================== =========================================================== ==========
   flat timing           stopped: 322 drivers without parasitics, all of them unused  fixed in
                         SRAM read ports and two unused APB address bits               the check
   clk_core insertion    stopped on the same annotation test                         as above
   port clocks           stopped on it; once run, the event port spread 0.818 ns     lead per
                         (limit 0.5), the SRAM read port being 0.66 ns early          clock
   offsets, top          event SRAM clk_core pins 1.281 ns early (limit 1.2)         lead per
                                                                                     clock
   chain clocks, top     up to 0.503 ns (slow) on links within one clk_core tap      pending
   all others            pass (offsets and chain clocks of the lane, hold buffers,
                         outline, IR drop, scan shift, four-state runs)
   ===================== =========================================================== ==========

After the two fixes the top was rebuilt (commit 20da309) and both levels were run whole again,
see ``top_signoff_2``.
