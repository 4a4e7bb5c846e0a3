===================================================================
queue_layout_1: trial layouts of the top with the APB command queue
===================================================================

The APB port's command queue (commits ec3ed49 to 27c98fa) was laid out at both grades with
``make top-final`` in the project's build, to judge it before a whole ``make signoff``. The lanes
were not changed, and their layouts were rebuilt byte for byte. No layout of the top with the queue
reached a routed database that meets timing, so no sign-off was run on one, and the release
layouts stay those of ``make_signoff_14`` and ``15`` on commit 2e5195a.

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

What was not run, and what follows
==================================

No sign-off, ECO, revision B, equivalence proof or own check was run on these layouts, and the
hand-off views in ``views/`` and revision B's names in ``flow/revision_b.py`` are still those of
2e5195a's layouts. ``make revision-b-taps`` found the new 125 MHz top's candidates, which will
change with the layout.

Both grades miss for one cause: the APB unit's corner of the strip has no room for the queue. The
next layout must give it room before routing, for example by a larger north region of the strip
or by taking the queue's entries out of the scan chains, and the repair's slew rounds must not
chain buffers on nets that the congestion detoured. A trial of the repair on the routes with one
more sink allowed on the launching flop's leaf, run by hand on the release grade's detailed route
outside the build, is not part of the flow.
