Lane clock tree and route in mode func
======================================

The first tree, route and fill of the lane repaired setup and hold in mode func alone, at the
slow and fast corners together. The SRAM clock pins were taken off the clock net before the tree
and hung from an upper tree net afterwards, with a buffer of their own. The quick sign-off run
(``--only slack,electrical``) then judged the routed lane.

Global route ended with no overflow and detailed route with no violation. The flow's own report,
on its extraction, met setup and hold in func (+0.64 ns and +0.04 ns at the fast corner).
Sign-off failed three items::

    fail hold/shift/slow_1p08V_125C: -0.14246 ns, u_sample_fifo.write_gray_q[3]$_DFFE_PN0P_/Q
         to u_sample_fifo.u_write_pointer_sync.stage[0][3]$_DFF_PN0_/D; 8 of 8975 endpoints miss
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst adc_clk 9 (at most 8)
    fail port_buffers: 126 ports meet logic with no buffer or pad between

In mode shift both the adc_clk and the clk_core trees carry test_clk, so the Gray pointer's
step into its synchronizer became a real hold path across two trees 0.9 ns apart. The tree
builder had copied the lane's adc_clk mux eight times, which put nine loads on the port. Data
ports had no buffer of their own.

The next run loads both modes at both corners as four scenes, so that repair sees the shift
paths, keeps the clock muxes and gates single, and buffers every data port in placement and
every clock port after the tree.

.. table:: Lane, first route

   ====================== ============ ==============
   figure                 flow         sign-off
   ====================== ============ ==============
   setup WNS, func slow   +0.635 ns    +0.602 ns
   hold WNS, func fast    +0.037 ns    met
   hold WNS, shift slow   not repaired -0.142 ns
   overflow, DRC          0, 0         not run
   ====================== ============ ==============
