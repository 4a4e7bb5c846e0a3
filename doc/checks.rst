================================
Borage-PPU scan and reset checks
================================

Every flop of both levels is a scan flop on one of eight chains, and chain k of the top runs through
``scan_in[k]`` of ``u_lane0`` to ``u_lane3`` and then the top's own segment (*Borage-PPU
specification*, Test). Sign-off neither traces these chains nor runs a four-state simulation, so we
check both with two short benches of our own. Both run in the simulator with the kit's cell and SRAM
models, read from the PDK at run time, and with no delays. Each prints a result line and exits
non-zero on a fail, and a check that cannot run (a missing netlist or chain list, a compile error)
fails too.

.. table:: Make targets

   ========================== ====================================================================
   target                     runs
   ========================== ====================================================================
   ``scan-check-lane``        scan shift through the lane's routed netlist
   ``scan-check-top``         scan shift through the top's routed netlist with four lane netlists
   ``scan-check-selftest``    scan shift on two broken copies of the lane's netlist, which must fail
   ``xprop-check``            four-state reset run on the RTL and netlists of both levels
   ``xprop-selftest``         four-state reset run on two RTL copies that lack a reset, which must fail
   ========================== ====================================================================

Logs are written to ``build/scan_check`` and ``build/xprop``.

Scan shift
==========

The bench reads the routed netlist of each level (``final.v``), with its clock trees, hold buffers and
repairs, and the flow's ``scan_chains.txt``, which gives each chain's flops in order. Fill cells are
left out of that netlist, and the antenna and delay cells that it holds are in the kit's models. The
bench holds ``test_mode`` and ``scan_en`` at 1, the resets inactive and every other input at 0, and
runs ``test_clk`` at 40 ns. The functional
clocks keep running, so a clock root that did not switch to ``test_clk`` would disturb the shift.

All eight chains are first flushed with zeros for the longest chain plus 16 cycles. Each chain then
gets a 128-bit pattern of its own, which starts with a 1 and continues from a 16-bit LFSR with a seed
per chain. ``scan_in`` changes on the falling edge of ``test_clk``, and ``scan_out`` is sampled 10 ns
after each falling and each rising edge. A chain passes when all of these hold:

* the first 1 leaves after exactly as many shifts as the chain has flops,
* every later bit equals the bit sent that many cycles earlier,
* the output behaves as the level's last cell requires.

A top chain has four times the lane's chain of the same number plus the top's segment. Lock-up latches
are not counted, because a latch that is transparent while its launching clock is low passes its bit in
the same cycle. The lane's chains end on such a latch, so its ``scan_out`` must hold through the high
phase of ``test_clk``. The top's chains end on a flop, so its ``scan_out`` must change on the rising edge.

.. table:: Chain lengths in flops, all passing

   ===== ====== ======
   chain lane   top
   ===== ====== ======
   0     543    2,617
   1     543    2,618
   2     542    2,613
   3     543    2,617
   4     543    2,617
   5     543    2,618
   6     542    2,613
   7     543    2,617
   ===== ====== ======

The longest chain is printed as ``FIGURE scan_longest_chain``. The lane runs in about 1 s and the top
in about 6 s.

The check has no delays, so it cannot show hold in mode shift. A missing lock-up latch, or one on the
wrong clock phase, shifts just as well here, and the late-to-early order within a domain (design review
R12) is not seen either. Both are covered by sign-off's hold check in mode shift, and the order also
by the scan chain clock check (*Checks outside sign-off*). Capture, fault coverage and the SRAMs' BIST
ports are not checked. The chain lists were also read for chains that end
on a synchronizer's first stage, and none does.

The check was seen to fail on two copies of the lane's netlist that ``swap_scan_inputs.tcl`` makes
from the good one by swapping the SCD nets of two flops.

.. table:: Broken netlists

   ======== ================================= =====================================================
   copy     change                            result
   ======== ================================= =====================================================
   crossed  cell 10 of chains 2 and 5         both chains keep their lengths and fail on the
                                              pattern, because each now carries the other's bits
   loop     cells 100 and 300 of chain 3      chain 3 closes a loop of 200 flops and shows the
                                              pattern after 343 shifts instead of 543
   ======== ================================= =====================================================

Four-state reset run
====================

This bench starts from unknown state and checks that no control output is unknown from 1 us into the
power-up reset to the end of the run. It is run on the RTL of ``borage_ppu``, on the RTL of
``ppu_lane``, and on the routed netlists of both levels. All inputs are held at known values: samples
of 1000 in every channel, ``ctl_run`` high, ``ctl_veto`` low, ``evt_ready`` high and the APB port idle
apart from a few reads. The clocks run at their own periods.

The resets fall at 10 ns, before the first clock edge, and stay low for 2 us. After their release the
design runs for 300 clk_core cycles. Then each reset is asserted alone for 20 cycles and released,
followed by another 300 cycles. At the top these are ``core_rst_n``, ``adc_rst_n``, ``ro_rst_n`` and
``presetn``, with an APB read of STATUS after each. The lane bench drives the lane's resets as the
top's reset block does, so a core reset also resets the ADC side, and ``rst_adc_n`` follows
``adc_rst_n`` four adc_clk cycles late. Outputs are sampled on every falling edge of clk_core.

.. table:: Outputs checked

   ============ ===================================================== ===================================
   level        must be known in every sample                         must be known only when qualified
   ============ ===================================================== ===================================
   borage_ppu   ``evt_valid``, ``apb_ready``, ``apb_slverr``, and the ``evt_data`` while ``evt_valid``,
                lane outputs below for each of ``u_lane0`` to         ``apb_rdata`` while ``apb_ready``
                ``u_lane3``
   ppu_lane     ``evt_valid``, ``wm_unbounded``, ``stat_idle``,       ``evt_key`` and ``evt_data`` while
                ``stat_index``, ``stat_onset``, ``stat_event``,       ``evt_valid``, ``wm_key`` while
                ``stat_lost``, ``stat_unresolved``, ``stat_live``     ``wm_unbounded`` is low
   ============ ===================================================== ===================================

The data outputs may be unknown only where nothing reads them. ``evt_data`` and ``evt_key`` mean
something only while ``evt_valid`` is high (*Borage-PPU interface*, Event stream), and the event word
flops have no reset. ``wm_key`` is compared only while the watermark is bounded. ``tpl_rdata`` is not
judged, because the template SRAM holds unknown data until templates are loaded.

.. table:: Results

   ========================== ====== ======= ===================================================
   run                        result samples note
   ========================== ====== ======= ===================================================
   ppu_lane RTL               pass   1,220   watermark bounded in 1,000 samples
   ppu_lane netlist           pass   1,220   the same
   borage_ppu RTL             pass   1,875   seven APB reads
   borage_ppu netlist         pass   1,875   the same
   ========================== ====== ======= ===================================================

With constant samples no pulse is detected, so no event reaches the stream and the qualified data
checks of the event ports are not exercised. The templates are never loaded. RTL can hide an unknown
in an ``if`` that takes its else branch, which is why the netlists are run as well. Random and all-ones
start states are left to sign-off's gate-level runs.

The check was seen to fail on two RTL copies that ``drop_reset.tcl`` writes to ``build/xprop/bad``,
each without one reset value. Without the reset of ``apb_slverr`` in ``ppu_apb``, the top reported
``apb_slverr`` unknown in 436 samples, until the first APB read set it. Without the reset of
``index_q`` in ``ppu_baseline``, the lane reported ``stat_index`` unknown in every sample and
``wm_key`` unknown while bounded.
