Release 1.1 from a clean checkout, both grades
==============================================

Commit 2c62ef0 was cloned into a new folder beside the project, with an empty build folder, and both
grades were run at once from it, each with six threads for the flow:

::

    make signoff SIGNOFF_FLAGS=--release PNR_THREADS=6 SYNTH_THREADS=6           # make_signoff_4, 52 min
    make signoff GRADE=g125 PNR_THREADS=6 SYNTH_THREADS=6                         # make_signoff_5, 74 min

Each rebuilt its grade from synthesis, signed off the lane and then the top, ran the own checks,
wrote its offset listing and built and compared its hand-off views. Both targets ended with exit
status 0, and the checkout was clean afterwards, so ``doc/offsets.rst``, ``doc/offsets_g125.rst`` and
the views came out as committed.

::

    SIGNOFF PASS ppu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS borage_ppu: 32 passed; not applicable: frozen, faults
    SIGNOFF PASS ppu_lane-g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN borage_ppu-g125 (not signed off): 31 passed; open: mutants; not applicable: frozen, faults

.. table:: Layouts against those of the recorded whole runs (SHA-256, first 16 digits)

   ====================== ================== ==================
   file                   clean checkout     whole runs
   ====================== ================== ==================
   g115 lane, final.def   b5c1400843a09e01   b5c1400843a09e01
   g115 lane, final.gds   b7f550a123ddfbe1   b7f550a123ddfbe1
   g115 top, final.def    b9f8c3a5b57b94bb   b9f8c3a5b57b94bb
   g115 top, final.gds    e0a4266b969de99d   e0a4266b969de99d
   g125 lane, final.def   d0b28df475fdda51   d0b28df475fdda51
   g125 top, final.def    38c463a92d23c340   38c463a92d23c340
   ====================== ================== ==================

Since the layouts are the same, every figure equals that of ``top_signoff_5`` and ``grade_signoff_1``
and the record check passed against ``runs/signoff.csv``. The own checks printed the same figures,
for example flat setup +0.299 ns and flat hold +0.074 ns for g115, and all passed in both grades.

The 125 MHz grade ran without the release bars, because its top has the mutant item of the pending
list open (``grade_mutants_2``). Not run: the ECO stage, which ``make signoff`` does not build.
