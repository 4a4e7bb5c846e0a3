Lane, whole sign-off run
========================

This is the first whole ``signoff run signoff/ppu_lane.toml`` on the routed lane, at every mode
and corner, recorded with ``--record``. It ran on the lane of commit 3ab2204, whose chains are cut
so that none ends on a synchronizer stage. That changed two of the lane's cut points, and the
layout with it. A whole run on the layout before the change, earlier the same day, had given the
same verdict. The run took 17 minutes, most of it in DRC (1,004 s) and mutants (869 s).

::

    SIGNOFF OPEN ppu_lane (not signed off): 27 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  lvs          11 of 11 items passed, 339 s
    PASS  ir           2 of 2 items passed, 373 s
    PASS  gatesim      22 of 22 items passed, 391 s

Every check passed except mutants, which stays in ``signoff/pending``: 22 of 30 caught (85%
asked) and 12 of 20 in control logic (70% asked).

.. table:: Lane, worst slack by mode and corner (sign-off extraction, 5% OCV)

   ====== ============ ============ ============
   mode   corner       setup (ns)   hold (ns)
   ====== ============ ============ ============
   func   slow         +0.624       +0.255
   func   typical      +1.610       +0.181
   func   fast         +2.170       +0.093
   shift  slow         +0.952       +0.255
   shift  typical      +1.174       +0.159
   shift  fast         +1.296       +0.090
   ====== ============ ============ ============

The worst setup path runs from ``rst_core_n`` to the gate of ``u_onset.u_sample_gate``. The worst
hold paths end at the history SRAM's ``B_DIN`` pins (func) and at the template SRAM's ``A_DIN`` from
``tpl_wdata`` (shift, fast).

.. table:: Lane, other figures of the run

   ============================== ======================================
   figure                         value
   ============================== ======================================
   DRC violations                 0 (862 rules; SRAM insides not checked)
   static IR drop                 VDD 0.044%, VSS 0.032%
   coverage                       98.6% of lines, 97.6% of branches
   placed cells                   25,930
   standard-cell area             474,012 um2
   utilization                    60.4% (cells and SRAMs over the core)
   die                            1,599.36 x 774.90 um
   power, workload                18.4 mW
   clk_core arrival, slow         1.67 ns mean; skew 0.71 ns
   ============================== ======================================
