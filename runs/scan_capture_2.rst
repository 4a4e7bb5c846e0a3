Scan capture timed again on the release 1.1 layouts
===================================================

The capture cycle of a scan test (``test_mode`` at 1, ``scan_en`` at 0) had been timed only on the
release 1.0 layouts (``scan_capture_1``). The release grade has since been rebuilt by the flow of
commit c481c4c (``top_signoff_5``, and ``make_signoff_4``, whose clean checkout gave the same
layouts). This run timed capture on those layouts with the extraction of ``top_signoff_5``, by
``make scan-capture`` at commit 48c9564. ``scripts/scan_capture.tcl`` and the constraints are those
of ``scan_capture_1``. The four sessions took 29 s and each ended in PASS. The figures below are
read from their logs alone (``build/checks/scan_capture_*.log``).

From the session at 40 ns, slow corner::

    FIGURE scan_en_latest_change_ns 26.692
    FIGURE scan_en_earliest_change_ns 3.399
    scan_en latest at u_lane2/u_fit.u_sample_feed.g_hold.u_previous_gate.u_cell/SCE, earliest at u_apb.u_core.cfg_wdata[0]$_DFFE_PP_/SCE
    CLASS min | flop D | port to pclk | 34 | 0.074 | apb_wdata[6] -> u_apb.hold_wdata[6]$_DFFE_PP_/D
    FIGURE capture_internal_setup_wns_slow_ns 30.898
    FIGURE capture_internal_hold_wns_slow_ns 0.257
    FIGURE capture_setup_wns_slow_ns 12.237
    FIGURE capture_hold_wns_slow_ns 0.074

From the sessions at the fast corner and at 8.696 ns, slow corner::

    CLASS min | flop D | within clk_core | 19871 | 0.078 | u_lane0/stat_live_q$_DFF_PN0_/Q -> u_counters.live_q[0]$_DFF_PP0_/D
    CLASS min | event SRAM input | within ro_clk | 20 | 0.091 | u_event_buffer.fetch_pointer[6]$_DFFE_PP_/Q -> u_event_buffer.u_sram_high.u_macro/B_ADDR[6]
    FIGURE capture_hold_wns_fast_ns 0.078
    FIGURE scan_en_latest_change_ns -3.673
    CLASS max | template SRAM input | within clk_core | 236 | 0.533 | u_apb.u_core.template_high[15]$_DFFE_PP0P_/Q -> u_lane3/u_template.u_sram.u_macro/A_DIN[47]
    FIGURE capture_internal_setup_wns_slow_8.696_ns 0.533

.. table:: Capture on the release 1.0 and 1.1 layouts (flat, 5% OCV)

   ==================================== ======================= =======================
   figure                               ``scan_capture_1``      ``scan_capture_2``
   ==================================== ======================= =======================
   setup WNS, slow, all / internal      +10.847 / +30.907 ns    +12.237 / +30.898 ns
   setup WNS, fast, all / internal      +15.633 / +35.493 ns    +16.128 / +35.468 ns
   hold WNS, slow, all / internal       +0.213 / +0.232 ns      +0.074 / +0.257 ns
   hold WNS, fast, all / internal       +0.077 / +0.077 ns      +0.078 / +0.078 ns
   history SRAM inputs, hold, fast      +0.077 ns               +0.145 ns
   event SRAM inputs, hold, fast        +0.111 ns               +0.091 ns
   clock-gate enables, hold, fast       +0.320 ns               +0.271 ns
   crossings, hold, fast                +0.121 ns               +0.151 ns
   internal setup at 8.696 ns, slow     +0.542 ns               +0.533 ns
   ``scan_en`` window, slow             3.770 to 20.056 ns      3.399 to 26.692 ns
   ``scan_en`` window, fast             1.715 to 32.211 ns      1.565 to 34.561 ns
   ``scan_en`` latest at 8.696 ns       -10.309 ns              -3.673 ns
   falling edge to latest, slow         0.056 ns                6.692 ns
   SRAM read registers                  1,076                   1,076
   flops, sdfrbpq_1 / sdfrbpq_2         20,695 / 235            20,682 / 248
   lock-up latches                      43                      43
   ==================================== ======================= =======================

Every class met setup and hold at 40 ns at both corners again. The worst setup path is still
``evt_ready`` into ``u_stream_out.evt_data``, 1.39 ns better, as sign-off's mode shift at the top
also gained (+10.691 to +11.918 ns, ``top_signoff_5``). In hold, capture still reads as shift. The
worst paths, the input ``apb_wdata[6]`` at the slow corner and lane 0's live status into the
counters at the fast corner, equal the flat hold of mode shift in the own checks on the same layouts
(+0.074 and +0.078 ns). The history SRAM inputs, whose write data set the worst hold on release
1.0, gained 0.068 ns at the fast corner, which fits the lane's new hold repair on its routed wires.
The tightest SRAM input is now the event buffer's read address on port B (+0.091 ns fast), the same
kind of path that sets mode func's hold at the fast corner on these layouts, at the same figure.

At 8.696 ns the worst internal path moved from the APB core's idle status into its read data
(+0.542 ns) to the template load register into lane 3's template SRAM (+0.533 ns). The template
inputs lost about 1.05 ns there, and the worst register path now keeps +0.610 ns.

The ``scan_en`` window grew at its late end by 6.64 ns at the slow corner and 2.35 ns at the fast
corner, and its latest endpoint moved from lane 3's sample FIFO to a clock gate in lane 2's fit. The
logs name the endpoints but neither the arrivals nor the buffering of the net, so the cause was not
looked into. A change on the falling edge of ``test_clk`` now fits with 6.69 ns to spare, so
*Borage-PPU integration notes*, section Scan, no longer advise switching ``scan_en`` about 10 ns
after a rising edge. At 8.696 ns the window stays closed, as it already was on release 1.0
(-10.309 ns), which the notes had not said.
The latest change follows 26.692 - (40 - P) + (1.20 - 0.03 P) ns at an edge spacing P, since only
the period and its 3% uncertainty change. That gives both runs' figures at 8.696 ns (with 20.056 in
place of 26.692 for release 1.0) and opens the window at P = 16.0 ns, against 23.2 ns on release
1.0. The notes give the window as 3.4 to 26.6 ns at the slow corner and 1.6 to 34.5 ns at the fast
corner, rounded inward, and ask for 16.0 ns between the edges around each change at speed.

The census is unchanged, but for 13 flops that are now sg13g2_sdfrbpq_2 instead of _1, as the
flow's repairs differ. All 21,265 clock pins again had a single functional domain.

Not done: the typical corner, the fast corner at 8.696 ns, the arrival and buffering of the
``scan_en`` net, capture on the ECO layout (``top_eco_2`` stays on release 1.0), test patterns and
fault coverage, and the pulse width and slew of ``test_clk`` at 8.696 ns. The census was not made to
fail again on a bad input, since the script has not changed since ``scan_capture_1``. The run's path
reports (``build/capture/capture_*.rpt``) were not read. The SRAM figures at the fast corner rest on
the kit's -55 C views.
