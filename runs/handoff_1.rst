Hand-off views of the top, and the timing model against the netlist
===================================================================

``make handoff``, ``make handoff-compare`` and ``make handoff-faults`` ran on the layouts of commit
20da309 (the ones that ``make_signoff_2`` reproduced), with the scripts of commit f0df82d. From an
empty ``build/handoff`` the views took 49 s, the comparison 8 s and the bad inputs 15 s, each
router session on 4 threads and under 1 GB.

Views
-----

The top's merged GDS holds what both DEFs place, at their places, and the kit's layouts inside::

    borage_ppu: 6 blocks and SRAMs at their places
    ppu_lane: 3 blocks and SRAMs at their places
    FIGURE handoff_gds_ppu_lane 4
    FIGURE handoff_gds_macros 14

The first abstract that the router wrote had only the top's own TopMetal1 straps as supply pins.
Over the lanes the top has only wires along the lanes' own straps, and those wires were not pins,
so the chip's TopMetal2 straps could not have fed the lanes. It also closed all of TopMetal1. The
hand-off LEF now takes every TopMetal1 shape of VDD and VSS as a pin, 26 and 27 straps over the full
height of the die, and obstructs TopMetal1 only between them (91 rectangles, which with the straps
cover the die exactly and never overlap them). Metal1 to Metal5 are closed, and TopMetal2 does not
appear.

The signal pins sit where the floorplan puts them. The ADC buses, ``adc_clk`` and ``adc_rst_n`` are
on the west edge (Metal3 and Metal5), the events, ``ro_clk``, ``ro_rst_n`` and ``clk_core`` on the
east edge, and APB, the strobes, ``core_rst_n``, ``presetn``, the test and the scan pins on the north
edge (Metal2 and Metal4). The LEF reads into the open router with 235 pins, and its 233 signal pins
are exactly the ports of the netlist and of the timing models.

The timing models read in the open timer. A few of the slow model's arcs, with 20 fF on the output::

    ro_clk ^ -> evt_data[0] ^   Reg Clk to Q   3.24 ns
    adc_clk ^ -> adc_data0[0] ^ setup           0.58 ns
    clk_core ^ -> ctl_run ^     setup          -0.67 ns

The constraints are written by the timer after the extraction is read, so the port budgets of APB,
the strobes, the scan pins, ``core_rst_n`` and ``presetn`` name the register whose clock arrival lies
nearest the mean at both corners (``u_apb.apb_rdata[29]$_DFFE_PP0P_/CLK`` for pclk in mode func).
Read back with the routed netlist, every figure equals that of the project's constraints: 444 in
mode func and 446 in mode shift, worst and total slack at both corners and the slack at every port.
With the flow's extraction the worst setup slack is +0.096 ns (func, slow) and the worst hold slack
+0.054 ns (shift, slow), the figures of the row in ``runs.csv``. The open timer
also reads the func file with the hierarchical netlist without a warning, and ``check_setup`` is
clean.

Model against the netlist
-------------------------

Every port is timed under the same constraints on the slow and fast models and on the routed
netlists of both levels with the flow's extraction of that corner. The budgets of mode func are
counted here from the clock at the pin for every interface, so the control strobes and the resets,
whose budgets really count from the mean arrival, show negative hold slack on both sides. The
difference is the model's slack less the netlist's at one port, the largest of the interface.

.. table:: Worst slack by interface (ns)

   ========= ===== ====== ====== ======= ========== =============
   interface check corner model  netlist difference at port
   ========= ===== ====== ====== ======= ========== =============
   ADC       setup slow   9.634  9.633   +0.001     adc_data0[3]
   ADC       setup fast   10.107 10.107  +0.000     adc_data0[8]
   ADC       hold  slow   1.296  1.296   -0.001     adc_data0[2]
   ADC       hold  fast   1.399  1.399   -0.001     adc_data1[12]
   events    setup slow   4.044  4.126   -0.082     evt_ready
   events    setup fast   6.850  6.850   -0.031     evt_ready
   events    hold  slow   1.768  1.695   +0.073     evt_ready
   events    hold  fast   0.627  0.599   +0.028     evt_ready
   APB       setup slow   13.739 13.740  -0.024     apb_wdata[9]
   APB       setup fast   16.807 16.808  -0.016     apb_wdata[9]
   APB       hold  slow   0.057  0.055   +0.018     apb_wdata[9]
   APB       hold  fast   -0.024 -0.024  +0.014     apb_wdata[9]
   strobes   setup slow   4.110  4.151   -0.041     ctl_ts_reset
   strobes   setup fast   4.531  4.556   -0.025     ctl_ts_reset
   strobes   hold  slow   -1.300 -1.303  +0.038     ctl_ts_reset
   strobes   hold  fast   -0.604 -0.605  +0.020     ctl_ts_reset
   resets    setup slow   6.676  6.676   -0.005     adc_rst_n
   resets    setup fast   7.676  7.676   -0.003     adc_rst_n
   resets    hold  slow   -1.095 -1.095  +0.004     adc_rst_n
   resets    hold  fast   -0.524 -0.524  +0.002     adc_rst_n
   scan      setup slow   -1.080 -1.075  -0.008     scan_out[6]
   scan      setup fast   4.919  4.920   +0.002     scan_in[5]
   scan      hold  slow   3.663  3.663   -0.008     scan_out[4]
   scan      hold  fast   1.464  1.464   -0.003     scan_out[7]
   ========= ===== ====== ====== ======= ========== =============

The outputs agree within 8 ps and the ADC buses within 1 ps, so the lanes' own models, which the top's
model is built on, add nothing visible at the ports. The top's netlist with the lanes' models gives
the netlist's figures within a picosecond. The inputs with long wires from the pin differ most. The
model lumps that wire into the pin's capacitance (0.17 pF at ``evt_ready``), so the sg13g2_buf_4
that drives the pin sees it without its resistance. Setup then reads pessimistic and hold optimistic,
by 82 and 73 ps at ``evt_ready`` at the slow corner. With a copy of the script that leaves the inputs
undriven, every port agreed within 8 ps at that corner.

A second copy without derates on either side showed at the slow corner that the model's input checks
carry the block's 5% derates already: they read 0.19 ns (ADC) to 0.42 ns (``evt_ready``) tighter than
the netlist, while the outputs agreed within 8 ps. With the chip's derate on cell delays the model
stays right, and a derate on checks would count the block's twice.

What the model leaves out
-------------------------

* Mode shift. The model is written in mode func, so ``test_clk``, ``test_mode`` and ``scan_en`` have
  no arcs. Scan shift must be timed at the chip on the netlist with ``borage_ppu.shift.sdc``.
* Hold from ``scan_in``, which mode func declares false (8 ports without a hold arc), and the 8 ns
  bounds on the resets and scan pins. The model gives the plain checks against the clock at the pin
  there, and the router warns that it drops exceptions with ``-through`` or ``-to``.
* The port budgets counted from the mean clock arrival. The model has no internal pins, so the
  reference pins of the hand-off constraints cannot be applied to it, and its arcs count from the
  clock pins with the block's insertion inside.
* The wire between a pin and its first cell, which is lumped into the pin's capacitance: up to 82 ps
  of setup pessimism and 73 ps of hold optimism at ``evt_ready`` with a buf_4 driver.
* Power and noise. The model has no power tables, and the fast model rests on the kit's -55 C SRAM
  view like every fast figure.
* All paths inside the block. The lanes' models stand for the lanes inside it.

Bad inputs
----------

A copy of the GDS without history SRAM 1 of the lane failed::

    FAIL ppu_lane: u_history.u_sram1.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) is not at (24.08, 23.94) in the GDS

A copy of the func constraints without reference pins failed on 178 figures, among them::

    FAIL func_slow worst min: -1.4364 ns here, 0.1722 ns with the project's constraints

Counted from the clock pins, the strobes' hold of 0 ns of input delay is short by the clk_core
insertion, so the chip must deliver the clock to the block's pins balanced to the mean arrival at
its registers, as the specification assumes.

Not checked
-----------

The typical model was not compared. The hand-off constraints lose the comments of the project's
files, and with them the reasons for each exception. The top's GDS was not run through DRC or LVS
here, which sign-off does on the same file, and the LEF was not compared with the GDS beyond its pins
and straps. The comparison uses the flow's extraction, not sign-off's.
