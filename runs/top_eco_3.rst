Top ECO on the layout of release 1.2, as part of make signoff
=============================================================

From release 1.2 on, ``make signoff`` at the release grade builds the ECO of
``eco/borage_ppu.eco`` (one edit, ``repair hold 0.15``) on the routed top, with the extraction of
the top's whole sign-off run, and signs it off whole as ``borage_ppu-eco``. The earlier whole runs of
the ECO were on older layouts (``top_eco_1``, ``top_eco_2`` on release 1.0's). The top of release 1.2
is release 1.1's, rebuilt byte for byte (``make_signoff_6``).

``make eco`` in the project's build, after ``top_signoff_6`` had written the top's extraction, gave
``9_eco.def`` and ``9_eco.gds`` equal to those of the clean checkout (SHA-256 7b700b519b41df87 and
31bfd1c9331b5821)::

    eco: 1 edits in eco/borage_ppu.eco
    eco: 385 cells added, 0 removed, 109 resized, 23 moved, 932 nets to route
    eco: 0 routing violations

Then ``signoff run signoff/borage_ppu.eco.toml --record -j 8`` (``make eco-signoff``'s command with
``--record`` and the cores pinned) took 24 minutes::

    SIGNOFF PASS borage_ppu-eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check found ports, pins, pin order, outline, clock tree and logic unchanged. The router
left no violation, DRC ran all 862 rules of the deck without a marker, and LVS and antennas passed.

.. table:: Worst slack by mode and corner, top of release 1.2 (``top_signoff_6``) and after the ECO (sign-off extraction, 5% OCV)

   ====== ======== ================== ================== ================== ==================
   mode   corner   setup, top         setup, ECO         hold, top          hold, ECO
   ====== ======== ================== ================== ================== ==================
   func   slow     +0.300             +0.294             +0.267             +0.453
   func   typical  +2.105             +2.105             +0.164             +0.278
   func   fast     +2.732             +2.731             +0.090             +0.165
   shift  slow     +11.918            +11.909            +0.267             +0.453
   shift  typical  +14.548            +14.542            +0.164             +0.261
   shift  fast     +16.023            +16.021            +0.090             +0.164
   ====== ======== ================== ================== ================== ==================

.. table:: Other figures

   ================================ ================ ================
   figure                           top              after the ECO
   ================================ ================ ================
   standard-cell area               461,322 um2      465,738 um2
   wire length                      4,577,919 um     4,584,454 um
   signal nets                      28,616           29,001
   power at the workload            102.81 mW        102.82 mW
   static IR drop, VDD / VSS        0.086% / 0.055%  0.086% / 0.055%
   ================================ ================ ================

The ECO raised the top's fast-corner hold in mode func from +0.090 ns, the event SRAM's read address from the
buffer's fetch pointer, to +0.165 ns, for 385 added cells and 1.0% of the top's standard-cell area.
Setup lost 6 ps, on the same recovery path of the core reset into a counter snapshot register. This
run's ``--record`` wrote the ECO's figures into ``runs/signoff.csv`` in place of those of
``top_eco_2``, which a release run had failed against (``make_signoff_6``, first attempt). The own
checks (flat timing and the rest) run on the top without the ECO, as ``make signoff`` orders them;
the ECO was not timed flat.
