Top placement with the time-order merge
=======================================

The top was placed with ``make top`` on the abstract and timing views of the placed lane, at
commit ``ec3802e``, the first with the real merge in ``borage_ppu``. Timing uses ideal clocks at
the slow corner with 5% OCV.

.. table:: Placed top

   ================== ===========
   figure             value
   ================== ===========
   clk_core WNS       +1.34 ns
   ro_clk WNS         +5.73 ns
   standard cells     24,888
   cell area          423,169 um2
   row utilization    43.0%
   ================== ===========

The margin was taken as room for the trunk and the lanes' real views. The layout picture of the
placed top, ``doc/images/borage_ppu_placed.png``, is drawn by ``flow/image.tcl`` from the placed
DEF. Note that the figures of this run rest on the placed lane's views, which the routed lane
has since replaced.
