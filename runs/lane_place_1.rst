Lane placement on the first full netlist
========================================

The lane was taken through synthesis, floorplan, scan, power grid and placement with
``make lane`` on the RTL of commit ``ec3802e``. Timing uses ideal clocks and wires estimated
from the placement, at the slow corner with 5% OCV.

.. table:: Placed lane

   ================== ===========
   figure             value
   ================== ===========
   clk_core WNS       +1.05 ns
   adc_clk WNS        +9.02 ns
   standard cells     24,188
   cell area          451,640 um2
   row utilization    52.7%
   ================== ===========

No endpoint failed and the macros and supplies were legal, so the lane went on to its clock
tree. Hold, routing and DRC were not looked at in this run.
