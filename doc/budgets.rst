Timing budgets
==============

The lane is signed off alone, so every pin of ``ppu_lane`` carries a budget that stands for the top's
side of the path. We derive those budgets here from the top's floorplan as the first synthesis sets
it (lanes of 1,599 x 775 um in a die of 1,839 x 3,682 um), together with the clock insertion, the
scheduled offsets, the hold buffers and the IR-drop share of each level. All figures are
at the slow corner (1.08 V, 125 C) with 5% OCV unless a row says otherwise. Wire delays are estimates
for a Metal2 to Metal5 wire with sg13g2_buf_4 repeaters every 500 um, at the flow's wire resistance and
capacitance, which gives about 0.65 ns per mm at the slow corner and 0.35 ns per mm at the fast one.

Lane pins on clk_core
---------------------

A lane's east-edge pins on clk_core are registered on both sides, so each pin path is one clk_core
period of 8.696 ns, shared between the top and the lane. The top takes 60% (5.22 ns) and the lane the
remaining 3.48 ns, from which the lane also pays the setup uncertainty of 0.26 ns. Both sides count
from the mean clock arrival at their registers, which the top's trunk makes equal at both levels.

The top's longest pin path runs from ``ppu_apb`` at the north end of the east strip to the pins of lane
3, about 3.5 mm. With 0.4 ns of clock to output that is about 2.7 ns, or 2.8 ns derated, which leaves
the top nearly half of its share for the difference between trunk branches. The lane's longest is
from its east edge to the onset logic at the west end, 1.6 mm or about 1.0 ns, which leaves 1.8 ns of
logic after a flop's setup time of 0.35 ns. Minimum delays are 0, because both sides launch from registers
at the mean arrival and any clock to output adds margin.

.. table:: Lane pin budgets in mode func

   ============================================== ========= ========= ========= ==============
   pins                                           direction min (ns)  max (ns)  counted from
   ============================================== ========= ========= ========= ==============
   ``adc_data``                                   in        0.6       8.8       adc_clk at pin
   ``adc_ts_mark``, ``adc_rst_n``                 in        0.0       10.0      adc_clk mean
   ``rst_core_n``, ``rst_adc_n``, ``ctl_*``,      in        0.0       5.22      clk_core mean
   ``cfg_*``, ``tpl_*`` inputs, ``evt_ready``
   ``tpl_rdata``, ``evt_*``, ``wm_*``, ``stat_*`` out       0.0       5.22      clk_core mean
   ============================================== ========= ========= ========= ==============

ADC bus
-------

The sample bus is forwarded with adc_clk and timed from the clock at the die's pin (1.5 ns minimum,
9.0 ns maximum). Between the die and the lane the top adds an input buffer and at most 100 um of wire
in the west margin, 0.1 to 0.3 ns. The adc_clk trunk runs from the die's pin at mid-height to each
lane's ``adc_clk`` pin, the farthest (lane 0) 1.41 mm away. It runs on TopMetal1, where that distance
costs little beyond its buffers, and is balanced to arrive at every lane pin 0.7 to 0.9 ns after the
die's pin. Counted from adc_clk at the lane's pin, the bus then arrives

.. math::

   t_{max} = 9.0 + 0.3 - 0.95 \cdot 0.7 = 8.64 \text{ ns}, \qquad
   t_{min} = 1.5 + 0.1 - 1.05 \cdot 0.9 = 0.66 \text{ ns}

and the lane is held to 8.8 ns and 0.6 ns. Inside the lane a shallow tree reaches the 15 port registers
(14 data bits and the mark) in 0.5 to 0.7 ns, for about 1.5 ns from the die's pin against the limit of
3.0 ns. Setup then has over 10 ns. For hold the data must reach a port register after
1.05 x 0.7 + 0.05 ns of uncertainty and about 0.05 ns of hold time, or 0.84 ns. With 0.6 ns at the pin,
the lane adds at least 0.24 ns, which one sg13g2_dlygate4sd1_1 (0.3 ns) covers. This is the shortfall of
1.4 ns a bit that a 3.0 ns tree would have caused, cut to a single small cell.

The port registers of all four lanes must lie within 0.5 ns of each other. We give the trunk 0.2 ns of
spread between lane pins and the lane 0.2 ns among its own port registers, which leaves 0.1 ns for OCV
on the 1.5 ns path.

The mark and the ADC-side reset come from top registers on adc_clk whose clocks are delayed to the
lanes' mean arrival, as the top does for clk_core. They are counted from the mean, with a minimum of 0
and a maximum of half the adc_clk period, so the top has 10 ns to bring the mark to all four lanes.

Scan pins
---------

Each lane chain leaves through a lock-up latch on the lane's clock root, which opens on the falling
edge of test_clk in mode shift. The lane gets 1.5 ns from that edge to its ``scan_out`` pin, and the top
0.5 ns (0.8 mm) from there to the next lane's ``scan_in``, with the setup uncertainty of 1.2 ns taken
at each capture.

.. table:: Scan pin budgets in mode shift

   ============ ========= ========= =============================
   pins         min (ns)  max (ns)  derivation
   ============ ========= ========= =============================
   ``scan_out`` 0.0       17.3      40 - 1.2 - (20 + 1.5)
   ``scan_in``  0.0       22.0      20 + 1.5 + 0.5
   ============ ========= ========= =============================

Lane 0 takes its ``scan_in`` from the die's pin, which may move right after the clock edge, so the
minimum stays 0. The other lanes see the latch's half period as hold margin. Every other pin of both
levels has half the test_clk period, 20 ns, on each side in mode shift.

In mode func the chains carry nothing, because no flop takes SCD while ``scan_en`` is low. Their pins
and the steps out of lock-up latches between domains are bounded at 8.0 ns like asynchronous inputs,
since before stitching each ``scan_in`` runs through its latch straight to ``scan_out``, and no split
of a clk_core period could hold both that path and the stitched ones.

Clock insertion and offsets
---------------------------

Insertion is counted from the die's clock pin to every flop and macro pin. The nominal arrival of a
domain is the mean arrival of the level's registers in it.

.. table:: Insertion budgets (nominal, slow corner)

   ================================================= ============= =============
   part                                              clk_core      adc_clk
   ================================================= ============= =============
   top trunk to the lane's clock pin                 1.5 ns        0.7 to 0.9 ns
   lane tree to its registers                        2.0 ns        0.5 to 0.7 ns
   late offsets                                      up to 1.0 ns  none
   total, with the 5% late derate                    4.73 ns       1.68 ns
   limit                                             5.0 ns        3.0 ns
   ================================================= ============= =============

The trunk must cross 1.4 mm from the root at mid-height to the farthest lane pin, about 0.9 ns of wire,
and the lane's tree needs five levels at a fanout of 8 across 1.59 mm, so we give the lane 2.0 ns. The
top's own registers are delayed to the same 3.5 ns, so that flat timing is balanced.

The SRAM clock pins are driven about 0.9 ns before the nominal arrival at both levels, or 2.6 ns after
the die's pin in a lane. That covers their input hold at the slow corner (1.08 ns on DIN and BM, 0.85 ns
on ADDR) with the clock to output of the launching flop, about 0.3 ns. At the fast corner the offset
shrinks to about 0.4 ns against a hold of 0.42 ns, so some SRAM inputs may need a delay cell there.
Every offset lies within 1.2 ns of nominal, early ones at most 0.9 ns and late ones at most 1.0 ns, and
each over 0.2 ns is listed with its path.

The routed levels keep this in the lane, where the SRAM pins lead by 0.76 to 0.83 ns. At the top the
event SRAMs lead by less. Their clk_core pins are about 0.4 ns early, since the tree stage's
estimates placed them 0.55 ns further ahead than the routed extraction, and their read port leads
ro_clk by less than 0.2 ns, because it takes ``evt_ready`` directly and must stay within the event
port's 0.5 ns spread. Hold into these pins is met at both corners with delay cells, counted among the
hold buffers (*Borage-PPU specification*, Clock trees and offsets).

Hold buffers
------------

Hold buffers must stay under 10% of the standard-cell area at each level. The first synthesis gives
a lane 366,000 um2 of cells, 4,342 of them flops, so its share is about 36,600 um2, or 2,240
sg13g2_dlygate4sd3_1. The top holds about 390,000 um2 of cells after placement and a share of about
39,000 um2.

.. table:: Expected hold buffers per lane

   =================================================== ======== ========== ===========
   cause                                               cells    area um2   share
   =================================================== ======== ========== ===========
   ADC capture, 15 bits                                15       220        0.1%
   SRAM inputs at the fast corner, 223 pins            223      3,600      1.0%
   scan hops into a later flop, 5% of 4,342            217      3,500      1.0%
   short paths into late-offset flops, 500 endpoints   1,000    16,300     4.5%
   total                                               1,455    23,600     6.5%
   =================================================== ======== ========== ===========

The last row is the least certain. If it grows, we take late offsets on fewer flops before we add
buffers.

IR drop
-------

The drop of 3% per rail is shared as 1.5% in the lane and 1.5% at the top, because a lane's drop adds
to the top's at the lane's pins. At the typical corner of 1.2 V, where the drop is analyzed, each share
is 18 mV. Both levels are fed where their TopMetal1 straps cross the chip's TopMetal2 straps. We take
those as a VDD and VSS pair every 200 um, VDD centered 50 um and VSS 150 um above each multiple of
200 um from the level's origin. The lane is thus analyzed with its own origin on the pitch, which
matches none of its four places exactly but gives the same three or four feeds along each strap.
scripts/power_sources.py writes the feed points from the placed DEF into signoff/LEVEL.sources.toml.

Speed grade g125
----------------

The 125 MHz grade runs clk_core at 8.0 ns and keeps every other clock, the outline, the pins and the
SRAMs. The budgets above that derive from the clk_core period are derived again below. The setup
uncertainty stays at 0.26 ns, which is 3.25% of the shorter period.

.. table:: Budgets that follow the clk_core period

   ============================================= ============= ============= ==========================
   budget                                        g115          g125          rule
   ============================================= ============= ============= ==========================
   clk_core period                               8.696 ns      8.0 ns
   lane pin paths on clk_core, the top's share   5.22 ns       4.8 ns        60% of the period
   lane pin paths on clk_core, the lane's share  3.48 ns       3.2 ns        the rest, uncertainty in
   crossings, resets, scan pins in mode func     8.0 ns        7.5 ns        under one clk_core period
   ``ctl_*`` inputs of the top                   3.9 ns        3.9 ns        the chip's share, fixed
   SRAM clock lead                               0.9 ns        0.9 ns        SRAM input hold, see below
   ============================================= ============= ============= ==========================

At 8.0 ns the lane keeps 3.2 ns of each pin path, from which the setup uncertainty and a flop's setup
time leave about 2.6 ns, still 1.6 ns more than its longest pin wire. The top's longest pin path,
about 2.8 ns derated, fits its 4.8 ns with 2.0 ns left for the difference between trunk branches.
The ``ctl_*`` budget at the top's north edge is the chip's share and does not move with the grade.

The SRAM clock lead is set by the SRAMs' input hold at the slow corner (1.08 ns on DIN and BM) less
the launching flop's clock to output, and neither depends on the period. It does cost the paths into
the SRAMs 0.9 ns of setup, so we checked them at 8.0 ns on the routed lane of the grade: the worst
write into a history SRAM has 2.3 ns to spare and the worst read out of one 1.6 ns, against 0.6 ns
on the lane's worst path (a product in the MAC column). A shorter lead would move slack from the reads
to the writes and gain nothing, so the lead stays 0.9 ns. The top's event SRAMs keep their 0.9 ns
clk_core lead and no ro_clk lead, for the reason given under insertion.
