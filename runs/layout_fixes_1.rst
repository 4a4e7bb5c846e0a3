===========================================================================
layout_fixes_1: late scan links and slew on the final routes, revision A
===========================================================================

Two misses of revision A's tops (``runs/spares_1.rst``) came from the flow, not from the spare cells
themselves, and were fixed in the flow (commits 9670a4c, 04846bd, eedd2a2). The lanes and the
release grade's clock tree do not change; the layouts of commit eedd2a2 are those signed off in
``top_signoff_8`` and ``top_g125_signoff_4``.

Late scan links at 125 MHz
==========================

The 125 MHz top's routed layout had four scan links, inside one ``clk_core`` trunk tap, whose
capturing flop was clocked 0.309 to 0.323 ns after the launching flop at the slow corner, against the
0.3 ns of *Borage-PPU specification*, Test (own check ``chain_clocks``). The stitching comes before
the tree, so it cannot see this.

``flow/scan_late.tcl`` now times every flop-to-flop scan link at the slow corner and puts a lock-up
latch (sg13g2_dllrq_1 on the launching flop's clock net, beside the capturing flop, reset tied off)
on each link more than 0.25 ns late. It runs once the tree is built, on placement wires, and again on
the routed extraction at the start of the repair on routed wires.

.. table:: Late-link latches and the latest link without one (slow corner)

   ===================================== ================ ================ ================
   step                                  g115 latches     g125 latches     g125 latest link
   ===================================== ================ ================ ================
   before (spares_1 layouts)             --               --               0.323 ns
   tree built, limit 0.25 ns             0                18               0.316 ns routed
   tree built, limit 0.13 ns (tried)     0                18               (not routed)
   routed wires, limit 0.25 ns           0                10               0.201 ns (flow
                                                                           extraction)
   ===================================== ================ ================ ================

On placement wires the links' lateness is split in two: 18 links above 0.29 ns and none between
0.13 and 0.29 ns, so a lower limit at that step added nothing. The four links that came out late
after routing read 0.18 to 0.19 ns on the tree's placement wires and 0.34 to 0.36 ns on the routed
extraction (the flow's arrival at the late edge; the check's scheduled arrival reads 0.30 to 0.32
ns), so the second step on the routed extraction catches them. At the release grade the latest link
reads 0.113 ns on placement wires and 0.149 ns routed, and no latch is added.

Slew on the final routes
========================

The release grade's top failed ``electrical`` on one net (``top_signoff_7``): the net from a repair
buffer to the input buffer that the flow puts beside a lane pin took 0.48 pF of route behind an x2
buffer, 3.09 ns of slew at the slow corner against 2.51 ns. The route repair's first repair_design
had met it on the first extraction, and later routes lengthened it.

``flow/route_repair.tcl`` now ends with up to three rounds: where the flow's extraction shows a slew
miss, repair_design runs with every other cell held in place, the wires of a net that repair left
as it was are destroyed so that it gets a new global route, and the changes are routed. Attempts:

.. table:: Slew misses in the flow's extraction after each round

   ========================================================== ============== ==============
   rounds                                                     g115           g125
   ========================================================== ============== ==============
   repair only, others free to move                           2, 1, 0        1, 2, 1, 1
   repair with 15% more margin each round                     2, 2, 2, 2     1, 2, 0
   (repair_design then touched 461 and 1,437 nets)
   repair, others held, missed nets' wires destroyed (kept)   2, 1, 0        1, 1, 0
   ========================================================== ============== ==============

A miss that repair could not cure was a detour: a 200 um net of a buf_16 routed down the east strip,
west through a lane channel on TopMetal1 and back, 2.5 mm in all. Upsizing its driver did not help;
a new global route did. Both tops now end with no slew miss in the flow's extraction, and sign-off
agrees (``top_signoff_8``, ``top_g125_signoff_4``).

Figures of the flow (stage reports, 5% OCV)
===========================================

.. table:: Routed tops, setup and hold at the slow and fast corners of mode func (ns)

   ============ ================== ==================
   top          before             after
   ============ ================== ==================
   g115         +0.505 / +0.124    +0.509 / +0.124
   g125         +0.530 / +0.105    +0.504 / +0.111
   ============ ================== ==================

The release grade's top changed only in the slew rounds (28,094 cells before, 28,109 after). The
faster grade's top changed from the tree on (28 latches and their tie cells), and its repairs took
another course: 26,609 cells and 449,931 um2 against 28,085 cells and 472,359 um2 before, with hold
buffers at 0.74% of the area (0.76% before).
