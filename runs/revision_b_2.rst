=======================================================
revision_b_2: the sticky drop flag in metal only, again
=======================================================

``runs/revision_b_1.rst`` left revision B missing setup into ``rdata[11]`` at both grades and the slew
limit on two spare-cell wires at 115 MHz. This record is the change written again
(``flow/revision_b.py`` of commit 4f52ff7) on the revision A layouts of commit eedd2a2: the release
grade's after its hold ECO (``9_eco``, ``top_eco_5``) and the faster grade's routed top
(``top_g125_signoff_4``). The RTL and testbench patches are unchanged.

What changed in the change
==========================

* **Read.** The flag no longer passes a gate in series with bit 11's read multiplexer output. During
  a STATUS read with the flag set, a spare MUX2 holds one input of the multiplexer's last gates at 0,
  which sets the bit: the nand4 ``_16274_``'s C input at g115 (+2.50 ns in revision A) and the nand4
  ``_16253_``'s A input at g125 (+1.84 ns). The condition is an AND of decoder nets that the
  multiplexer already has (command_addr[11:2] = 1 as two or three cubes), ``command_write`` low,
  ``state[1]`` low and the flag, five or six gates in one group beside the APB core, then one or two
  buffers to the MUX2. ``state[0]`` is not needed: holding the input low matters only when the
  register loads, and a STATUS read loads it in EXECUTE only, which ``state[1]`` low tells from
  TEMPLATE_WAIT.
* **Drops.** Each pair of DROPPED's bits is ORed where copies of the two come nearest: at the
  counters' adders or at the registers, no longer at the middle of the registers' spread.
* **Taps.** Copies of a signal are followed through inverter pairs as well as buffers, and a copy with
  wires on Metal5 or above is taken where it is 100 um nearer than any other (300 um before).

A second build on the way, with the ten address bits decoded in spare gates, missed setup by 0.94
and 2.04 ns: the condition's gates spread over three groups, and each hop between groups cost 1.0
to 1.7 ns on x1 gates. With the decoder nets the condition fits in one group.

What the change uses
====================

.. table:: The change at each grade

   ================================== ======================== ========================
   figure                             g115                     g125
   ================================== ======================== ========================
   edits in the change file           150                      142
   spare cells used                   26 (9 NOR2, 2 OAI21,     25 (9 NOR2, 1 OAI21,
                                      5 NAND2, 2 INV, 5 BUF,   5 NAND2, 2 INV, 5 BUF,
                                      1 MUX2, 2 flops) and 2   1 MUX2, 2 flops) and 1
                                      tie-high cells           tie-high cell
   spare groups used / untouched      11 / 18                  10 / 19
   nets routed by the stage           69                       64
   upper shapes removed / added       198 / 352 of 145,434     128 / 183 of 135,977
   (Metal5, TopMetal1, TopMetal2)
   routing violations                 0                        0
   ================================== ======================== ========================

No cell was added, removed, moved or resized, and TopVia2 and TopMetal2 are as in revision A. The
router still moves other nets' wires on Metal5 and TopMetal1, fewer than before (509 / 670 and 332 /
412 in ``revision_b_1``).

New paths
=========

.. table:: Slack of the new paths (ns), the flow's timer on its own extraction, mode func

   ========================== ========== ========== ========== ==========
   path                       g115 setup g115 hold  g125 setup g125 hold
                              slow       fast       slow       fast
   ========================== ========== ========== ========== ==========
   into the drop register     +3.202     +0.367     +2.076     +0.560
   out of the drop register   +2.049     +1.764     +2.237     +1.498
   into the flag              +2.049     +0.184     +2.237     +0.159
   out of the flag            +3.397     +0.184     +1.964     +0.168
   into rdata[11] through     +1.591     +0.828     +1.481     +1.013
   the MUX2
   ========================== ========== ========== ========== ==========

The worst setup of the whole top after the change, in the flow's timer, is +0.493 ns (g115) and
+0.487 ns (g125), on paths that the change does not touch; revision A's are +0.506 and +0.504 ns.

Sign-off
========

Whole run with ``--record`` at the release grade (layout of commit eedd2a2, change of 4f52ff7):

.. code-block:: text

   SIGNOFF PASS borage_ppu-revb: 31 passed; not applicable: rebuilt, faults, record        # top_revb_2

It passes ``frozen`` with ``base_layers`` (no cell added, removed, resized or moved; TopVia2 and
TopMetal2 unchanged; 617 nets rerouted), ``equiv`` against the patched synthesis, ``rtl``, the
patched testbench on RTL and netlists, mutants (26 of 30, 15 of 20) and coverage (99.3% of lines,
98.8% of branches), setup (+0.264 ns, into ``rdata[7]`` from ``idle_q[3]``) and hold (+0.166 ns) at
every mode and corner, DRC, LVS and antennas.

At 125 MHz the revision A layout changed again after this record was started (late-link latches,
``runs/layout_fixes_1.rst``), and the figures above for g125 come from the flow's timer on the
layouts of commits 4f52ff7 and eedd2a2; the sign-off of the faster grade's revision B is in the
README's status.
