=====================================================================
layout_fixes_2: the 125 MHz top's late-link latches and a lane pin
=====================================================================

``runs/layout_fixes_1.rst`` gave the 125 MHz top lock-up latches on the scan links that its clock
tree made late. Whole runs on the layouts that followed found two misses of the flow, both at the
125 MHz top only: the latches' clock pins had slow edges, and a spare cell's tie net and later a lane
pin broke the antenna rule on the final routes. This record gives the attempts and the fixes (commits
083ab60, 594f905 and c153a5d). The release grade's layouts do not change: it has no late link and no
antenna violation, so neither fix applies there, and its top's ``final.def`` is byte for byte the
one signed off in ``top_signoff_8`` (SHA-256 8b7650fd...).

Latches on late links
=====================

A late-link latch passes its bit on the low phase of its clock, so its clock may come no later than
the launching flop's by much; the question is which clock net to hang it on and where to place it.
Sign-off's ``clocks`` check asks for edges of 0.15 ns or less at every clock pin at the typical corner.

.. table:: Attempts, 125 MHz top (18 latches once the tree is built)

   ============================================ ================================================
   latch clocked from, and placed                what the whole run or the flow showed
   ============================================ ================================================
   the launching flop's leaf, beside the         0.38 ns edge at a latch's clock pin, typical
   capturing flop (eedd2a2)                      corner (``clocks`` failed)
   the launching flop's leaf, beside the         a detailed-route open at one latch
   launching flop
   the nearest leaf with room and a clock no     0.17 ns edge at ``scan_late_lockup_5``
   later than the launching flop's plus          (``clocks`` failed)
   0.05 ns, beside the capturing flop (083ab60)
   the same leaf, beside the leaf's driver       ``clocks`` passes (16 of 16), every edge under
   (594f905, kept)                               the limit
   ============================================ ================================================

Placed beside the leaf's driver, the latch's branch of the clock is a few micrometres long; the data
into and out of the latch has half a period, which the longer data wires use. No latch is added
after routing on this layout (``7_3_lockups.txt``: no link over 0.25 ns on the routed extraction).

A lane pin over the antenna rule
================================

The repair on routed wires put a block input buffer (``block_input19135``, sg13g2_buf_4) on
``u_lane0/tpl_wdata[7]``, whose edge exceeded 0.5 ns. The lane's view gives that pin 49.8 um2 of
Metal3 inside the lane on a gate of 0.2132 um2: a ratio of 233.7 on its own, against 200. Only a
diffusion that the pin's Metal3 reaches can cure that, which the detailed route had found on the
pin's first net. After the repair, the antenna check on the final routes failed on that one net, at
a cumulative ratio of 234.96 on Metal3.

.. table:: Attempts on ``block_input18190``, 125 MHz top

   ============================================== ==============================================
   attempt                                        result
   ============================================== ==============================================
   repair_antennas with diodes, three rounds, the  unable: no rows beside the pin, which lies on
   changes routed after each                      the lane's edge in its 20 um halo
   a diode at the pin, legalized                  moved 80 um south, since the row sites beside
                                                  the pin belong to the APB's unit region; the
                                                  route reached it through Metal4
   a diode in the row site nearest the pin,       placed beside the pin, but the route left the
   joining that region                            pin by a 2.5 um Metal4 jog through the crowded
                                                  template pins, so the diode was not on the
                                                  pin's Metal3
   the block input buffer moved into that site,   first round: still over; second round: a
   joining the region, the net routed first on    diode added beside it; no violation left
   its guide's layers; a diode where still over
   (c153a5d, kept)
   ============================================== ==============================================

The buffer had been legalized 130 um from the pin because the unit regions keep their sites for their
own cells. The fix moves only a buffer whose pin breaks the rule, in the antenna rounds at the end of
the repair on routed wires, so other block input buffers are where they were.

Figures of the flow (stage reports, 5% OCV)
===========================================

.. table:: 125 MHz top, routed

   ===================================== =================== ===================
   figure                                layout_fixes_1      this record
   ===================================== =================== ===================
   setup / hold, mode func (ns)          +0.504 / +0.111     +0.458 / +0.108
   standard cells                        26,609              26,410
   standard-cell area                    449,931 um2         447,605 um2
   hold buffers                          0.74%               0.62%
   antenna violations, final routes      1 (tie net)         0
   slew misses, flow's extraction        0                   0
   ===================================== =================== ===================

Own checks at 125 MHz (``g125_checks_1``)
==========================================

``make -k GRADE=g125 checks scan-check xprop-check`` on these layouts and the sign-off runs
``lane_g125_signoff_4`` and ``top_g125_signoff_5``: every check passed.

.. table:: Figures of the own checks, 125 MHz, revision A

   ============================================= ===================== =====================
   check                                         this record           spares_1 layouts
   ============================================= ===================== =====================
   flat worst setup / hold, all modes and        +0.347 / +0.053 ns    +0.554 / +0.045 ns
   corners
   clk_core insertion, flat                      3.503 ns              3.52 ns
   adc_clk at the port registers                 1.903 ns              1.95 ns
   port spread, ADC / events / APB               0.189 / 0.203 /       0.22 / 0.20 / 0.42 ns
                                                 0.436 ns
   largest offset, lane / top                    0.807 / 1.013 ns      0.81 / 1.04 ns
   latest scan link without a latch, top, slow   0.137 ns (25 links    0.323 ns (open)
                                                 with a latch)
   latest scan link, lane, slow / fast           0.108 / 0.057 ns      0.11 ns
   hold buffers, lane / top                      1.22% / 0.62%         1.22% / 0.77%
   spare share and worst distance, top           1.15%, 137.1 um       1.09%, 137.1 um
   IR drop from strap feeds, lane / top (VDD)    0.275% / 0.340%       0.28% / 0.34%
   scan shift, four-state                        pass                  pass
   ============================================= ===================== =====================
