Top clock trunks, first build
=============================

The first build of the top's trunks placed the clk_core root in the east strip with branches
between lanes 0 and 1, between lanes 2 and 3, and in the south band, each tap delayed by delay
cells to the lanes' internal insertion from the lane's timing view (1.58 ns). The adc_clk trunk
ran in the west margin. test_clk went straight from its pin to the lanes' pins and to the clock
muxes, as synthesis left it.

Func was met after repair, but shift failed by 4.9 ns of hold at the slow corner, 312 ns in all.
The worst paths were the APB outputs, held against the mean test_clk arrival of the top's
registers::

    apb_rdata[4] (output)    5.98    1.49   -4.49 (VIOLATED)
    2.381    2.826 ^ load_slew20453/X (sg13g2_buf_2)

In shift every domain of the top runs on test_clk, so the mean is set by the clk_core registers
behind the trunk and its tap delays, while the pclk registers sat 0.9 ns from the pin. The
slew repair had also driven 2 mm of test_clk wire from one small buffer.

The trunk script now carries test_clk on a copy of the clk_core trunk. A chain of buffers
brings it from its pin to a root beside the clk_core root, which drives the clk_core mux and the
lanes' test_clk pins, and other chains reach the adc_clk, ro_clk and pclk muxes. Once both modes
are read, delay cells ahead of those three muxes bring each domain's registers to the clk_core
registers' mean arrival in shift (1, 4 and 12 cells). The tap delays also moved to a smaller
cell (sg13g2_dlygate4sd1_1), since one of the larger overshot the north tap by 0.45 ns.

.. table:: Top after the tree

   ====================== ============= =============
   figure                 before        after
   ====================== ============= =============
   setup WNS, func slow   +0.029 ns     +0.488 ns
   hold WNS, func slow    -0.587 ns     +0.316 ns
   hold WNS, func fast    -0.311 ns     +0.103 ns
   hold WNS, shift slow   -4.861 ns     +0.235 ns
   ====================== ============= =============

The event SRAMs' port A clocks came 0.77 to 0.87 ns early. Their port B on ro_clk reached only
0.64 to 0.73 ns early, because the ro_clk tree is 1.0 ns deep and the mux alone takes 0.45 ns.
