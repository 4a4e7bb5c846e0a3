Routed lane
===========

This is the lane as the flow now builds it: the tree in mode func with the SRAM clocks hung
early, repair of setup and hold in both modes at both corners (hold margin 0.1 ns), global
route with the capacity cuts of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, antenna repair,
detailed route on Metal1 to Metal5, fill with plain filler cells and the KLayout stream. Global
route ended with no overflow after three rounds, and detailed route with no violation in 10 s.

.. table:: Lane after each stage (flow's own figures, ns)

   ===================== ========= ========= ============ ============
   stage                 setup     hold      setup        hold
                         func slow func fast shift slow   shift fast
   ===================== ========= ========= ============ ============
   clock tree            +0.372    +0.100    +0.743       +0.100
   global route          +0.620    +0.101    +0.807       +0.100
   final, extracted      +0.558    +0.084    +0.833       +0.084
   ===================== ========= ========= ============ ============

Sign-off's extraction gives setup +0.554 ns and hold +0.096 ns over every mode and corner.
The project's own checks on the final database give these clock figures.

.. table:: Lane clocks and hold buffers

   ================================== ======================
   figure                             value
   ================================== ======================
   clk_core, nominal arrival          1.62 ns from the pin
   clk_core, latest register or pin   1.78 ns
   history SRAM clocks                0.76 and 0.77 ns early
   template SRAM clock                0.79 ns early
   adc_clk at the port registers      0.99 ns, spread 0.125 ns
   hold buffers                       0.47% of the cell area
   ================================== ======================

The SRAM clocks come 0.76 to 0.79 ns early, against the 0.9 ns of the plan. The earliest net
that reaches the west SRAMs is the tree's root, 1.2 mm away, and its wire takes the rest. The
adc_clk tree is 0.3 ns deeper than the 0.5 to 0.7 ns of the plan, because the clock mux and the
port buffer lie ahead of three levels of buffers. The bus's hold is met with the delay cells
that repair adds, so the top's budget of 0.7 to 0.9 ns to the lane's pin still holds.

The full sign-off run on this lane (``signoff run signoff/ppu_lane.toml``) passed 21 checks,
among them placement, grid, antenna, electrical, corners, slack (setup +0.553 ns, hold
+0.089 ns), clocks, equivalence, rtl, routing, lvs and drc, the last in 32 minutes. It failed
these:

.. table:: Lane sign-off, open items

   ============================== ========================================================
   check                          cause
   ============================== ========================================================
   bench, coverage, mutants,      the lane's bench is the top's bench, which instantiates
   gatesim, power, ir             the event SRAM, and the lane's configuration has no entry
                                  for it, so the bench does not build
   crossings                      only its pending row fails, which now has nothing under
                                  it, since the lock-up latches' nets are named apart
   record                         ``runs/signoff.csv`` has no row for the lane yet
   ============================== ========================================================

The bench's items were not judged, so power and IR drop at the lane are not known from this run.
