======================================================================
layout_fixes_3: both tops laid out again with the APB's second command
======================================================================

The APB change of b417522 adds a second held command to the top, about 50 flops and their
multiplexers at the north end of the strip. Both grades' tops were laid out again from synthesis
with the flow of c968672; the lanes, whose RTL did not change, came out as before.

Global route
============

With the placement aim of release 1.3's last change (``-routability_target_rc_metric 0.9``) both
tops ended global route with overflow. At 115 MHz 11 gcell edges were short: four in the west margin
at lane 3's corners, where ``u_link0`` and ``u_link1`` head-event nets ran, three in the strip beside
lane 2, and crossings of capacity 0 at the lanes' east edges. At 125 MHz 4 edges were short, in the
west margin beside lane 3::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 367.2) to (43.2, 1130.4) um: 310
    nets must cross its edge, and at these settings the router counts 314 tracks across it.

The nets that cross there join logic that placement puts in the channels between lanes and in the
west margin (about 1,600 to 1,900 cells in the margin, 450 to 1,000 in each channel) with the strip
and the band, and must turn round lane 3, whose area leaves the top no tracks.

.. table:: Gcell edges short of tracks after global route

   ========================================================== ========== ==========
   placement                                                  115 MHz    125 MHz
   ========================================================== ========== ==========
   aim 0.9 (release 1.3's flow)                               11         4
   aim 0.85                                                   8          0
   aim 0.80                                                   1          7
   aim 0.85, density 0.5                                      657        not run
   aim 0.9, soft placement blockage over the west margin      1,003      not run
   ========================================================== ========== ==========

A higher density packed the strip, and the blockage sent the margin's cells into the channels, whose
nets then crossed the lanes' areas. Since the short edges move about from one placement to the next,
are one or two tracks each and lie where detailed routing has room, the top's global route now
accepts overflow (``route_allow_congestion``) at aim 0.85, and the detailed route stage stops if any
violation is left. At 115 MHz the 8 edges closed in detailed routing with no violation; at 125 MHz
there were none.

Unit regions
============

Looking at where the strip's logic stood showed that the top's unit regions (*Borage-PPU
specification*, Floorplan) hold only 16 cells once placement starts. The floorplan matches cells to
units by name, which only the registers carry, and the scan swap replaces each flop by a new
instance, which belongs to no region. Restoring the swapped flops to their regions left detailed
placement 39,427 sites short, and 14,756 with lane 0's link region clipped below the APB's, with
worst slacks of -8 ns during timing-driven placement, since the units' logic stayed free while their
registers were fenced. This was not kept. The units' cells are placed by their connections, and the
link head registers of lanes 2 and 3, for instance, stand in the south band beside the merge.

Late scan links
===============

On the 125 MHz top's routes four scan links into the APB's read data registers, which placement put
in the north margin on the latest tap, were 0.314 to 0.331 ns late. No leaf with room and a clock no
later than the launching flop's plus 0.05 ns lay within 600 um of the capturing flops (one lay within
1,000 um), so ``scan_late`` stopped the route repair stage. Such a link's latch now hangs on the
launching flop's own leaf, beside that leaf's driver: 7 latches at 125 MHz (4 of them this way), none
at 115 MHz.

.. code-block:: text

   0.331 ns  u_apb.u_core.rdata\[8\]$_DFFE_PP_ after u_strobes.veto$_DFF_PP0_: scan_route_lockup_0 on clknet_leaf_42_core_tap_margin_x
   0.328 ns  u_apb.u_core.rdata\[20\]$_DFFE_PP_ after u_apb.u_core.rdata\[14\]$_DFFE_PP_: scan_route_lockup_1 on clknet_leaf_14_core_tap_margin_x

Results
=======

.. table:: Routed tops, flow timer at the slow (setup) and fast (hold) corners, and sign-off's
   ``slack``, ``electrical``, ``clocks`` and ``rtl`` checks alone

   ============================= ======================== ========================
   figure                        115 MHz                  125 MHz
   ============================= ======================== ========================
   flow setup / hold (ns)        +0.134 / +0.111          +0.088 / +0.093
   sign-off setup / hold (ns)    +0.022 / +0.101          +0.203 / +0.091
   placed cells, cell area       28,364, 473,186 um2      28,123, 468,268 um2
   hold buffers                  1.06%                    1.12%
   rtl, electrical, clocks       pass                     pass
   ============================= ======================== ========================

The 115 MHz top keeps only 0.022 ns of setup at sign-off, against +0.274 ns in release 1.3.
