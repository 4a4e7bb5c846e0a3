=================================================================
make_signoff_14 and 15: both grades after ``layout_fixes_4``
=================================================================

``make signoff SIGNOFF_FLAGS="--record -j 7"`` ran in the project's build at 125 MHz
(``make_signoff_15``, ``GRADE=g125``) on commit ee36e3f and at the release grade (``make_signoff_14``)
on commit 280817d, which adds a testbench check to ee36e3f and changes nothing that the layouts
read. Each rebuilt both levels from the RTL. The lanes and the release grade's routed top came out as
in ``make_signoff_12`` and ``13``; the 125 MHz top and the release grade's ECO are those of
``runs/layout_fixes_4.rst``. At the release grade the make run was stopped once the ECO's sign-off
had started, and its remaining steps were run as their own make targets, revision B's beside the
ECO's: ``revb-signoff``, ``eco-equiv``, ``revb-equiv``, ``revb-checks``, ``checks scan-check
xprop-check TOP_RUN=borage_ppu-eco``, ``doc/offsets.rst`` and ``handoff-compare``, the commands of
``make signoff``.

Verdicts
========

.. code-block:: text

   # make_signoff_14, release grade
   SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS borage_ppu: 31 passed; not applicable: frozen, faults, record
   top-final-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS borage_ppu-eco: 31 passed; not applicable: rebuilt, faults, record
   eco-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS borage_ppu-revb: 31 passed; not applicable: rebuilt, faults, record
   revb-equiv: Verdict: EQUIVALENT (exit 0)
   revb-checks, checks scan-check xprop-check, doc/offsets.rst handoff-compare: exit 0

   # make_signoff_15, GRADE=g125
   SIGNOFF PASS ppu_lane-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS borage_ppu-g125: 31 passed; not applicable: frozen, faults, record
   top-final-equiv: Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS borage_ppu-revb-g125: 31 passed; not applicable: rebuilt, faults, record
   revb-equiv: Verdict: EQUIVALENT (exit 0)
   sign-off failed: checks-revb checks

Own checks
==========

At 125 MHz every own check passed on revisions A and B but the spare reach: the nearest complete
spare group is 209.1 um from ``hold21883`` at (1642.8, 3676.1) um, against 150 um, on both
revisions (``runs/layout_fixes_4.rst`` gives the cause). It stays in the pending list
(``spare_reach_g125``). Flat timing now meets hold in mode shift with +0.267 ns at the slow corner
and +0.091 ns at the fast corner, and setup with +0.189 ns (revision B +0.182 ns), so the pending
row ``flat_hold_shift_g125`` is removed.

At the release grade every own check passed on revisions A and B, so the pending rows
``flat_setup_g115`` and ``revb_slack_g115`` are removed. Timed flat on the ECO's layout, setup is
+0.072 ns (mode func, slow) and hold +0.073 ns (mode shift, fast); revision B +0.091 ns setup.
Revision B's recovery from the core reset's synchronizer, which missed by 0.055 ns in
``make_signoff_12``, meets with the rest of ``slack``. The routed top, its spare reach (143.0 um),
insertion (3.33 ns), offsets (0.88 / 0.87 ns) and port spreads are those of ``make_signoff_12``.

.. table:: Figures of the whole runs

   ============================== ============================== ==============================
   figure                         g115 (8.696 ns)                g125 (8.0 ns)
   ============================== ============================== ==============================
   lane setup / hold (ns)         +0.590 / +0.128                +0.686 / +0.137
   lane cells, cell area          26,484, 481,500 um2            26,995, 485,305 um2
   top setup / hold (ns)          +0.022 / +0.101                +0.209 / +0.091
   top cells, cell area           28,422, 473,502 um2            28,264, 469,843 um2
   top power (workload)           104.1 mW                       113.9 mW
   ECO setup / hold (ns)          +0.094 / +0.153                no ECO
   ECO cells                      361 added, 96 resized, 5 moved
   revision B setup / hold (ns)   +0.113 / +0.154                +0.202 / +0.091
   revision B upper shapes        3,655 / 4,021 of 174,809       408 / 570 of 134,635
   (removed / added)
   flat setup / hold (ns)         +0.072 / +0.073 (ECO)          +0.189 / +0.091
   mutants, top and lane          26/30, 15/20; 26/30, 14/20     26/30, 14/20; 26/30, 14/20
   coverage, top and lane         99.3/98.8%; 98.7/97.6%         99.3/98.8%; 98.7/97.6%
   clk_core insertion, flat       3.33 ns                        3.43 ns
   largest offset, lane / top     0.88 / 0.87 ns                 0.82 / 0.92 ns
   hold buffers, lane / top       0.91% / 1.06% (ECO 1.85%)      1.12% / 1.35%
   IR drop, lane / top (VDD)      0.28% / 0.33%                  0.29% / 0.38%
   latest link without a latch    lane 0.14 ns, top 0.14 ns      lane 0.10 ns, top 0.23 ns
   ============================== ============================== ==============================

The top's control mutants are 15 of 20 at the release grade, where the run read the testbench of
280817d, whose check on STATUS[8] catches mutant 111, and 14 of 20 at 125 MHz, whose run read that
of ee36e3f. ``signoff run signoff/borage_ppu.toml -D grade=g125 --only design,bench,mutants`` on the
later testbench caught 15 of 20 there too (*Borage-PPU testbench*, Mutants). The bench's wall time,
which the sign-off's guide keeps under 40 s, read 33.9 to 42.4 s in these runs, each beside the
other grade's run and a CI run on a machine of 15 cores.

CI
==

A fresh clone of commit 280817d with an empty HOME ran ``.ci/run`` at nice 19 beside both sign-off
runs: "11 passed, 0 failed" in 1,460 s (24 minutes).

Revision B at the release grade moved 3,655 and added 4,021 shapes of other nets on Metal5 and
TopMetal1, three times as many as on the layout of ``make_signoff_12``, where the ECO's slew repair
had left different routes; the pending row ``revision_b_upper_masks`` carries the new figures.
