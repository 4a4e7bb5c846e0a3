Scan capture timed flat on the release layouts
===============================================

Sign-off times mode func and mode shift only, so the capture cycle of a scan test (``test_mode`` at 1,
``scan_en`` at 0) had never been timed. This run timed it once on the layouts of ``top_signoff_4``
(the release layouts), with ``make scan-capture`` at commit 96eb8eb. It is not a sign-off mode,
and no constraint or sign-off configuration changed.

``scripts/scan_capture.tcl`` links both routed netlists flat with sign-off's extraction of each
level, as the flat timing check does. A first session in mode func gives every register, SRAM and
clock-gate clock pin its functional domain. Each capture session then reads the shift constraints and
changes only what capture changes: ``scan_en`` at 0, the four raw resets at 1 (the tester holds
them), and the SCD pins and chain ports left out, since they carry nothing while ``scan_en`` is low.
Every endpoint is sorted by the kind of pin and the functional domains of its launch and capture
registers, and the pins of the three smaller domains are searched again with up to 64 paths each,
so that a crossing is not hidden behind a worse path into the same register. Each session takes
about 10 s.

::

    FIGURE capture_internal_setup_wns_slow_ns 30.907
    FIGURE capture_internal_hold_wns_slow_ns 0.232
    FIGURE capture_setup_wns_slow_ns 10.847
    FIGURE capture_hold_wns_slow_ns 0.213
    FIGURE capture_internal_hold_wns_fast_ns 0.077
    FIGURE capture_hold_wns_fast_ns 0.077
    CROSSING min | adc_clk to clk_core | 498 | 0.121 | u_ts_mark.acknowledge$_DFF_PP0_/Q -> u_ts_mark.u_acknowledge_sync.stage[0]$_DFF_PP0_/D
    FIGURE capture_internal_setup_wns_slow_8.696_ns 0.542
    FIGURE scan_en_latest_change_ns 20.056
    FIGURE scan_en_earliest_change_ns 3.770

Every class met at 40 ns at both corners. The internal figures leave out the ports and the lock-up
latches. The worst setup paths are those from the inputs, whose budgets are the shift constraints'
20 ns. The worst hold path is the one that binds mode func and mode shift flat, the fit's write data
into history SRAM 0 at the fast corner (+0.077 ns). The crossings, which mode func bounds to 8 ns with no hold check, all meet hold as single-cycle paths on
``test_clk``, the tightest being the timestamp mark's acknowledge into ``clk_core`` (+0.121 ns fast).

.. table:: Capture against the signed-off modes (flat, 5% OCV)

   ================================== ============= ============= ==========================
   figure                             func          shift         capture
   ================================== ============= ============= ==========================
   setup WNS, slow                    +0.543 ns     +10.847 ns    +10.847 ns (40 ns)
   hold WNS, slow                     +0.232 ns     +0.213 ns     +0.213 ns
   hold WNS, fast                     +0.077 ns     +0.077 ns     +0.077 ns
   crossings, hold, fast              no check      timed         +0.121 ns
   clock-gate enables, hold, fast     not listed    not listed    +0.320 ns
   internal setup at 8.696 ns, slow   +0.543 ns     not run       +0.542 ns
   ================================== ============= ============= ==========================

Capture reads almost exactly as shift, because the kit's scan flop checks D whatever its scan enable
holds, so mode shift already times every functional path on ``test_clk``. What capture adds is the
clock gates' enables and the classing by domain. The run at 8.696 ns (``PERIOD=8.696``) shows every
internal path within the ``clk_core`` period at the slow corner, the worst being the func path from
``u_apb.u_core.idle_q[3]`` to ``rdata[2]``. The inputs and outputs fail there, because their budgets
stay those of a 40 ns shift clock, and they were not judged.

The session also times ``scan_en`` from the block's pin, with ``scan_en`` left free before it is
held at 0. Both sign-off modes hold it constant, and its net reaches lane 3's sample FIFO through
39 small buffers and inverters, 21.16 ns after the pin at the slow corner, against 0.28 ns to
``u_counters.snapshot[331]``. Counted from a rising edge of ``test_clk``, it may change from 3.8 ns
to 20.0 ns after the edge at the slow corner and from 1.7 ns to 32.2 ns at the fast corner. That
window is given to the chip in the integration notes, section Scan.

The same sessions count 1,076 registers that take SRAM read data within one cycle (448 history, 500
template, 128 event) and every register by cell. All 20,930 flops are sg13g2_sdfrbpq_1 or _2 and the
43 latches are lock-up latches. The census was seen to fail on a bad input. A copy of the lane's
netlist in which ``u_capture.live_q`` is a plain sg13g2_dfrbpq_1, given as ``LANE_NETLIST``, stopped
the run with ``FAIL sg13g2_dfrbpq_1 is neither a scan flop nor a lock-up latch``.

Not run: the typical corner, capture on the ECO layout, test patterns and fault coverage, and the
pulse width and slew of ``test_clk`` at 8.696 ns. The SRAM figures at the fast corner rest on the
kit's -55 C views.
