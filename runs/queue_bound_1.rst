=====================================================================
queue_bound_1: chains of cut APB accesses around a core reset
=====================================================================

*Borage-PPU interface* (Where requests meet) said that with pclk at 30 MHz or slower fewer than four
accesses can be cut before the first of them has been carried out, so no chain of cut accesses
finds the command queue full. That count began at the rise of ``core_rst_n``. An access whose setup
phase is sampled in the last pclk cycle or two before the rise is also kept: ``ppu_apb`` refuses a
command captured in the reset only if the unstretched reset copy (``core_reset_apb_n``) still shows
the reset after the third pclk edge that follows the capture, and that copy is released on the
second pclk edge after the third clk_core edge of the release. Such an access waits for the core's
hold like the ones after it, and takes one of the four entries.

Bound
=====

Counting the first clk_core edge after the rise as edge 0, the core's hold ends on edge 33 and the
first command is carried out on edge 35, 37 or 39 for a register access, a template store or a
template load. The pclk side takes a new access on the third pclk edge after that. The earliest
access kept is sampled two pclk periods before the first pclk edge after edge 2, and a chain whose
accesses are three pclk periods apart (the least that presetn allows) samples its fifth twelve
periods later. With T the pclk period, C the clk_core period and d the time from edge 2 to the next
pclk edge, the fifth access finds four entries held when

    8 T + d <= (31 + n) C,  n = 2, 4 or 6 clk_core cycles for the first access kept.

Since d can be close to zero, a chain can fill the queue when T < (31 + n) C / 8: 35.871, 38.045
and 40.219 ns at 115 MHz, 33.0, 35.0 and 37.0 ns at 125 MHz. At the rated 40 ns the release grade
has no margin for a chain that starts with a template load (TPL_READ): the fifth access is lost when
d is 1.75 ns or less.

Runs
====

``queue_bound_1.sv`` drives ``ppu_reset`` and ``ppu_apb`` as the top wires them, with the lanes
idle, in the simulator with the RTL of commit 338691a and the kit's standard-cell models (for the
tie cells of ``ppu_revision``), seed 7. Each trial holds ``core_rst_n`` low for 1 us and then cuts
eight writes in a row with presetn (from 0.5 ns after the setup edge, for 5 ns), with setup edges
three pclk periods apart. ``core_rst_n`` rises at a random time that puts the second write from two
pclk periods before the release to one after it, so the first access kept falls anywhere in the
last two pclk cycles. Writes 0 and 1 are register writes, template stores or template loads; the
later ones are register writes, which the stimulus sees carried out on the configuration bus. A trial
counts as lost if a write after the first one carried out is missing. Plusargs ``+core_half``,
``+first_kind``, ``+divisor=100``, ``+from`` and ``+trials=20000`` set each point::

    clk_core 8.696 ns, pclk 35.860 ns, first kind 0: 19 of 20000 trials lost a write
    clk_core 8.696 ns, pclk 35.880 ns, first kind 0: 0 of 20000 trials lost a write
    clk_core 8.696 ns, pclk 40.000 ns, first kind 2: 279 of 20000 trials lost a write
      lost: release 174.20 ns after the first setup edge, writes done 00111011

.. table:: Trials that lost a write, of 20,000 a point

   ============== ========== ================ ================ ================
   clk_core (MHz) pclk (ns)  register first   store first      load first
   ============== ========== ================ ================ ================
   115            33.33      4,140
   115            35.50      540
   115            35.83      74
   115            35.86      19
   115            35.88      0
   115            36.00      0
   115            37.50                       757
   115            38.00                       56
   115            38.03                       22
   115            38.06                       0
   115            39.50                                        991
   115            40.00      0                0                279
   115            40.21                                        8
   115            40.24                                        0
   115            40.50                                        0
   125            32.00      1,697
   125            32.99      16
   125            33.00      0
   125            33.33      0
   125            34.99                       13
   125            35.00                       0
   125            36.99                                        15
   125            37.00                                        0
   125            40.00      0                0                0
   ============== ========== ================ ================ ================

Every edge between a point with losses and one without lies where the bound puts it, to 0.02 ns.
In each lost trial of the register case the fifth write is the one missing (``01111011``: write 0
refused, write 1 kept before the release, write 5 lost). A first version of the stimulus started
every trial a fixed time after a clk_core edge; near 37 ns at 125 MHz a trial then lasted almost a
whole number of pclk-to-clk_core phase cycles, d never fell under 5.9 ns and no load chain lost a
write. Each trial now starts up to 100 ns later at random, which covers d down to a few ps.

What changed
============

Documents only: the interface's paragraph and its row of colliding requests give the bound for
each kind of first access at each grade, the README's and the integration notes' weaknesses and
the specification's RTL freeze table follow it, and the testbench notes say which of the bench's
chains can fill the queue.

.. table:: Bound at the rated pclk

   ========================== ======================= ===================================
   figure                     before                  now
   ========================== ======================= ===================================
   pclk up to which no chain  30 MHz, both grades     115 MHz: 27.88 / 26.28 / 24.86 MHz;
   fills the queue                                    125 MHz: 30.30 / 28.57 / 27.03 MHz
                                                      (register / store / load kept first)
   margin at 25 MHz           20%                     115 MHz: 10.3%, 4.9%, none;
                                                      125 MHz: 17.5%, 12.5%, 7.5% of the
                                                      pclk period
   ========================== ======================= ===================================

Not checked
===========

The runs are of the RTL with zero delays. In the chip the crossing of the read pointer and that of
the reset copy have delays that the constraints hold under 8.0 ns (115 MHz) and 7.5 ns (125 MHz);
their difference moves every bound by up to an eighth of it, 1.0 ns at most, and the routed delays
were not read for this. A synchronizer that goes metastable is taken to settle to the value it
samples. No run was made at the top level or on a netlist, and the bench has no chain that starts
with a template load.

The loss at 25 MHz with a template load kept first, at the release grade, is a weakness of the
design and is listed as one. Nothing in the RTL was changed.
