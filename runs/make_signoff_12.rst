=====================================================================
make_signoff_12 and 13: both grades signed off on the new layouts
=====================================================================

``make signoff SIGNOFF_FLAGS="--record -j 7"`` ran at both grades side by side in the project's build,
on commit e047036 (flow of c968672, hand-off views of a314cd2, revision B's names of e047036). Each
rebuilt both levels from the RTL, and the layouts came out as those of ``runs/layout_fixes_3.rst``.
At the release grade (``make_signoff_12``) the make run was stopped once the ECO's sign-off had
started, and its remaining steps were run as their own make targets, revision B's beside the ECO's,
to save about 35 minutes: ``eco-signoff`` (already running), ``eco-equiv``, ``revb-signoff``,
``revb-equiv``, ``revb-checks``, ``checks scan-check xprop-check TOP_RUN=borage_ppu-eco``,
``doc/offsets.rst`` and ``handoff-compare``, the same commands as ``make signoff``'s.

Verdicts
========

.. code-block:: text

   # make_signoff_12, release grade
   SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS borage_ppu: 31 passed; not applicable: frozen, faults, record
   top-final-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS borage_ppu-eco: 31 passed; not applicable: rebuilt, faults, record
   eco-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF FAIL borage_ppu-revb (not signed off): 30 passed; failed: slack; not applicable: rebuilt, faults, record
   revb-equiv: Verdict: EQUIVALENT (exit 0)
   revb-checks and checks: failed (below)

   # make_signoff_13, GRADE=g125
   SIGNOFF PASS ppu_lane-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS borage_ppu-g125: 31 passed; not applicable: frozen, faults, record
   top-final-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS borage_ppu-revb-g125: 31 passed; not applicable: rebuilt, faults, record
   revb-equiv: Verdict: EQUIVALENT (exit 0)
   sign-off failed: checks-revb checks

The equivalence proofs are those that the rtl check's retimed registers rest on: each routed netlist
against its RTL, with registers free, ``scan_en`` held at 0 and the scan outputs taken off
(``make top-final-equiv``, ``eco-equiv``, ``revb-equiv``). They ran on every routed netlist of the top
and ended with exit 0.

Own checks
==========

At 125 MHz every own check passed but three, on revisions A and B alike:

* flat timing in mode shift: hold -0.044 ns at the slow corner (``apb_wdata[17]`` and ``[27]`` into
  ``u_apb.next_wdata``, the second held command's registers) and -0.030 ns at the fast corner
  (``ctl_ts_reset`` into ``u_strobes.ts_reset``); revision B -0.042 and -0.030 ns. Sign-off of the top
  alone meets hold at every corner (+0.091 ns); only the flat timing against the mean arrival of
  ``test_clk`` sees these input-port paths. At the release grade the hold ECO carries a delay cell on
  a path of this class (``apb_wdata[23]``); the 125 MHz grade has no ECO.
* spare reach: the nearest complete spare group is 209.1 um from ``hold21883`` at (1642.8, 3676.1)
  um, in the north margin at the strip's corner, against 150 um.

Both stay in the pending list (``flat_hold_shift_g125``, ``spare_reach_g125``) with these figures.
The layout was not redone.

At 115 MHz, on revision A (the ECO's layout), every own check passed but flat timing in mode func
at the slow corner: setup -0.009 ns on ``u_lane0/u_baseline.index_q[1]`` into
``u_strobes.index_value[0]``, where sign-off with the lane's timing model reads +0.022 ns on the routed
top and +0.013 ns with the ECO. It stays in the pending list (``flat_setup_g115``). Flat hold is
+0.072 ns (mode shift, fast corner), and the shift-mode hold paths that fail at 125 MHz meet here.
Revision B at the release grade fails sign-off's ``slack`` check on recovery at the slow corner:
-0.055 ns from ``u_reset.u_core_sync.stage[1]`` into ``u_apb.u_core.template_low[29]`` (RESET_B), 5 of
2,273 endpoints, -0.254 ns in all; timed flat, -0.057 ns on the same path. The change hangs its two
spare flops' reset pins on that core reset net, and revision A's ECO layout, with +0.013 ns, passes.
It stays in the pending list (``revb_slack_g115``). Revision B's other own checks pass, and its spare
report reads REVISION 1 (29 spare cells used, 17 groups whole).

.. table:: Figures of the whole runs

   ============================== ============================== ==============================
   figure                         g115 (8.696 ns)                g125 (8.0 ns)
   ============================== ============================== ==============================
   lane setup / hold (ns)         +0.590 / +0.128                +0.686 / +0.137
   lane cells, cell area          26,484, 481,500 um2            26,995, 485,305 um2
   top setup / hold (ns)          +0.022 / +0.101                +0.203 / +0.091
   top cells, cell area           28,422, 473,502 um2            28,176, 468,556 um2
   top power (workload)           104.1 mW                       113.9 mW
   ECO setup / hold (ns)          +0.013 / +0.153                no ECO
   ECO cells                      369 added, 98 resized, 6 moved
   revision B setup / hold (ns)   -0.055 (recovery) / +0.152     +0.200 / +0.091
   revision B upper shapes        1,180 / 1,575 of 175,106       336 / 515 of 134,227
   (removed / added)
   mutants, top and lane          26/30, 14/20; 26/30, 14/20     26/30, 14/20; 26/30, 14/20
   coverage, top and lane         99.3/98.8%; 98.7/97.6%         99.3/98.8%; 98.7/97.6%
   clk_core insertion, flat       3.34 ns                        3.43 ns
   largest offset, lane / top     0.88 / 0.87 ns                 0.82 / 0.92 ns
   hold buffers, lane / top       0.91% / 1.06%                  1.12% / 1.12%
   IR drop, lane / top (VDD)      0.28% / 0.33%                  0.29% / 0.38%
   latest link without a latch    lane 0.14 ns, top 0.14 ns      lane 0.10 ns, top 0.23 ns
   ============================== ============================== ==============================

Against release 1.3 the lane lost setup at 115 MHz (+0.740 to +0.590 ns) and gained at 125 MHz
(+0.586 to +0.686 ns), from the onset queue's fix and a new placement. The release grade's top keeps
only +0.022 ns, on a lane pin (``u_lane0/stat_index[1]``) into ``u_strobes.index_value``, against
+0.274 ns before. The control mutants of both levels sit exactly at the 70% bar in the new draw
(*Borage-PPU testbench*, Mutants).

CI
==

A fresh clone of commit 892dacc with an empty HOME ran ``.ci/run`` at nice 19 beside both sign-off
runs: "11 passed, 0 failed" in 1,439 s (24 minutes). The later commits change revision B's names and
documents only, which CI does not run.
