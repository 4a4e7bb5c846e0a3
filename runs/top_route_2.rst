Top detailed route and first sign-off try
=========================================

With no overflow at global route, the top was routed in detail. The first attempt left 56
violations after four rounds, and the router reported that they sat at fixed shapes::

    [WARNING DRT-9910] 56 violations are left after 4 rounds; this layout does not close.
    violation type: Short
        srcs: net:_00268_ net:VDD
        bbox = (1640.1300, 553.4600) - (1640.2900, 553.6600) on Layer Metal5

Forty-four of them were signal wires into the lanes' Metal5 pins, shorted to the top's Metal5
straps, which ran up to 0.45 um from each lane's edge and covered the pins at their height. The
grid now keeps its Metal5 straps 10 um clear of both edges of every lane, by obstructions that
exist only while the grid is built. The next route closed with no violation.

After extraction the flow read func setup at -0.745 ns. The band tap's second delay cell drove
1.3 mm of wire to an event SRAM's clock buffer (1.21 ns, slew 1.44 ns), which made the band's
registers late. SRAM buffers now hang only from nets with a strong driver, and a net that is too
early gets delay cells ahead of the buffer. The event SRAMs' port A clocks then came 0.93 and
0.95 ns early, and their port B clocks on ro_clk 0.49 and 0.54 ns early, which is as early as
the ro_clk tree allows.

The quick sign-off run on that layout gave:

.. table:: Top, first routed layout

   ======================= ============== ==========================================
   figure                  flow           sign-off
   ======================= ============== ==========================================
   setup WNS, func slow    +0.116 ns      -0.305 ns, 10 endpoints, -1.08 ns in all
   hold WNS                -0.188 ns      +0.091 ns
                           (shift slow)
   overflow, DRC           0, 0           not run
   slew, capacitance       not checked    17 pins over at the slow corner
   ======================= ============== ==========================================

The worst setup path runs from ``u_lane0/stat_index[12]`` to ``u_strobes.index_value[31]``.
Sign-off extracts the slow corner at 1.12 times the nominal capacitance, which the flow's
nominal extraction leaves out, and the worst slews are at the event SRAMs' pins::

    fail slew/func/slow_1p08V_125C: 17 pins over; worst u_event_buffer.u_sram_low.u_macro/A_BM[31]
         1.349 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
         u_event_buffer.u_sram_low.u_macro/B_DOUT[16] 72.98 fF (at most 64)

The flow's own multi-mode session read shift hold 0.28 ns worse than sign-off, which times one
mode at a time. The next run keeps 20% of each slew and capacitance limit and 0.3 ns of setup
in hand at global route on the top.
