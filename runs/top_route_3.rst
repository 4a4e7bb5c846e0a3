Top with repair on routed wires
===============================

The previous top met timing at global route (+0.44 ns with 0.3 ns of setup in hand) but read
-0.14 ns after extraction, and sign-off read -0.60 ns. The worst paths had weak cells on long
wires that global route had estimated at a fraction of their routed load::

    5    0.213    1.092    1.045    6.806 v rebuffer17175/Y (sg13g2_inv_1)
    1    0.178    1.120    0.881    9.342 ^ remap15372/Y (sg13g2_inv_1)

A stage on the top's detailed route now extracts the wires, repairs slew, load, setup and hold
on them, and routes what changed in an incremental global route and a detailed route. It ran
in under a minute and left no router violation.

The event SRAMs' mask pins stayed at 1.39 ns of slew in sign-off (limit 0.595 ns) through both
repairs. Their nets also reach reset pins, and the flow's timer reported 0.05 ns on them, so
repair never saw the fault. The stage now puts a buffer beside the SRAM pins of every net above
0.06 pF (50 nets).

.. table:: Top, final layout

   ======================== ============== ============== ==============
   figure                   first route    repair stage   sign-off
   ======================== ============== ============== ==============
   setup WNS, func slow     -0.141 ns      +0.347 ns      +0.188 ns
   hold WNS, func fast      +0.068 ns      +0.107 ns      +0.353 ns
   hold WNS, shift fast     -0.034 ns      +0.107 ns      +0.100 ns
   router violations        0              0              routing passed
   hold buffers             1.59%          2.05%
   ======================== ============== ============== ==============

A full sign-off run on the layout before the SRAM buffers passed lock, design, size, structure,
placement, bench, grid, antenna, equivalence, coverage, macros, parasitics, slack (all 45 items),
corners, constraints, clocks, sdc, exceptions, power and routing. It failed electrical on the
SRAM slews above, and gatesim, where an assertion in ``ppu_onset_queue`` fails in lane 1 for
seeds 1 and 3 of the synthesized netlist's runs::

    %Error: ppu_onset_queue.sv:234: Assertion failed in
    borage_ppu_tb.dut.u_u_lane1.u_onset.u_queue.recent_within_queue

Crossings was open on one unlisted crossing, the last flop of chain 7 (``u_reset.u_apb_sync.stage[1]``
on pclk) into ``scan_out[7]``. The run was stopped before lvs, IR drop, mutants and drc had
finished, to build the layout with the SRAM buffers.

On the layout with the SRAM buffers, sign-off passed electrical (19 of 19 items) and slack (45 of
45), with the figures in the table. The event SRAMs' port A clocks come 0.89 and 0.90 ns early
and their port B clocks 0.47 and 0.52 ns early, the largest offset of the top being 0.90 ns.
Hold buffers take 2.05% of the top's cell area. Flat timing across both levels was not run.

A second whole run on the layout with the SRAM buffers was stopped while DRC ran, so it wrote no
verdict. Before that it read static IR drop of 0.11% on VDD and 0.08% on VSS (limit 1.5%), from its
``ir/VDD.log`` and ``ir/VSS.log``, and failed these checks, which stand in ``signoff/pending``:

.. table:: Top, second whole run, open items

   ============ ==================================================================================
   check        what it reported
   ============ ==================================================================================
   gatesim      the assertion ``recent_within_queue`` of ``ppu_onset_queue`` fails in lane 1 for
                random starts 1 and 3 of the synthesized netlist
   rtl          84 bits of ``u_apb.apb_rdata`` in the final netlist differ from the RTL
   crossings    the end of scan chain 7 (``u_reset.u_apb_sync.stage[1]``, pclk) into
                ``scan_out[7]`` is not listed
   lvs          the lane's GDS has no passing whole run behind it
   ============ ==================================================================================
