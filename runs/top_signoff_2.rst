Both levels, whole sign-off after the closure fixes
===================================================

The lane and then the top were run whole on the layouts of commit 20da309, each with
``--record``. The lane's layout is the one of ``lane_signoff_1``; the testbench had gained the
checks that catch more mutants. The top's layout has the closure fixes of ``top_signoff_1`` and
the SRAM clock leads by clock.

::

    SIGNOFF OPEN ppu_lane (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN borage_ppu (not signed off): 29 passed; open: levels

Every check of the top passed. Its only open item is ``levels``, which waits for the lane's run to
say PASS, and the lane's only open item is its control-logic mutants, 13 of 20 caught (70% asked).
All modules are now 26 of 30 at both levels (85% asked), and the top's control logic 15 of 20.

.. table:: Worst slack by mode and corner (sign-off extraction, 5% OCV)

   ====== ============ ================= ================= ================= =================
   mode   corner       lane setup (ns)   lane hold (ns)    top setup (ns)    top hold (ns)
   ====== ============ ================= ================= ================= =================
   func   slow         +0.624            +0.255            +0.471            +0.267
   func   typical      +1.610            +0.181            +1.833            +0.183
   func   fast         +2.170            +0.093            +2.547            +0.112
   shift  slow         +0.952            +0.255            +11.632           +0.267
   shift  typical      +1.174            +0.159            +14.784           +0.183
   shift  fast         +1.296            +0.090            +16.409           +0.112
   ====== ============ ================= ================= ================= =================

.. table:: Other figures

   ========================= ===================== =====================
   figure                    lane                  top
   ========================= ===================== =====================
   DRC markers               0                     0
   static IR drop (sign-off) 0.044%                0.109%
   coverage                  98.6% / 97.6%         99.3% / 98.8%
   placed cells              25,930                27,044
   standard-cell area        474,012 um2           453,021 um2
   power, workload           18.4 mW               100.9 mW (lanes in)
   ========================= ===================== =====================

The project's own checks (``make checks scan-check xprop-check``) ran on these layouts with the
runs' extraction. All passed except the top's scan chain clocks:

.. table:: Own checks

   ======================= =================================================== ======
   check                   figure                                              result
   ======================= =================================================== ======
   flat timing             setup +0.253 ns (func slow); hold +0.077 ns (func   pass
                           and shift fast), +0.230 ns (shift slow)
   clk_core insertion      3.284 ns at the latest flop or macro pin (5.0)      pass
   adc_clk, port registers 1.948 ns (3.0); ADC skew 0.319 ns over 60 registers pass
   event and APB skew      0.242 ns and 0.130 ns (0.5)                         pass
   offsets                 lane 0.825 ns, top 0.432 ns (1.2)                   pass
   hold buffers            lane 0.54%, top 3.77% (10%)                         pass
   lane start utilization  51.5% (52%)                                         pass
   outline                 2.002:1, channels 59.64 um                          pass
   IR drop, strap feeds    lane 0.27% / 0.16%, top 0.48% / 0.33% (1.5%)        pass
   chain clocks, lane      0.104 ns slow, 0.081 ns fast (0.3)                  pass
   chain clocks, top       12 links up to 0.546 ns slow, 9 up to 0.351 fast     fail
   scan shift              8 chains each level, top chains 2,612 to 2,618       pass
   four-state after reset  both levels, RTL and routed netlists                pass
   ======================= =================================================== ======

The failing links all lie inside one clk_core tap, in ``u_counters`` and ``u_apb.u_core``. The tree
stage balances each tap to 0.15 ns on its placement estimates, but after routing some long tree
nets arrive later: ``clkbuf_5_4_0_core_tap_north_x`` drives 0.46 pF, and the branch below it reads
0.6 ns later than at the tree stage. Shift hold is met on every link. The item stands in
``signoff/pending``.
