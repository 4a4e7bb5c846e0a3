=====================================================================
revision_b_3: the sticky drop flag on the 125 MHz grade's new layout
=====================================================================

The 125 MHz top was laid out again (``runs/layout_fixes_2.rst``), so its revision B was written again
on that layout: commit 5df116e names the multiplexer input for its netlist, and commit a14f2b0 puts
spare buffers on any spare-gate output that travels more than 450 um. The RTL and testbench patches
and the release grade's revision B are those of ``runs/revision_b_2.rst``.

The multiplexer input
=====================

Bit 11 of the read data register loads, in a read, the OR of two halves of the read multiplexer
(``remap15483``). One half is the nand4 ``remap15456``, whose C input had +2.09 ns of setup slack at
the slow corner in revision A (its other inputs +0.98 to +1.97 ns). During a STATUS read with the flag
set a spare MUX2 holds that input at 0, so the nand4 gives 1 and the bit reads 1. The condition uses
the same decoder nets as before, found again by their function of ``command_addr[11:2]``:
``remap13054/Y`` (the complement of !a4 & ... & !a11, +1.73 ns) and ``_15120_/Y`` (a2 & !a3,
+1.43 ns).

A first whole run (``top_revb_g125_3a``, not kept) failed ``electrical`` alone, on one net: the x1
NOR2 of the pair ``dropped[8]``/``[9]``, placed where copies of the two meet 1.1 mm up the strip, drove
617 um to the NAND2 beside the drop register, with edges of 2.90 ns at its output and 2.97 ns at the
load against 2.51 ns at the slow corner. With commit a14f2b0 that NOR2 reaches its load through two
BUF_2 cells, and the NOR2 of the other pairs, 476 um away in the south band, through one.

What the change uses
====================

.. table:: The change at 125 MHz

   ================================== ================================================
   figure                             value
   ================================== ================================================
   edits in the change file           158 (129 connect and disconnect lines)
   spare cells used                   29 (9 NOR2, 1 OAI21, 5 NAND2, 2 INV, 9 BUF, 1
                                      MUX2, 2 flops) and 1 tie-high cell
   spare groups used / untouched      14 / 15
   nets rerouted (sign-off's count)   454
   upper shapes removed / added       25 / 72 of 132,625
   (Metal5, TopMetal1, TopMetal2)
   routing and antenna violations     0 and 0
   ================================== ================================================

No cell was added, removed, moved or resized, and TopVia2 and TopMetal2 are as in revision A. The
router still moved other nets' wires on Metal5 and TopMetal1 (see the pending list).

New paths
=========

.. table:: Slack of the new paths (ns), the flow's timer on its own extraction, mode func, 125 MHz

   ========================================= ============== ==============
   path                                      setup, slow    hold, fast
   ========================================= ============== ==============
   into the drop register                    +4.247         +0.334
   out of the drop register                  +2.361         +1.446
   into the flag                             +2.361         +0.140
   out of the flag                           +3.488         +0.173
   into rdata[11] through the MUX2           +1.389         +0.849
   rdata[11], all paths                      +0.845         +0.296
   ========================================= ============== ==============

Sign-off
========

Whole runs with ``--record``, 125 MHz, on the layouts of commits c153a5d (revision A) and a14f2b0
(revision B):

.. code-block:: text

   SIGNOFF PASS ppu_lane-g125: 30 passed; not applicable: frozen, rebuilt, levels, faults   # lane_g125_signoff_4 (no --record)
   SIGNOFF PASS borage_ppu-g125: 31 passed; not applicable: frozen, faults, record          # top_g125_signoff_5
   SIGNOFF PASS borage_ppu-revb-g125: 31 passed; not applicable: rebuilt, faults, record    # top_revb_g125_3

Revision A of the top: setup +0.353 ns, hold +0.053 ns (fast corner), 26,492 placed cells,
448,052 um2 of cells, 113.3 mW. Revision B: ``frozen`` with ``base_layers`` passes (454 nets
rerouted), ``equiv`` against the patched synthesis, ``rtl``, the patched testbench on RTL and
netlists, mutants 26 of 30 and 16 of 20, coverage 99.3% of lines and 98.8% of branches, setup
+0.351 ns and hold +0.053 ns at every mode and corner, DRC, LVS and antennas.
