Release 1.2 from a clean checkout, both grades and the ECO
==========================================================

Release 1.2 keeps the RTL, constraints, flow and layouts of release 1.1 and changes the testbench,
the 125 MHz design descriptions and ``make signoff``, which now builds the ECO of
``eco/borage_ppu.eco`` on the routed top of the release grade and signs it off whole
(``top_eco_3``).

First attempt, commit 40bbdaa
-----------------------------

Commit 40bbdaa was cloned into a new folder beside the project, with an empty build folder, and
both grades were started at once from it::

    make signoff SIGNOFF_FLAGS="--release --record -j 7"
    make signoff GRADE=g125 SIGNOFF_FLAGS="--release --record -j 7"

Sign-off refused every run at once, ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, and both targets were stopped. They were started again with
``SIGNOFF_FLAGS="--release -j 5"``, and the four whole runs with ``--record`` ran in the project's
build on the same layouts (``lane_signoff_6``, ``top_signoff_6``, ``lane_g125_signoff_2``,
``top_g125_signoff_2``, below)::

    SIGNOFF PASS ppu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS borage_ppu: 32 passed; not applicable: frozen, faults
    SIGNOFF FAIL borage_ppu-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
    SIGNOFF PASS ppu_lane-g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS borage_ppu-g125: 32 passed; not applicable: frozen, faults

The 125 MHz target ended without a failure in 63 minutes, every own check passing. The release
grade's target failed on the ECO's ``record`` check alone, after 90 minutes: ``runs/signoff.csv``
held the ECO's figures from ``top_eco_2``, made on the layout of release 1.0, and the layout of
release 1.1 differs from it by more than the 2% the check allows::

    fail cell_area_um2: 4.6574e+05, recorded as 4.4627e+05 (within 8.93e+03)
    fail setup_slack_ns: 0.29414, recorded as 0.75026 (within 0.174)
    fail synth_cells: 17328, recorded as 16962 (within 339)
    fail wire_length_um: 4.5845e+06, recorded as 4.7067e+06 (within 9.41e+04)

Every other check of the ECO passed, and every own check of the grade passed. The ECO was therefore
signed off whole with ``--record`` on the same layout (``top_eco_3``), its figures committed, and
both grades were run again from the release commit.

Layouts
-------

Both targets rebuilt every layout byte for byte as release 1.1's, and the ECO as the project's own
``make eco`` on the same top:

.. table:: SHA-256 (first 16 digits) of the clean checkout's layouts, the project's build and release 1.1's clean checkout

   ====================== ================== ================== ==================
   file                   clean checkout     project's build    release 1.1
   ====================== ================== ================== ==================
   g115 lane, final.def   b5c1400843a09e01   b5c1400843a09e01   b5c1400843a09e01
   g115 lane, final.gds   b7f550a123ddfbe1   b7f550a123ddfbe1   b7f550a123ddfbe1
   g115 lane, final.v     61e3d4027315bd1c   61e3d4027315bd1c   61e3d4027315bd1c
   g115 top, final.def    b9f8c3a5b57b94bb   b9f8c3a5b57b94bb   b9f8c3a5b57b94bb
   g115 top, final.gds    e0a4266b969de99d   e0a4266b969de99d   e0a4266b969de99d
   g115 top, final.v      590fa6850cd7ea64   590fa6850cd7ea64   590fa6850cd7ea64
   g115 top, 9_eco.def    7b700b519b41df87   7b700b519b41df87   (no ECO)
   g115 top, 9_eco.gds    31bfd1c9331b5821   31bfd1c9331b5821   (no ECO)
   g125 lane, final.def   d0b28df475fdda51   d0b28df475fdda51   d0b28df475fdda51
   g125 lane, final.gds   40e0115f68451c9f   40e0115f68451c9f   40e0115f68451c9f
   g125 lane, final.v     5e1900789cd15f42   5e1900789cd15f42   5e1900789cd15f42
   g125 top, final.def    38c463a92d23c340   38c463a92d23c340   38c463a92d23c340
   g125 top, final.gds    8f9204d387e2583a   8f9204d387e2583a   8f9204d387e2583a
   g125 top, final.v      da1f9270729519fc   da1f9270729519fc   da1f9270729519fc
   ====================== ================== ================== ==================

Whole runs with the record
--------------------------

Run in the project's build at commit c24e6cd (the testbench of bbf4b8e), on the layouts above, with
``signoff run signoff/LEVEL.toml [-D grade=g125] --record -j 5``, one after another:

::

    SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record          # lane_signoff_6, 27 min
    SIGNOFF PASS borage_ppu: 31 passed; not applicable: frozen, faults, record                         # top_signoff_6, 37 min
    SIGNOFF PASS ppu_lane-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record     # lane_g125_signoff_2, 25 min
    SIGNOFF PASS borage_ppu-g125: 31 passed; not applicable: frozen, faults, record                    # top_g125_signoff_2, 33 min

Their figures equal those of release 1.1's whole runs (``lane_signoff_5``, ``top_signoff_5``,
``grade_signoff_1``): setup and hold slack, area, wire length, IR drop and power
(102.81 mW and 111.91 mW at the workload; the drifting clocks and ``evt_ready`` gaps did not move the
workload's activity by as much as 0.01 mW). The testbench's figures are in ``bench_drift_1``:
mutants 26 of 30 and 15 of 20 at the top and 26 of 30 and 14 of 20 at the lane in both grades,
coverage 99.3% of lines and 98.8% of branches at the top and 98.6% and 97.6% at the lane,
``bench_pulse_rate_kps`` 4,422 and 4,806, loss 34.99%.

Release run
-----------

Commit 58321f5, which adds the records above to 40bbdaa, was cloned again into a new folder with an
empty build folder, and both grades were run at once from it::

    make signoff SIGNOFF_FLAGS="--release -j 7"              # make_signoff_6, 69 minutes
    make signoff GRADE=g125 SIGNOFF_FLAGS="--release -j 7"   # make_signoff_7, 49 minutes

    SIGNOFF PASS ppu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS borage_ppu: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS borage_ppu-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ppu_lane-g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS borage_ppu-g125: 32 passed; not applicable: frozen, faults

Both targets ended with exit status 0 and the checkout was clean afterwards, so ``doc/offsets.rst``,
``doc/offsets_g125.rst`` and the views came out as committed. The layouts and the ECO's were those of
the table above, byte for byte. Every own check passed in both grades with release 1.1's figures,
for example flat setup and hold +0.299 and +0.074 ns at 8.696 ns and +0.325 and +0.049 ns at 8.0 ns,
``clk_core`` insertion 3.364 and 3.291 ns, and the largest offsets 0.952 and 0.877 ns at the top.
CI from a fresh clone of 58321f5 with an empty HOME: "11 passed, 0 failed" in 802 s alone, and in
1,221 s beside the two release runs at the lowest priority.
