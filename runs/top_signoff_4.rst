Both levels, whole sign-off at closure
======================================

The lane and then the top were run whole with ``--record`` at commit 9f9e4fd, on the layouts that
the flow of commit c67901a builds. The lane's layout is unchanged since ``lane_signoff_1``; its
testbench now holds the top's runs and a run at the lane's own pins (``lane_mutants_2``). The top
has the five-tap clk_core trunk of ``top_clock_taps_1``, and the outline of both levels is frozen
in the floorplan settings.

::

    SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS borage_ppu: 31 passed; not applicable: frozen, faults, record

.. table:: Worst slack by mode and corner (sign-off extraction, 5% OCV)

   ====== ============ ================= ================= ================= =================
   mode   corner       lane setup (ns)   lane hold (ns)    top setup (ns)    top hold (ns)
   ====== ============ ================= ================= ================= =================
   func   slow         +0.624            +0.255            +0.753            +0.293
   func   typical      +1.610            +0.181            +2.070            +0.184
   func   fast         +2.170            +0.093            +2.801            +0.120
   shift  slow         +0.952            +0.255            +10.691           +0.293
   shift  typical      +1.174            +0.159            +13.872           +0.184
   shift  fast         +1.296            +0.090            +15.616           +0.120
   ====== ============ ================= ================= ================= =================

.. table:: Other figures

   ========================== ===================== =====================
   figure                     lane                  top
   ========================== ===================== =====================
   DRC markers                0                     0
   static IR drop (sign-off)  0.044%                0.082%
   coverage, lines / branches 98.6% / 97.6%         99.3% / 98.8%
   mutants, all / control     26 of 30 / 14 of 20   26 of 30 / 15 of 20
   placed cells               25,930                26,110
   standard-cell area         474,012 um2           441,166 um2
   power, workload            18.4 mW               101.3 mW (lanes in)
   die area (goal)            1,239,344 um2         6,772,008 um2
   ========================== ===================== =====================

The project's own checks (``make checks scan-check xprop-check``) ran on the same layouts with these
runs' extraction, and all passed.

.. table:: Own checks

   ======================= =================================================== ======
   check                   figure                                              result
   ======================= =================================================== ======
   flat timing             setup +0.543 ns (func slow), +2.735 ns (func fast); pass
                           hold +0.232 ns (func slow), +0.077 ns (func and
                           shift fast), +0.213 ns (shift slow)
   clk_core insertion      3.316 ns at the latest flop or macro pin (5.0)      pass
   adc_clk, port registers 1.903 ns (3.0); ADC skew 0.274 ns over 60 registers pass
   event and APB skew      0.384 ns and 0.215 ns (0.5)                         pass
   offsets                 lane 0.825 ns, top 0.920 ns (1.2)                   pass
   hold buffers            lane 0.54%, top 2.23% (10%)                         pass
   lane start utilization  51.5% (52%)                                         pass
   outline                 2.002:1, channels 59.64 um                          pass
   IR drop, strap feeds    lane 0.27% / 0.16%, top 0.30% / 0.23% (1.5%)        pass
   chain clocks            lane 0.104 ns slow, 0.081 ns fast; top 0.117 ns     pass
                           slow, 0.093 ns fast (0.3)
   scan shift              8 chains each level, longest 543 and 2,618 flops    pass
   four-state after reset  both levels, RTL and routed netlists                pass
   ======================= =================================================== ======

Classes closed since ``top_signoff_2``
--------------------------------------

.. table:: Before and after

   ================================ ======================== ========================= =====================
   class                            top_signoff_2            top_signoff_4             record
   ================================ ======================== ========================= =====================
   lane control-logic mutants       13 of 20 (14 asked)      14 of 20                  lane_mutants_1, _2
   top scan links over 0.3 ns late  12 slow, 9 fast          none (0.117 ns worst)     top_clock_taps_1
   top levels                       open (lane not PASS)     pass                      this record
   ================================ ======================== ========================= =====================

Every margin of ``make_signoff_2`` was kept: setup lane +0.624 ns (+0.624 before), top +0.753 ns
(+0.471), flat +0.543 ns (+0.253); hold lane +0.090 ns (+0.090), top +0.120 ns (+0.112), flat
+0.077 ns (+0.077). The flat hold's worst path lies inside a lane, from the fit's write data into
history SRAM 0 at the fast corner, in func and in shift alike. The lane did not change, so that
figure stays where it was. The paths between the lanes and the top's registers now read at least
+0.077 ns in shift at the fast corner, after the test_clk branches were matched (-0.030 ns on the
first layout with five taps).

The outline is frozen as numbers in ``flow/outline.tcl``. The lane's floorplan stage still works out
the outline from the synthesis and prints it beside the frozen one (equal today), and stops when the
synthesized cells with their scan twins would fill more of the rows than the placement density
(50.1% against 60%; a bound of 45% stopped it with an error, as it must).

Not run here: the typical corner in flat timing, density in DRC, and the capture mode of scan.
