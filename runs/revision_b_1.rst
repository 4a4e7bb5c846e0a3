===================================================
revision_b_1: the sticky drop flag in metal only
===================================================

Revision B makes STATUS[11] a sticky flag of events dropped at the buffer and sets REVISION to 1,
by rewiring spare and revision cells of revision A (commits 0716dde, 326aece, e369b4d). The change
file is written from each grade's start layout by ``flow/revision_b.py`` and applied by
``flow/metal_eco.tcl``: the release grade's from its hold ECO (``9_eco``), the faster grade's from
its routed top.

What the change uses
====================

.. table:: The change at each grade

   ================================== ======================== ========================
   figure                             g115                     g125
   ================================== ======================== ========================
   edits in the change file           196                      198
   spare cells used                   36 (33 gates and flops,  37 (33 and 4 tie-high),
                                      3 tie-high), 12 groups   11 groups
   spare groups left untouched        17 of 29                 18 of 29
   nets routed (pins changed)         84                       86
   nets rerouted, sign-off's count    737                      1,137
   shapes moved on Metal5 / TopMetal1 1,087 / 92 of 145,147    709 / 35 of 139,420
   upper shapes removed / added       509 / 670                332 / 412
   routing violations                 0                        0
   REVISION read from the layout      1                        1
   ================================== ======================== ========================

Every shape on TopVia2 and TopMetal2 stays as it was, and no cell was added, removed, moved or
resized (``frozen`` with ``base_layers``, both grades). The change's own wires keep to Metal1 to
Metal4, but the router moves wires of other nets on Metal5 and TopMetal1 to make room, so the masks
that differ from revision A are Metal1 to TopMetal1 and the vias between them. The three ways of
routing that were tried are in *Engineering changes*, Metal-only changes.

The first build put the drop OR's output through five buffers straight into the flag, which missed
setup by 2.1 ns at g125: the OR's x1 gates drive long wires, and 3.5 mm of strip came on top. The
drops of a cycle are now registered in a spare flop near the event buffer (the RTL patch follows).
A tap on a buffer copy that already drove eight loads failed sign-off's fanout check at g125; the
script now takes copies with room under the limit.

New paths
=========

.. table:: Slack of the new paths (ns), the flow's timer on its own extraction, mode func

   ========================== ========== ========== ========== ==========
   path                       g115 setup g115 hold  g125 setup g125 hold
                              slow       fast       slow       fast
   ========================== ========== ========== ========== ==========
   into the drop register     +2.877     +0.308     +5.063     +0.376
   out of the drop register   +1.870     +1.869     +0.995     +2.051
   into the flag              +1.870     +0.184     +0.995     +0.161
   out of the flag            +1.073     +0.184     -0.533     +0.508
   into rdata[11]             -1.499     +0.630     -2.519     +0.974
   ========================== ========== ========== ========== ==========

Hold meets on every new path. Setup misses into ``rdata[11]``, the read data register's bit 11.
The flag's read logic stands in series with that bit's own read multiplexer, whose output had little
to spare, and at g115 the tap on ``state[1]`` hangs a long branch on a weak flop, whose output then
slews at 1.12 ns and slows every path from it, ``tpl_write[3]`` among them (-0.15 ns). At g125 the
placer put ``rdata[11]`` in the channel between lanes 0 and 1, 690 um from the nearest spare group,
so the multiplexer's output and the new bit cross that distance twice on x1 cells. A next change
would take the flag into the read data beside that path, and tap ``state`` through a spare buffer.

Sign-off
========

Whole runs with ``--record`` on the layouts of commit e369b4d:

.. code-block:: text

   SIGNOFF PASS borage_ppu-eco: 31 passed; not applicable: rebuilt, faults, record                    # top_eco_4
   SIGNOFF FAIL borage_ppu-revb (not signed off): 29 passed; failed: slack, electrical; ...           # top_revb_1
   SIGNOFF FAIL borage_ppu-revb-g125 (not signed off): 29 passed; failed: electrical; open: slack; ... # top_revb_g125_2

Both revision B runs pass ``frozen`` (no cell added, removed, resized or moved; TopVia2 and
TopMetal2 unchanged), ``equiv`` against the patched synthesis, ``rtl`` against the patched RTL, the
patched testbench on RTL and in gate-level runs, its mutants (26 of 30 and 15 of 20, as revision A)
and coverage (99.3% of lines, 98.8% of branches), DRC, LVS, antennas, IR, power and hold at every
corner. ``top_revb_1`` started before the pending rows were written, so its misses show as failed.
``top_revb_g125_2`` failed ``electrical`` only because a pending row for a slew of the first g125
build (``top_revb_g125_1``, before the fanout fix) no longer matched anything; the row was removed.
At g125 its fast-corner hold is +0.045 ns, as in revision A.

The own checks on revision B: flat timing of both levels with the lanes passes hold in both modes at
both corners (g115: +0.375, +0.131, +0.023, +0.079 ns; g125: +0.259, +0.045, +0.140, +0.045 ns in
func slow, func fast, shift slow, shift fast) and setup in mode shift, and misses setup in mode func
at the slow corner by the same paths into ``rdata[11]`` (-1.479 and -2.578 ns). The spare-cell report
reads REVISION 1 from both layouts and lists the spares used. Insertion, the scan chain clocks and the
scan shift were not run on revision B; its clock tree and chains are those of revision A, which
``frozen`` confirms for the tree.
