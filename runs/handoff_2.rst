Hand-off views of release 1.0, and the timing model against the netlist
========================================================================

``make signoff`` in the clean checkout of commit 264b282 (run ``make_signoff_3``) built the views of
``borage_ppu`` into ``build/handoff/`` from the release layouts: the merged GDS with the four lanes
and all 14 SRAMs, the LEF abstract, the timing model at the slow, typical and fast corners, the
routed netlists of both levels, the SPEF of both levels at each corner and the constraints of both
modes. The LEF, the three timing models and the two constraint files came out byte for byte equal to
the committed ones in ``views/``, which sign-off's ``rebuilt`` check confirmed as well (6 of 6). The
hand-off constraints read back in a fresh session with the routed netlist and gave every slack of
the project's constraints, 444 figures in func and 446 in shift.

The port paths of each interface were timed on the timing model and on the routed netlists with
their parasitics, at the slow and fast corners (``make handoff-compare``). The difference is the
model's slack less the netlist's at the worst port of each interface:

::

    ========= ===== ====== ========== ============ =================== =============== ============= ============
    interface check corner model (ns) netlist (ns) lanes by model (ns) difference (ns) at port       not in model
    ========= ===== ====== ========== ============ =================== =============== ============= ============
    adc       setup slow   8.941      8.941        8.941               +0.000          adc_data0[2]  0
    adc       setup fast   9.820      9.820        9.820               +0.000          adc_data2[12] 0
    adc       hold  slow   1.908      1.909        1.908               -0.001          adc_data0[3]  0
    adc       hold  fast   1.651      1.652        1.651               -0.000          adc_data0[12] 0
    events    setup slow   3.422      3.434        3.434               -0.012          evt_ready     0
    events    setup fast   6.391      6.392        6.392               -0.008          evt_ready     0
    events    hold  slow   1.421      1.411        1.411               +0.010          evt_ready     0
    events    hold  fast   0.442      0.434        0.434               +0.007          evt_ready     0
    apb       setup slow   14.685     14.687       14.687              -0.011          apb_wdata[11] 0
    apb       setup fast   17.173     17.175       17.175              -0.007          apb_wdata[5]  0
    apb       hold  slow   -0.435     -0.439       -0.439              +0.010          apb_wdata[11] 0
    apb       hold  fast   -0.274     -0.276       -0.276              +0.005          apb_wdata[5]  0
    control   setup slow   4.381      4.384        4.384               -0.022          ctl_ts_reset  0
    control   setup fast   4.705      4.706        4.706               -0.016          ctl_ts_reset  0
    control   hold  slow   -1.444     -1.464       -1.464              +0.020          ctl_ts_reset  0
    control   hold  fast   -0.740     -0.755       -0.755              +0.015          ctl_ts_reset  0
    resets    setup slow   8.411      8.422        8.422               -0.011          core_rst_n    0
    resets    setup fast   8.379      8.387        8.387               -0.008          core_rst_n    0
    resets    hold  slow   -2.057     -2.058       -2.058              +0.010          core_rst_n    0
    resets    hold  fast   -0.901     -0.901       -0.901              +0.007          core_rst_n    0
    scan      setup slow   -0.787     -0.783       -0.783              -0.006          scan_out[3]   0
    scan      setup fast   4.641      4.641        4.641               +0.002          scan_in[3]    0
    scan      hold  slow   3.870      3.871        3.871               -0.008          scan_out[7]   8
    scan      hold  fast   1.564      1.564        1.564               -0.003          scan_out[6]   8
    ========= ===== ====== ========== ============ =================== =============== ============= ============

The largest difference is 22 ps, on the control strobes at the slow corner, where the model lumps
the wire from the pin to its first cell into the pin capacitance. The negative hold figures of the
strobes, resets and APB appear on both sides alike: the comparison counts every port from the clock
at the pin, while the project's constraints give those ports budgets against the registers' mean
arrival. The eight scan inputs have no hold arc in the model (``not in model``), since their hold is
false in mode func. What else the model leaves out is listed in *Borage-PPU integration notes*.
