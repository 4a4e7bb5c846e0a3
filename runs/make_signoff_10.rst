=================================================================
Release 1.3 from a clean checkout, both grades, revisions A and B
=================================================================

Release 1.3 adds spare cells and REVISION to both levels (revision A) and the metal-only fix of
revision B to the top, at both grades. ``make signoff`` now builds, at the release grade, the lane,
the routed top, its hold ECO and revision B on the ECO layout, and at 125 MHz the lane, the routed
top and revision B on it; it signs off each whole and runs the own checks on revisions A and B.

First pair, commit 993f5be
==========================

Commit 993f5be was cloned into two new folders beside the project, each with an empty build folder
under /var/cache and the locked limits beside it, and both grades were started at once::

    make signoff SIGNOFF_FLAGS="--release -j 7"              # make_signoff_8, 4,487 s
    make signoff GRADE=g125 SIGNOFF_FLAGS="--release -j 7"   # make_signoff_9, 3,343 s

Both ended with exit 0, every sign-off verdict SIGNOFF PASS and every own check passing. Both left
their checkout changed in one file: the offset listing (``doc/offsets.rst``,
``doc/offsets_g125.rst``), which ``make signoff`` writes from the routed levels. The committed
listings came from the layouts before the routed-wire slew rounds (115 MHz) and before the 125 MHz
top's last layout, so they named other layouts and other offsets: at 115 MHz the largest stayed
0.918 ns and some group means moved by 1 to 2 ps, at 125 MHz the largest went from 1.036 to 1.013
ns. The listings were committed again from these
runs in f49a9eb, with the routed top's picture, and both grades were run again.

Release runs, commit f49a9eb
============================

The same steps in two new clones of f49a9eb::

    make signoff SIGNOFF_FLAGS="--release -j 7"              # make_signoff_10, 4,387 s
    make signoff GRADE=g125 SIGNOFF_FLAGS="--release -j 7"   # make_signoff_11, 3,340 s

.. code-block:: text

   SIGNOFF PASS ppu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS borage_ppu: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS borage_ppu-eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS borage_ppu-revb: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS ppu_lane-g125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS borage_ppu-g125: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS borage_ppu-revb-g125: 32 passed; not applicable: rebuilt, faults

Both ended with exit 0 and left their checkout clean: the offset listings and hand-off views they
wrote equal the committed ones. The own checks of both revisions passed at both grades (figures in
the README's targets table and Revision B section).

Layouts
=======

.. table:: SHA-256 (first 12 digits) of the layouts, the project's build against the release runs

   ===================================== ============== ============== ==============
   file                                  project build  993f5be        f49a9eb       
   ===================================== ============== ============== ==============
   ``build/ppu_lane/final.def``          86d87faa8bd7   86d87faa8bd7   86d87faa8bd7  
   ``build/ppu_lane/final.gds``          1f2b79ab1970   1f2b79ab1970   1f2b79ab1970  
   ``build/borage_ppu/final.def``        8b7650fded05   8b7650fded05   8b7650fded05  
   ``build/borage_ppu/final.gds``        d72f587aa068   d72f587aa068   d72f587aa068  
   ``build/borage_ppu/9_eco.def``        not built      84d4e835db5e   84d4e835db5e  
   ``build/borage_ppu/9_eco.gds``        not built      185fba006bd1   185fba006bd1  
   ``build/borage_ppu/10_revb.def``      not built      def17dbfac58   def17dbfac58  
   ``build/borage_ppu/10_revb.gds``      not built      5a9a8fd987bb   5a9a8fd987bb  
   ``build/g125/ppu_lane/final.def``     efc9b9bbf35b   efc9b9bbf35b   efc9b9bbf35b  
   ``build/g125/ppu_lane/final.gds``     8e334599eb6d   8e334599eb6d   8e334599eb6d  
   ``build/g125/borage_ppu/final.def``   c3f07c75d849   c3f07c75d849   c3f07c75d849  
   ``build/g125/borage_ppu/final.gds``   3c3e572e219b   3c3e572e219b   3c3e572e219b  
   ``build/g125/borage_ppu/10_revb.def`` 8da45b540f5b   8da45b540f5b   8da45b540f5b  
   ``build/g125/borage_ppu/10_revb.gds`` b0f8208672a5   b0f8208672a5   b0f8208672a5  
   ===================================== ============== ============== ==============

The project's build did not build the 115 MHz ECO and revision B; the release runs
built them twice, alike. The whole runs with ``--record`` judged: ``lane_signoff_7`` and
``lane_g125_signoff_3`` (lanes, unchanged since), ``top_signoff_8`` (115 MHz top; a run of it in the
project's build on this layout gave the same setup, hold, cell area and cell count),
``top_g125_signoff_5`` and ``top_revb_g125_3`` (125 MHz top and revision B, the layouts above), and
``top_eco_5`` and ``top_revb_2`` (115 MHz ECO and revision B, made in an earlier build on the same
routed top; the release runs' ``record`` checks hold their figures within 2%).

CI
==

A fresh clone of f49a9eb ran ``.ci/run`` with an empty HOME while ``make_signoff_10`` was still going:
"11 passed, 0 failed" after 683 s.
