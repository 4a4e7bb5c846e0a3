===================================================================
queue_layout_1: trial layouts of the top with the APB command queue
===================================================================

The APB port's command queue (commits ec3ed49 to 27c98fa) was laid out at both grades with
``make top-final`` in the project's build, to judge it before a whole ``make signoff``. The lanes
were not changed, and their layouts were rebuilt byte for byte. At the release grade the top met timing once the
flow could clock a late scan link's latch; at 125 MHz it missed by 1.77 ns.

Eight entries
=============

The first placement (commit ec3ed49) ended at -1.339 ns at the release grade, on the scan link from
lane 3's scan output into ``u_apb.entry_wdata[190]/SCD``. The stitching by location had led a lane's
chain into a pclk flop of the queue, and in mode func the kit's scan flops still check SCD, so the
step was timed as clk_core into pclk. The constraints now bound a scan step out of a lane into a
pclk or ro_clk flop like the one into adc_clk (fd7977c), and placement then ended at +0.532 ns.

With the queue's later form (1ca6999, eight entries) both tops were built to the end:

.. code-block:: text

   release grade   7_1 global route: [WARNING GRT-9012] 9% of the die asks for more than detailed
                   routing can fill, up to 168% near (1540.8, 3614.4) um
                   8_final  func_slow  WNS -12.232  TNS -22665.668
                   u_reset.u_core_sync.stage[1] -> u_counters.snapshot[284]/RESET_B (recovery),
                   through about a hundred load_slew buffers in series
   125 MHz         7_1 global route: up to 178% near (1555.2, 3614.4) um
                   7_3 route repair  func_slow  WNS -1.130  TNS -309.197
                   u_apb.u_core.rdata[19]/D, u_link1.head_event[19]/D, u_event_buffer.dropped[7]/RESET_B

The APB unit's region at the strip's north end is 176 um wide and 300 um tall. The queue's 258
flops over the two held commands of 2e5195a, their write decode and the 8:1 multiplexer into the
command copy went there, next to the read multiplexer and the APB pins, and pushed the routing
demand of that corner from 152% (``make_signoff_15``) to 168% and 178%. Nets that pass the corner,
the core reset's among them, were routed round it, and the slew rounds of the repair on the routes
then buffered them stretch by stretch into chains.

Four entries
============

A queue of four entries, now that it hands commands over while the core is still held (1ca6999),
still holds every chain of cut accesses at pclk 25 MHz (27c98fa). Built again:

.. table:: Top with the queue of four entries (commit 27c98fa)

   ========================== ======================== ========================
   figure                     release grade            125 MHz
   ========================== ======================== ========================
   placement, WNS             +0.522 ns                +0.735 ns
   global route, WNS / TNS    +0.255 / 0 ns            -1.107 / -39.1 ns
   global route, peak demand  147% near (1598, 3614)   205% near (1584, 3614)
   global route overflow      15 edges                 228 edges
   detailed route             0 violations             0 violations
   route repair               stopped, see below       -1.770 / -21.0 ns
   cells, cell area           28,072, 482,590 um2      29,472, 501,480 um2
                              (global route)           (final)
   ========================== ======================== ========================

At the release grade the repair on the routes stopped at its lock-up latches::

   Error: route_repair.tcl, 29 scan_late: no clock leaf with room for a latch of the link
   into u_apb.u_core.command_wdata[19]$_DFFE_PP_

The link was clocked more than 0.3 ns late, no early enough leaf lay within 300 um, and the
launching flop's own leaf already drove eight sinks. At 125 MHz the worst paths were presetn into
its synchronizer (``u_reset.u_apb_sync.stage[0]/RESET_B``, -1.77 ns against the 7.5 ns bound,
through some forty load_slew buffers in series), the core reset into
``u_apb.u_core.template_low[17]`` (-0.78 ns), and clk_core paths into the command copy
(``u_apb.u_core.command_wdata[29]``, -0.56 ns) and the read data (``rdata[27]``, -0.48 ns).

The release grade's latches and chains
======================================

The lock-up latch of that link first went on the launching flop's own leaf as its ninth sink
(e8488da). The repair on the routes then ended at +0.302 ns setup and +0.094 ns hold (28,382 cells,
487,183 um2, hold buffers 0.96%), its hand-off views were regenerated (aa000ab) and the lane
passed sign-off on it (``queue_signoff_1``). The top's sign-off, stopped once its verdict was clear,
failed two checks::

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/fast_1p32V_m40C: 2 pins over; worst clkbuf_leaf_12_core_tap_margin_x/X 9
         (at most 8), clkbuf_leaf_13_core_tap_margin_x/X 9 (at most 8)
   FAIL  crossings    10 of 11 items passed
         fail qualified/u_apb.entry_addr: scan_out[0] takes u_apb.entry_wdata with no select,
         enable or clock gate that follows from a listed synchroniser out of pclk

Slack, corners, parasitics, antenna, placement, grid, macros, structure, size, equiv, bench and
rebuilt had passed by then. The ninth sink broke sign-off's fanout limit, so such a latch now takes
a twin of the leaf's buffer on the same input (ae5a20f); by hand on the same detailed route the
repair ended at +0.297 / +0.094 ns, with the twin clocking three latches. The crossing came from the
stitching: it takes adc_clk, ro_clk and pclk flops first and cuts the sequence into eight equal
chains, and with the queue's pclk flops those domains filled more than chain 0, which then ended on
``u_apb.entry_wdata[30]``, so ``scan_out[0]`` read a pclk flop in mode func. Every chain now ends on
a clk_core flop (0c8cee9), which leaves the lane's chains as they were.

The 125 MHz top
===============

At 125 MHz the layout is spread, not only crowded. The top's unit regions hold only 16 cells once
the scan swap has made new flops, so the placer puts the APB unit's registers where their
connections pull them, along the whole north margin above the lanes:

.. table:: Places of a few registers of the 125 MHz top (um)

   ============================================ =================== ===================
   register                                     2e5195a             27c98fa
   ============================================ =================== ===================
   ``u_reset.u_apb_sync.stage[0]``              (721.9, 3670.4)     (914.9, 3666.6)
   ``u_apb.u_core.command_wdata[29]``           (1667.5, 3311.3)    (240.0, 3662.8)
   ``u_apb.entry_wdata[29]``                    none                (291.4, 3670.4)
   ``u_apb.u_core.rdata[27]``                   (398.4, 3666.6)     (1679.0, 2143.3)
   ``presetn`` pin                              (1643.4, 3681.0)    (1762.5, 3681.0)
   buffers the repair added for slew            368                 692
   ============================================ =================== ===================

The presetn net crosses 850 um of the north margin to its synchronizer, and the command copy sits
1.4 mm west of the APB pins. The release grade's period leaves room for such wires; at 8.0 ns the
slew buffers in series on them cost up to 1.8 ns.

What was not run, and what follows
==================================

No ECO, revision B, equivalence proof or own check was run on these layouts, and no whole
``make signoff``. The 125 MHz hand-off views in ``views/g125`` and revision B's names in
``flow/revision_b.py`` are still those of 2e5195a's layouts. ``make revision-b-taps`` lists the new
candidates of a routed top.

Rebuilt with the flow of 0c8cee9 (and six router threads, not the project's eight), the 125 MHz top
met timing after its repair on the routes, +0.476 ns setup and +0.127 ns hold
(``runs/queue_signoff_1.rst``), so the chain ends and the latch clocks, not room alone, had decided
the misses above. The APB unit's registers still spread along the north margin, which keeps its
nets long at both grades.
