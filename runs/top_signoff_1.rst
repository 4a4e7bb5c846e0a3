Top, first complete whole sign-off run
======================================

This is the first whole ``signoff run signoff/borage_ppu.toml`` at the top that ran to its
verdict, recorded with ``--record``. It judged the top of commit 3ab2204 (chains kept to one
trunk tap), built on the lane of ``lane_signoff_1``. It took 26 minutes, DRC 1,560 s of them.

::

    SIGNOFF FAIL borage_ppu (not signed off): 24 passed; failed: gatesim, antenna, lvs;
    open: mutants, crossings, levels

Gatesim and LVS failed only because their pending rows had nothing left under them: the
assertions now wait for the resets, and LVS takes the lane as a checked block. DRC passed with no
marker, and static IR drop was 0.090% (limit 1.5%).

.. table:: Top, items that failed or stayed open

   ============ =========================================================================== =========================
   check        what it reported                                                            what followed
   ============ =========================================================================== =========================
   antenna      ``net15516`` at ``u_lane2/cfg_wdata[6]``, Metal4 ratio 389 (limit 200);      gate areas on every layer
                ``net2848`` at ``u_lane3/tpl_wdata[3]``, ratio 243                           in the lane's abstract
   crossings    ``u_reset.u_core_to_apb.stage[2]`` (pclk) into ``scan_out[7]``, which func   chains end in clk_core
                mode times against clk_core
   levels       the lane's run is OPEN (mutants)                                            better tests
   mutants      25 of 30 caught (85% asked); control 15 of 20 passes                        better tests
   ============ =========================================================================== =========================

.. table:: Top, worst slack by mode and corner (sign-off extraction, 5% OCV)

   ====== ============ ============ ============
   mode   corner       setup (ns)   hold (ns)
   ====== ============ ============ ============
   func   slow         +0.026       +0.315
   func   typical      +1.786       +0.190
   func   fast         +2.546       +0.113
   shift  slow         +12.588      +0.315
   shift  typical      +15.052      +0.190
   shift  fast         +16.286      +0.114
   ====== ============ ============ ============

The flow's own report on the same layout read +0.347 ns of setup at the slow corner. Sign-off
extracts the slow corner with 1.12 times the capacitance and the fast one with 0.88 times it,
while the flow repaired on its extraction as written. The next layout, with the chains ending in
clk_core, showed the gap as a miss: the flow read +0.307 ns and sign-off -0.032 ns on
``u_lane0/stat_index[8]`` to ``u_strobes.index_value[15]``, where a ``buf_1`` drove 117 fF and a
``nand2_2`` 107 fF. The flow now reads scaled copies of its extraction for repair, for its
reports and for the lane's timing views.
