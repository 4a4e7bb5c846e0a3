=============================
Borage-PPU integration notes
=============================

Borage-PPU is the four-lane pile-up recovery pulse processor of the X-ray fluorescence readout chip,
in IHP SG13G2 with ``clk_core`` at 115 MHz. The chip places one hard block, ``borage_ppu``. It holds
the lane partition ``ppu_lane`` four times and two event SRAMs of its own, 14 SRAMs in all, and is
fed by the chip's TopMetal2 power straps. What the block does at its ports is specified in
*Borage-PPU interface*. The block also comes in a 125 MHz grade, whose notes follow in `Speed grade
g125`_.

Both levels are signed off. The whole sign-off runs ``lane_signoff_5`` and ``top_signoff_5`` said
SIGNOFF PASS on the layouts that the flow of commit c481c4c builds, and the project's own checks
(*Checks outside sign-off*) passed on the same layouts with the extraction of those runs. These
layouts replace those of release 1.0. The RTL, outline, pins, SRAMs and grid are unchanged, but the
flow now times on sign-off's views with each corner on its own extraction (``flow_timer_1``), so its
repairs differ, and so does every figure of the routed layouts. Every figure below names the run of
the table of runs (``runs/runs.csv``) that made it, or says that it comes from the own checks on the
layouts of ``top_signoff_5``. The tables under ``doc/generated`` are written by
``make notes-tables`` from the layouts and extraction of the latest sign-off run of the top in the
table of runs, so a new run is recorded there first.

Outline
=======

The block is a rectangle twice as tall as wide, with its origin at the lower left corner. The four
lanes are stacked along the west edge, lane 0 at the north, and the two event SRAMs sit side by side
in the south band. The top's own logic lies in the east strip and in a logic band above the SRAMs.

.. table:: Outline and hard objects (top_signoff_5)

   ======================== ========================== ======================= =====================
   object                   lower left corner (um)     size (um)               orientation
   ======================== ========================== ======================= =====================
   die                      0, 0                       1,839.36 x 3,681.72
   core area                3.84, 3.78                 1,831.68 x 3,674.16
   ``u_lane0``              40.32, 2,866.50            1,599.36 x 774.90       R0
   ``u_lane1``              40.32, 2,031.96            1,599.36 x 774.90       R0
   ``u_lane2``              40.32, 1,197.42            1,599.36 x 774.90       R0
   ``u_lane3``              40.32, 362.88              1,599.36 x 774.90       R0
   event SRAM, high word    60.56, 23.94               685.49 x 219.77         MX
   event SRAM, low word     785.84, 23.94              685.49 x 219.77         MX
   ======================== ========================== ======================= =====================

That leaves a west margin of 40.32 um, an east strip of 199.68 um, a north margin of 40.32 um,
channels of 59.64 um between the lanes and a south band of 362.88 um. The die is 6.772 mm2. The
outline is frozen in the floorplan settings, so these numbers hold for every later build. Signals
are routed on Metal1 to TopMetal1, and nothing of the block uses TopMetal2, which is left to the
chip's straps and routing over the block.

Pins
====

Every signal pin sits on the west, north or east edge. The ADC buses enter beside their own lanes,
with ``adc_clk`` and ``adc_rst_n`` at mid-height. The APB, control, test and scan pins keep to the
east end of the north edge, ``clk_core`` enters the east edge at mid-height, and the event stream
leaves the east edge beside the logic band. The pin placer ordered the bits of each bus to shorten
the wires inside, so they do not follow the bit order. The appendix `Pin listing`_ gives every pin
in order along its edge.

.. include:: generated/pins.rst

Clocks
======

Each functional clock enters on its own pin and passes a clock multiplexer before the block's own
tree, and in scan shift every multiplexer takes ``test_clk`` instead. At the top, ``clk_core`` runs
from a root buffer in the east strip through five branches, one for each place where the top's
registers stand: the north margin, the three channels between lanes and the south band. Every
branch is a chain of four buffers, so the branches match by construction, and each register hangs
on the tap nearest to where it stands. The taps are delayed to the lanes' own insertion, so the
lanes' registers and the top's see the same edge. The ``test_clk`` branches to the lanes have as
many stages as the ``clk_core`` trunk. *Borage-PPU specification*, Clock trees and offsets, gives
the reasons for this shape.

The table gives the arrival of each clock's rising edge at every flop, latch and SRAM clock pin of
both levels, counted from the block's clock pin. The timer took the routed trees with sign-off's
extraction and the 5% derates of the constraints. The earliest arrival is an early one and the
latest a late one. A mean is taken over the flops and latches, each midway between its early and
late arrival, and the top mean over the top's own registers. The fast corner uses the kit's SRAM
views at -55 C.

.. include:: generated/clocks.rst

The mean arrivals of the five taps lie within 0.186 ns of each other at the slow corner, and the
lanes' registers within 0.101 ns of the top mean (*Borage-PPU clock offset listing*, own checks on
the layouts of ``top_signoff_5``). The north margin's tap is the latest, 0.109 ns after the top mean
on average and up to 0.246 ns for the APB core's registers. The SRAM clock pins are the earliest
sinks of ``clk_core`` by design. Their clocks are aimed 0.9 ns ahead of the registers of their
level, which gives the SRAM reads time and covers the SRAMs' input hold. On the routed trees the
clock pins of the lane's three SRAMs lead by 0.83 to 0.84 ns, and the write ports of the two event
SRAMs by 0.79 and 0.95 ns (same listing). The event SRAMs' read ports take ``ro_clk`` without a
lead, because they count among the event port's registers. Every ``clk_core`` sink must lie within
5.0 ns of the pin (*Borage-PPU specification*, Clock trees and offsets), and the latest is 3.364 ns
at the slow corner (``top_signoff_5``).

The clocks are timed in two ways, and the chip's trees must follow them.

* ``clk_core`` and ``pclk`` are timed from the top mean, as for a block inside a balanced chip
  clock. The chip's tree must reach the block's pin earlier than the chip's own registers by the top
  mean of each corner, so that the top's registers and the chip's registers that drive ``ctl_*`` and
  the APB see the same edge. At the slow corner that is 2.958 ns for ``clk_core`` and 1.478 ns for
  ``pclk`` (``top_signoff_5``). Any difference is taken from the port budgets below.
* ``adc_clk`` and ``ro_clk`` are timed from the clock at the block's pin, because the ADC forwards its
  clock with the samples and the serializer sources ``ro_clk``. The chip must not balance them. It
  must deliver each clock and its data to the block's pins within the budgets below, and the block's
  own insertion is already inside them.
* ``test_clk`` is timed from the top mean in mode shift, with half the period on each side of every
  pin, so its balance is not critical.

The clocks are asynchronous to each other. The only crossings are inside the block, each with a
synchronizer, so the chip needs no phase relation between them.

Port budgets
============

The constraints assume that every input is driven by an sg13g2_buf_4, every clock by an
sg13g2_buf_8, and that every output drives 20 fF. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with 5% early and late derates. The budgets below are the external delays of the
committed constraints (*Borage-PPU specification*, Timing budgets).

.. table:: Port budgets in mode func (1.08 V, 125 C, and for hold also 1.32 V, -40 C)

   ============================================ ========== ================= ============= ==============
   ports                                        clock      counted from      input (ns)    output (ns)
   ============================================ ========== ================= ============= ==============
   ``adc_data0`` to ``adc_data3``               adc_clk    clock at the pin  1.5 to 9.0
   ``evt_data``, ``evt_valid``                  ro_clk     clock at the pin                0.0 to 7.0
   ``evt_ready``                                ro_clk     clock at the pin  0.0 to 6.4
   ``apb_sel``, ``apb_enable``, ``apb_write``,  pclk       top mean          0.0 to 16.0
   ``apb_addr``, ``apb_wdata``
   ``apb_rdata``, ``apb_ready``, ``apb_slverr`` pclk       top mean                        0.0 to 20.0
   ``ctl_run``, ``ctl_veto``, ``ctl_ts_reset``  clk_core   top mean          0.0 to 3.9
   ``core_rst_n``, ``adc_rst_n``, ``ro_rst_n``, none       asynchronous      any
   ``presetn``
   ``scan_in``, ``scan_out``                    none       unused in func    any           any
   ``test_mode``, ``scan_en``                   static     held at 0
   ``test_clk``                                 none       ignored in func
   ============================================ ========== ================= ============= ==============

For the ADC, for example, each sample bit must be stable from 9.0 ns after a rising edge of
``adc_clk`` at the block's pin until 1.5 ns after the next one. Each reset is asserted
asynchronously and released inside the block, so the chip may drive it at any time, provided that
it is free of glitches.

.. table:: Port budgets in mode shift (test_clk, 40 ns)

   ============================================ ========== ================= ============= ==============
   ports                                        clock      counted from      input (ns)    output (ns)
   ============================================ ========== ================= ============= ==============
   every signal pin, ``scan_in`` and            test_clk   top mean          0.0 to 20.0   0.0 to 20.0
   ``scan_out`` included
   ``test_mode``, ``scan_en``                   static     held at 1
   ``clk_core``, ``adc_clk``, ``ro_clk``,       none       ignored in shift
   ``pclk``
   the four resets                              static     held high
   ============================================ ========== ================= ============= ==============

With these budgets the top met setup by +0.300 ns and hold by +0.090 ns over both modes and all
three corners (``top_signoff_5``), and the lane met setup by +0.702 ns and hold by +0.110 ns with
its own constraints (``lane_signoff_5``). The two levels timed flat met setup by +0.299 ns and hold
by +0.074 ns at the slow and fast corners (own checks on the layouts of ``top_signoff_5``).

The top's worst setup path is a recovery check in mode func at the slow corner. The core reset
leaves its synchronizer (``u_reset.u_core_sync``) and reaches a counter snapshot register
(``u_counters.snapshot[91]``) with +0.300 ns to spare, and +0.299 ns when timed flat. The worst hold
path of mode func is also the top's own, from the event buffer's read pointer into the read address
of the high event SRAM at the fast corner (+0.090 ns alone, +0.091 ns flat). Timed flat in mode
shift, the worst hold is an APB input, ``apb_wdata[6]`` into its holding register at the slow corner
(+0.074 ns), because the flat session counts the port budgets from the mean of all registers rather
than the top's own.

.. table:: Worst slack in ns by mode and corner, with sign-off's extraction and 5% OCV

   ====== ======= ============== ============= ============== ============= ============ ============
   mode   corner  lane setup     lane hold     top setup      top hold      flat setup   flat hold
   ====== ======= ============== ============= ============== ============= ============ ============
   func   slow    +0.702         +0.330        +0.300         +0.267        +0.299       +0.267
   func   typical +1.653         +0.212        +2.105         +0.164        not run      not run
   func   fast    +2.170         +0.123        +2.732         +0.090        +2.699       +0.091
   shift  slow    +0.710         +0.299        +11.918        +0.267        +11.650      +0.074
   shift  typical +1.015         +0.192        +14.548        +0.164        not run      not run
   shift  fast    +1.197         +0.110        +16.023        +0.090        +16.128      +0.078
   ====== ======= ============== ============= ============== ============= ============ ============

The lane's columns come from ``lane_signoff_5``, the top's from ``top_signoff_5`` and the flat
columns from the own checks on the layouts of ``top_signoff_5``.

Resets
======

There are four resets, one for each functional clock domain, all active low. Each is asserted
asynchronously and released after two rising edges of its own clock, so that clock must run for
the reset to end. They are independent, and any one of them can be asserted alone. No port accepts
a transfer while the logic behind it is in reset. *Borage-PPU interface*, section Resets, gives the
exact behaviour, and the table sums it up for one reset asserted alone.

.. table:: One reset asserted alone

   ============== =========== ===========================================================================
   reset          released on effect at the ports
   ============== =========== ===========================================================================
   ``core_rst_n`` clk_core    Samples are ignored and every counter and register is reset. An APB access
                              ends with ``apb_slverr`` in the fifth pclk cycle of its access phase, or in
                              the fourth, third or second when its setup phase is sampled on the first,
                              second or third rising pclk edge after ``core_rst_n`` falls. A
                              word can still reach ``evt_data`` on the first two or three rising edges
                              of ``ro_clk`` after ``core_rst_n`` falls, and a word on ``evt_data`` stays
                              until it is taken. The sample index restarts at zero in all lanes.
   ``adc_rst_n``  adc_clk     Samples are ignored. Events already complete still leave, during the
                              reset too, and onsets whose window is incomplete are counted as lost. After the reset the first
                              sample taken is the one of the third rising edge of ``adc_clk``.
   ``ro_rst_n``   ro_clk      ``evt_valid`` is low. Events in the buffer, the words in the output stage
                              among them, and those merged while the readout is in reset, are dropped and
                              counted.
   ``presetn``    pclk        ``apb_ready`` and ``apb_slverr`` are low and no access is taken. The
                              registers keep their values, except that an access whose setup phase was
                              sampled before presetn fell is still carried out once.
   ============== =========== ===========================================================================

A core reset is also carried into the ADC side, so samples resume on the third rising edge of
``adc_clk`` after ``core_rst_n`` rises. In scan shift ``test_mode`` holds every synchronized reset
inactive, but the synchronizer stages themselves are scan flops that the raw resets clear. All four
resets must therefore stay high while the chains shift.

Scan
====

Scan is full, with eight chains. Chain k enters at ``scan_in[k]``, passes ``u_lane0`` to ``u_lane3``
and then the top's own segment, and leaves at ``scan_out[k]``, which the chain's last flop drives.
Lock-up latches (sg13g2_dllrq_1) stand at every change of clock domain or ``clk_core`` trunk tap and
at each lane's scan outputs. A latch passes its bit half a period later and adds no shift cycle.

.. table:: Scan chains (layouts of top_signoff_5)

   ===== ============== ============= ============= ================ ===================
   chain flops a lane   top segment   flops in all  lock-up latches  top's domains
   ===== ============== ============= ============= ================ ===================
   0     543            445           2,617         11               adc_clk, ro_clk,
                                                                     pclk, clk_core
   1     543            446           2,618         5                clk_core
   2     542            445           2,613         4                clk_core
   3     543            445           2,617         5                clk_core
   4     543            445           2,617         5                clk_core
   5     543            446           2,618         4                clk_core
   6     542            445           2,613         5                clk_core
   7     543            445           2,617         4                clk_core
   ===== ============== ============= ============= ================ ===================

Each lane holds nine lock-up latches, one at each scan output and one where chain 0 passes from
adc_clk to clk_core. The top holds seven, three where chain 0 changes domain and one at each of
four changes of ``clk_core`` tap. Where no latch stands, the capturing flop is clocked at most
0.234 ns after the launching one at the top and 0.079 ns in the lane at the slow corner, and
0.074 ns and 0.045 ns at the fast corner, against the 0.3 ns that *Borage-PPU specification*, Test,
allows (own checks on the layouts of ``top_signoff_5``). The top's latest link is into a counter
snapshot register on chain 2. The table is the release grade's. The 125 MHz top holds 18 more
latches inside ``clk_core``, on links that its tree clocked more than 0.25 ns late
(*Borage-PPU specification*, Test), added once the tree was built, each clocked from the nearest leaf
of the tree whose clock is early enough and placed beside that leaf's driver; on the routed wires no
link was over 0.25 ns, and where no latch stands the 125 MHz top's latest link is 0.137 ns at the
slow corner (``runs/layout_fixes_2.rst``). These latches add no shift cycle either.

Chain 0 runs adc_clk then clk_core inside each lane. A full load takes 2,618 shift cycles, or
104.7 us at the signed-off shift clock of 25 MHz. To shift, the chip holds ``test_mode`` and
``scan_en`` at 1, keeps the four resets high and clocks ``test_clk``. The functional clocks may keep
running, since the clock multiplexers ignore them. The multiplexers are plain two-input cells
(sg13g2_mux2_2, and sg13g2_mux2_1 at the lane's ``clk_core`` root after the flow's sizing), so a change
of ``test_mode`` can cut a clock pulse short at every root. It should change only while the
clocks are stopped or the block is held in reset. In normal operation ``test_mode`` and ``scan_en``
are 0.

The clock gates take ``scan_en`` on their test enable, and the SRAMs' BIST inputs are tied
inactive, so the SRAMs are not tested through the chains. A shift through every chain of the routed
netlists passed at both levels (own checks on the layouts of ``top_signoff_5``).

Capture
-------

A capture cycle keeps ``test_mode`` at 1 and sets ``scan_en`` to 0. Every clock root still takes
``test_clk``, so all four functional domains of both levels run on one clock, every scan flop takes D,
and each clock gate follows its own enable. One rising edge of ``test_clk`` captures every domain at
once. The four resets stay high through load, capture and unload, as in shift.

Capture is not a sign-off mode. It was timed with ``make scan-capture`` on the layouts of
``top_signoff_5`` (run ``scan_capture_2``), with both levels flat on sign-off's netlists and
extraction and 5% OCV. The run takes the shift constraints with ``scan_en`` held at 0 and the resets
at 1, and leaves out the SCD pins and the chain ports, which carry nothing while ``scan_en`` is low.
Every class met setup and hold at the shift clock of 40 ns at both corners. The crossings between
domains, which mode func bounds to 8 ns with no hold check, become ordinary single-cycle paths on
``test_clk``. They meet hold as well, so the chip needs no mask or exception for them.

.. table:: Capture at 40 ns, worst slack in ns by class of endpoint (scan_capture_2)

   ============================== ========= ========= ========= ================================================
   endpoints                      setup     hold      hold      worst hold path
                                  slow      slow      fast      at the fast corner
   ============================== ========= ========= ========= ================================================
   registers within one domain    +30.975   +0.257    +0.078    a lane's live status into the counters
   history SRAM inputs            +32.105   +0.428    +0.145    the fit's read address into history SRAM 0
   template SRAM inputs           +30.898   +0.816    +0.294    the fit's template read address
   event SRAM inputs              +36.349   +0.267    +0.091    the buffer's read address on port B
   clock-gate enables             +31.479   +0.762    +0.271    the onset divider's gate
   adc_clk to clk_core            +37.115   +0.462    +0.166    timestamp mark acknowledge
   clk_core to adc_clk            +36.887   +1.035    +0.343    timestamp mark request
   clk_core to ro_clk             +36.243   +0.742    +0.222    event buffer write pointer
   ro_clk to clk_core             +36.494   +0.446    +0.151    event buffer read pointer
   pclk to clk_core               +36.070   +0.852    +0.215    APB write data, held for the core
   clk_core to pclk               +35.529   +0.550    +0.274    the core's running flag, synchronized to pclk
   inputs, shift budgets          +12.237   +0.074    +0.114    ``apb_wdata[6]``
   outputs, shift budgets         +15.465   +1.070    +0.246    ``apb_rdata[15]``
   ============================== ========= ========= ========= ================================================

At the slow corner four classes have another worst hold path: the fit's write data into history
SRAM 1, the buffer's write data on port A, the sample FIFO's read pointer and ``evt_data[38]``. The
worst hold of all is an input at the slow corner, ``apb_wdata[6]`` at +0.074 ns, and lane 0's live
status into the counters at the fast corner, +0.078 ns. Both equal the flat hold of mode shift (own checks on the
layouts of ``top_signoff_5``), so nothing that capture adds is tighter than the worst path of shift.

The paths inside the block also meet at the ``clk_core`` period. At 8.696 ns with 3% uncertainty at
the slow corner, the worst internal path is the APB core's template register into the write data of
lane 3's template SRAM (+0.533 ns). The worst register path, the APB core's configuration write
strobe into lane 3's onset threshold, keeps +0.610 ns, the clock-gate enables +1.114 ns and the
crossings +5.164 ns (``scan_capture_2``). Launch-on-capture patterns can therefore run at 115 MHz
inside the block, provided that they neither launch from an input nor capture at an output, whose
budgets hold for 40 ns only, and that ``scan_en`` changes between slower edges (below). The pulse
width and slew of ``test_clk`` were checked at 40 ns only.

Both sign-off modes hold ``scan_en`` constant, so its net is timed in neither. The capture run times
it from the block's pin, with each change counted from a rising edge of ``test_clk`` at the pin,
before it holds it at 0. ``scan_en`` must change no earlier than 3.4 ns after that edge, or the flops
nearest the pin see the change before the edge itself reaches them, and no later than 26.6 ns after
it, or the farthest endpoint misses the next edge 40 ns later. These are the run's earliest and
latest change at the slow corner (3.399 ns at a configuration register of the APB core and 26.692 ns
at a clock gate in lane 2's fit), rounded inward. At the fast corner the window is 1.6 ns to 34.5 ns
(1.565 ns and 34.561 ns, ``scan_capture_2``). A change on the falling edge of ``test_clk`` fits with
6.69 ns to spare at the slow corner and 14.56 ns at the fast corner, so the chip can switch
``scan_en`` there. The net's arrival at each flop and its buffering were not measured on these
layouts.

At the ``clk_core`` period the window is closed. The run at 8.696 ns puts the latest change at
-3.673 ns, before the edge from which it is counted, while the earliest stays at 3.399 ns, so no
time between two edges 8.696 ns apart suits every flop. With a spacing P between the edges, the
paths stay as they are and only the period and its 3% setup uncertainty change, so the latest change
is 26.692 - (40 - P) + (1.20 - 0.03 P) ns. That gives the run's -3.673 ns at P = 8.696 ns and
reaches the earliest change of 3.399 ns at P = 16.0 ns. At-speed patterns must therefore leave at
least 16.0 ns between the edges before and after each change of ``scan_en`` (a shift period, or a
left-out ``test_clk`` pulse), and keep the 8.696 ns spacing for the launch and capture edges alone.

.. table:: What capture patterns must mask or hold

   ======================= =========================================================================
   item                    behaviour in capture and what the patterns need
   ======================= =========================================================================
   14 SRAMs                Clocked by ``test_clk`` with no bypass and no test logic. Their enables
                           come from the logic, which the chains set at random while they shift, so
                           the SRAMs read and write on shift cycles and hold unknown data after a
                           load. The 1,076 registers that take read data within one cycle capture X
                           and must be masked, unless the memories are modelled: 448 behind the
                           history SRAMs (the fit's sample operands), 500 behind the template SRAMs
                           (tap operands, reciprocal, shift and the template read-back) and 128
                           behind the event SRAMs (``ppu_stream_out``). Logic that is observed only
                           at the SRAMs' 996 input pins is not tested by a single capture.
   raw resets              Each of the five reset synchronizers has two flops that the raw resets
                           clear directly, so ``core_rst_n``, ``adc_rst_n``, ``ro_rst_n`` and
                           ``presetn`` must stay at 1.
   synchronized resets     ``test_mode`` holds every synchronized reset inactive, so no other flop's
                           reset pin moves. The reset nets and reset pins cannot be tested stuck at
                           1, and the synchronizers' last stages are seen only through the chains.
   synchronizers           Every synchronizer (two to four stages) is a plain shift register on one
                           clock, timed above, and needs no mask. No chain ends on a first stage.
   clock gates             244 latch-based gates (61 a lane) on sg13g2_slgcp_1 follow their enables,
                           with the test enable at 0, and the pattern generator must model them so.
   flops                   All 20,930 flops are scan flops on a chain (4,342 a lane and 3,562 at the
                           top), so none is left unreplaced. Fourteen have a constant D and capture
                           that constant: the reset synchronizers' first stages,
                           ``u_reset.core_running``, and each lane's ``u_capture.live_q`` and
                           ``u_fit.norm_second``.
   lock-up latches         The 43 sg13g2_dllrq_1 latches (61 at 125 MHz) feed only SCD pins and
                           play no part in capture.
   ``test_mode``           Held at 1 from the first shift to the last, since a change can cut a clock
                           pulse short at every root.
   ======================= =========================================================================

The counts of SRAM read registers and input pins, clock gates, flops and latches in this table come
from ``scan_capture_2``, and the split of the flops by level from the scan chains above. The run
counts every register by cell (20,682 sg13g2_sdfrbpq_1, 248 sg13g2_sdfrbpq_2 and 43
sg13g2_dllrq_1) and fails on any that is neither a scan flop nor a lock-up latch.

Power
=====

Supply hookup
-------------

The block has one supply pair, VDD and VSS at 1.2 V nominal. Its supply pins are vertical TopMetal1
straps that run the height of the core, on the lanes' pitch and in every margin, channel, strip and
band. The west margin has a pair of its own.

.. include:: generated/straps.rst

The chip's TopMetal2 straps run horizontally over the whole block and must connect to every
TopMetal1 strap of their net where they cross it. The block was analyzed with a VDD and VSS pair
every 200 um, which gave sign-off 494 VDD and 486 VSS feed points. Because the block's position under the
chip's straps is not known yet, the project's own analysis moves the pair in eight steps of 25 um
and keeps the worst, so any offset on a 200 um pitch is covered. A coarser pitch than 200 um is not
covered.

The IR-drop limit is 3% per rail, shared as 1.5% in the lane and 1.5% at the top because their drops
add. At the typical corner, 1.2 V, each share is 18 mV. The analysis is static, with ideal supplies
at the feed points and the power of the workload below. The drop in the chip's straps and bumps
comes on top of these figures and is the chip's to budget.

.. table:: Static IR drop at 1.2 V, 25 C

   ===================================== ============== ======== ======== ============================
   analysis                              level          VDD      VSS      run
   ===================================== ============== ======== ======== ============================
   sign-off, chip straps at one position ``ppu_lane``   0.035%   0.032%   ``lane_signoff_5``
   sign-off, chip straps at one position ``borage_ppu`` 0.086%   0.055%   ``top_signoff_5``
   own check, worst of eight positions   ``ppu_lane``   0.272%   0.159%   own checks on the layouts
                                                                          of ``top_signoff_5``
   own check, worst of eight positions   ``borage_ppu`` 0.363%   0.197%   own checks on the layouts
                                                                          of ``top_signoff_5``
   ===================================== ============== ======== ======== ============================

The worst case of the two levels together is thus 0.64% of VDD (7.6 mV) against the 3% of the
specification.

Power at the workload
---------------------

The power was computed at the typical corner (1.2 V, 25 C) in mode func from the switching activity
of the testbench's workload run. That run offers lane 0 about 6.7 M pulses/s, so the lane runs
saturated at 4.42 M pulses/s, and its activity covers the whole run of 387.5 us. The simulation has
no cell delays, so glitch power is left out. The lane's own run takes its activity from ``u_lane0``
in that workload, and the top counts each of its four lanes with that figure. The total therefore
stands for four saturated lanes.

.. table:: Power at the workload, 1.2 V, 25 C (lane_signoff_5 and top_signoff_5)

   ============================================== ==============
   part                                           power (mW)
   ============================================== ==============
   four lanes, 18.67 mW each                      74.67
   top, clock tree                                10.82
   top, registers                                 16.24
   top, other logic                               0.52
   event SRAMs                                    0.55
   whole block                                    102.80
   ============================================== ==============

That is about 86 mA from VDD. The standard cells leak 7.0 uW at the top and 6.3 uW in each lane
at 25 C.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff/``, and ``make handoff-views`` copies the
abstract, the timing models and the constraints into ``views/``, where they are kept with the
sources. In ``top_signoff_5`` sign-off found those six files equal to the ones built from its
layouts. The GDS is compared with the routed DEFs of both levels before it is taken. The
written constraints were read back with the routed netlist, and all 444 figures of mode func and
446 of mode shift equal those of the project's constraints (own checks on the layouts of
``top_signoff_5``). The abstract has the 233 signal pins of `Pins`_, and the 26 VDD and 27 VSS
straps of `Supply hookup`_ are its supply pins.

.. table:: Hand-off views

   ============================ =======================================================================
   view                         contents
   ============================ =======================================================================
   GDS                          the routed top merged with the lane's layout, the kit's cells and the
                                SRAMs, one top cell ``borage_ppu``
   LEF abstract                 the outline, the signal pins of `Pins`_ and the TopMetal1 straps as VDD
                                and VSS pins, with Metal1 to Metal5 obstructed, TopMetal1 obstructed
                                between the straps and TopMetal2 left free
   Liberty models               one a corner in mode func: slow (1.08 V, 125 C), typ (1.2 V, 25 C) and
                                fast (1.32 V, -40 C, with the SRAMs' -55 C views)
   netlist                      the routed Verilog of the lane and of the top, in one file
   SPEF                         the flow's extraction of each level, scaled to each of the three corners
   SDC                          one a mode, func and shift, written by the timer after the extraction is
                                read. A budget that counts from the top mean names as its reference
                                pin the register whose clock arrives nearest that mean.
   offset listing               *Borage-PPU clock offset listing*, generated from the routed levels
                                by ``make doc/offsets.rst``
   ============================ =======================================================================

The offset listing gives the nominal arrival of each clock at each level and every clock pin more
than 0.2 ns from it, with the worst setup or hold path through that register or SRAM, at the slow
and fast corners. The lane lists 5 pins, all of them SRAM clock pins. The top lists 45, the write
clocks of its two event SRAMs and 43 registers of the north margin's tap, mostly in the APB core,
that run 0.203 to 0.246 ns late. The largest offset is that of the low event SRAM's write clock,
0.952 ns early at the slow corner against the limit of 1.2 ns (own checks on the layouts of
``top_signoff_5``).

What the timing model leaves out
--------------------------------

The timing model was compared with the routed netlists of both levels at the slow, typical and fast
corners (own checks on the layouts of ``top_signoff_5``). The event port agreed within 37 ps
(``evt_ready`` in setup at the slow corner), the control strobes within 35 ps, the APB, reset and
scan ports within 11 ps and the ADC buses within 1 ps. The model's input checks already carry the
block's 5% derates, so the chip's derate should apply to cell delays and not to the model's checks.
The model leaves out the following, and the chip must cover them in other ways.

* Mode shift. The model is written in mode func, so ``test_clk``, ``test_mode`` and ``scan_en`` have
  no arcs. Scan shift must be timed at the chip on the netlist with the shift constraints.
* Hold from ``scan_in``, which mode func declares false, and the 8 ns bounds on the resets and scan
  pins. The model gives the plain checks against the clock at the pin there.
* The port budgets that count from the top mean. The model has no internal pins, so the reference
  pins of the hand-off constraints cannot be applied to it, and its arcs count from the clock pins
  with the block's insertion inside.
* The wire between a pin and its first cell, which the model lumps into the pin's capacitance. On
  the earlier layouts of ``handoff_1`` that made ``evt_ready``, driven by an sg13g2_buf_4, 82 ps
  pessimistic in setup and 73 ps optimistic in hold at the slow corner.
* Power and noise, and every path inside the block.

Speed grade g125
================

The block also comes in a 125 MHz grade, g125, with ``clk_core`` at 8.0 ns. It is built from the same
RTL, outline, pins, SRAMs and grid, so the outline, pin listing, power hookup, resets and scan chains
above hold for it unchanged. Its constraints are the same files read with ``SPEED_GRADE=g125``, and
its views are in ``views/g125``. Both levels of the grade are signed off from release 1.2 on
(``make_signoff_7``), on the layouts of release 1.1: the testbench, whose clocks now drift against
clk_core, catches 26 of the 30 drawn mutants at its top, where release 1.1 caught 25
(``bench_drift_1``). The figures below come from ``grade_signoff_1`` and the own checks on its
layouts, with the release grade's beside them; the clean-checkout runs of release 1.2 rebuilt the
same layouts.

.. table:: What differs between the grades

   ============================================ ==================== ====================
   figure                                       g115                 g125
   ============================================ ==================== ====================
   ``clk_core`` period                          8.696 ns             8.0 ns
   pulse rate per lane                          4,422 k pulses/s     4,806 k pulses/s
   bound on resets, crossings, scan pins (func) 8.0 ns               7.5 ns
   ``ctl_*`` input budget                       3.9 ns               3.9 ns
   top mean of ``clk_core``, slow corner        2.958 ns             3.037 ns
   top mean of ``pclk``, slow corner            1.478 ns             1.109 ns
   latest ``clk_core`` sink                     3.364 ns             3.291 ns
   ``adc_clk`` at the port registers            1.854 ns             1.923 ns
   port spread, ADC / events / APB              0.205 / 0.264 /      0.230 / 0.377 /
                                                0.182 ns             0.133 ns
   largest offset, lane / top                   0.840 / 0.952 ns     0.839 / 0.877 ns
   worst setup, lane / top / flat               +0.702 / +0.300 /    +0.674 / +0.318 /
                                                +0.299 ns            +0.325 ns
   worst hold, lane / top / flat                +0.110 / +0.090 /    +0.098 / +0.112 /
                                                +0.074 ns            +0.049 ns
   hold buffers, lane / top                     0.87% / 0.83%        1.12% / 1.44%
   IR drop, sign-off, lane / top                0.035% / 0.086%      0.049% / 0.088%
   power at the workload, one lane              18.67 mW             20.47 mW
   power at the workload, whole block           102.80 mW            111.91 mW
   timing model against the netlists            37 ps                67 ps
   ============================================ ==================== ====================

The chip's tree must reach the block's ``clk_core`` pin earlier than its own registers by the top
mean of the grade, as for the release grade. Every port budget of `Port budgets`_ is the same in
both grades, since none of them counts in ``clk_core`` periods except the ``ctl_*`` strobes, whose
3.9 ns is the chip's share. Inside the block the lane's pin paths give the top 60% of the period,
4.8 ns at 8.0 ns. The flat hold of +0.049 ns in mode shift at the fast corner is the path from
``apb_addr[4]`` into its holding register, whose budget counts from the mean arrival of ``test_clk``.
The clock offsets of the grade are listed in ``doc/offsets_g125.rst``, generated from its layouts.
The timing model's largest difference from the netlists is 67 ps, on ``ctl_ts_reset`` in setup at the
slow corner, and the other interfaces agree within 22 ps. The grade's routed layouts pass setup and
hold flat down to a ``clk_core`` period of 7.70 ns.

Revisions and spare cells
=========================

The block comes in metal revisions on one set of base layers. Revision A is the base, and revision B
is a change of the top's metal alone on it, which makes an event dropped at the buffer visible without
periodic snapshots. REVISION (0x01C) tells software which revision it runs on.

.. table:: Metal revisions

   ========== ======== ==============================================================================
   revision   REVISION what it changes
   ========== ======== ==============================================================================
   A          0        base layers and metal of both levels, with the spare cells and REVISION
   B          1        STATUS[11] becomes a sticky flag of events dropped at the buffer, set by every
                       drop and cleared by a write to PERIOD and by a core reset
                       (*Borage-PPU interface*, Revision B); the lane is revision A's
   ========== ======== ==============================================================================

Revision B changes the top's masks from Metal1 to TopMetal1 with their vias, and keeps the base
layers, TopVia2 and TopMetal2 of revision A. Its new wires keep below Metal5, but the router moved
other nets' shapes on Metal5 and TopMetal1 to make room: 134 removed and 314 added of 131,803
at 115 MHz, and 7,420 and 8,419 of 150,416 at 125 MHz (*Engineering changes*, Metal-only changes). The
lane's layout and the block's pins are those of revision A. Software that must work on
both reads REVISION first, and takes STATUS[11] as meaningful only when REVISION is 1 or more. On
revision A, STATUS[11] reads 0. In revision B a drop sets STATUS[11] two clk_core cycles after the
event buffer's register of DROPPED's increment takes it (one register for the drops, one for the
flag).

Every level keeps spare-cell groups for the next fix (*Borage-PPU specification*, Spare cells): 36 in
each lane and 29 at the top. Revision B uses 25 spare cells at 115 MHz, its 22 gates and
flops and the tie-high cells of the three OAI21s that serve as NOR2s, in 4 groups, and 27 in 7
groups at 125 MHz, all in the top's east strip. It leaves 25 and 22 groups untouched; every lane
group is free. Near the APB core and along
the east strip, where revision B took its cells, a next fix of the top finds fewer free cells, and
may need a longer net to a whole group. ``make check-spares`` lists the
groups of a layout, which spares are used and the worst distance from a cell to a whole group.

Open items
==========

Release 1.3 (commit f49a9eb) is the last declared release. The RTL changes after it, up to the
APB command queue (commits ec3ed49 to 27c98fa), were laid out again at both grades and run whole
with ``--record`` (``make_signoff_18``, ``make_signoff_19``, ``runs/make_signoff_16.rst``): every
level of both grades passed sign-off, revisions A and B, and every routed netlist of the top was
proved equal to its RTL. The figures of these notes that name earlier runs hold for release 1.3.
The project's pending list holds three items: revision B's upper masks (the router moves other
nets' wires on Metal5 and TopMetal1 to make room for the change's, see `Revisions and spare
cells`_) and the reach of a spare group at each grade's top (325.1 um and 314.3 um).

.. table:: Known weaknesses

   ============================== ======================= ============== =========================================
   item                           figure                  limit          effect for the chip
   ============================== ======================= ============== =========================================
   APB commands held through      four                    none           A master that cuts five or more accesses
   presetn                                                               in a row with presetn around a core reset
                                                                         can find the queue full if its pclk
                                                                         period is under 35.871, 38.045 or
                                                                         40.219 ns at 115 MHz, or 33.0, 35.0 or
                                                                         37.0 ns at 125 MHz, when the first access
                                                                         kept is a register access, a template
                                                                         store or a template load (*Borage-PPU
                                                                         interface*, Where requests meet). At the
                                                                         specified 25 MHz only a chain that starts
                                                                         with a template load at 115 MHz can. That
                                                                         access is taken only once an entry frees,
                                                                         and presetn before then leaves it undone.
   top's unit regions             16 cells held once the  none           The units' cells are placed by their
                                  scan flops are swapped                 connections, not in the areas of the
                                  (``layout_fixes_3``)                   floorplan; some link and APB registers
                                                                         stand in the band, the west margin and
                                                                         the north margin.
   setup of the release grade's   +0.414 ns; with the     0 ns           The ECO repairs setup to 0.08 ns before
   top                            ECO +0.386 ns                          its hold repair.
                                  (``make_signoff_18``)
   control mutants                lane 14 of 20 (70%),    70%            One more survivor would fail the lane's
                                  top 15 of 20                           sign-off. Every survivor is listed with
                                  (``make_signoff_18``)                  the reason no bench run sees it
                                                                         (*Borage-PPU testbench*, Mutants).
   phase-dependent mutants        caught at the default                  None for the chip. Four mutants of the
                                  seeds; missed at 10% to                crossings are caught only at some clock
                                  25% of other seeds                     alignments; the runs aimed at them catch
                                  (``bench_drift_1``)                    them at most, not all, seeds.
   hold, flat                     +0.018 ns at g115 in    0 ns           None while the kit's views hold. The
                                  mode shift, slow                       thinnest margins are in mode shift at the
                                  corner; +0.053 ns at                   release grade and at the fast corner at
                                  g125, fast corner                      125 MHz; every figure at the fast corner
                                  (release runs)                         rests on the SRAMs' -55 C views.
   long reset net in the flow     read about 0.17 ns      none           None at the ports. The flow read the
                                  lighter than sign-off                  top's worst setup path, the core reset's
                                  (``top_signoff_5``)                    recovery check into a counter snapshot
                                                                         register, at +0.47 ns, where sign-off
                                                                         reads +0.300 ns.
   clock multiplexers             a plain sg13g2_mux2                    A change of ``test_mode`` can cut a
                                  cell at every root                     clock pulse short (see `Scan`_).
   ``scan_en`` net                untimed in sign-off,    none           ``scan_en`` must change 3.4 ns to
                                  its window closed at                   26.6 ns after a rising edge of
                                  8.696 ns                               ``test_clk``, and the edges around a
                                  (``scan_capture_2``)                   change must lie at least 16.0 ns apart
                                                                         (see `Capture`_).
   ECO hold repair                ``make_signoff_18``,                   The hold ECO is part of ``make signoff``
                                  416 cells added, 92                    at the release grade; the 125 MHz grade
                                  resized                                has no ECO.
   revision B's upper masks       134 / 314 shapes        held           Revision B's mask set includes Metal5
                                  removed / added on      (pending)      and TopMetal1 as well as Metal1 to
                                  Metal5 and TopMetal1                   Metal4 and the vias up to TopVia1;
                                  (g115), 7,420 / 8,419                  TopVia2 and TopMetal2 are held.
                                  (g125)
   spare reach                    325.1 um (g115),        150 um         Open (pending list). A buffer at the
                                  314.3 um (g125)                        strip's north-west corner lies beyond
                                  (``make_signoff_18``,                  the nearest group, whose cells were
                                  ``make_signoff_19``)                   spread over full rows.
   ============================== ======================= ============== =========================================

What was not run
----------------

* The capture cycle of a scan test (``test_mode`` at 1 and ``scan_en`` at 0) is no sign-off mode. It
  was timed flat at the slow and fast corners on these layouts (``scan_capture_2``), at the
  ``clk_core`` period at the slow corner only, and not at the typical corner. No test patterns were
  generated, no fault coverage was counted, and the equivalence proofs hold ``scan_en`` at 0. The
  shift simulation runs without cell delays.
* Power and IR drop were computed at the typical corner only, from zero-delay activity. No dynamic
  drop, current density or drop in the chip's straps and the SRAMs' own grids was analyzed.
* Sign-off's DRC does not check density, and it treats the lanes and the kit's SRAMs as black boxes
  at the top. The lane passed DRC and LVS in its own run (``lane_signoff_5``), and the SRAMs are
  the kit's.
* Flat timing was run at the slow and fast corners only.
* Every figure at the fast corner rests on the kit's SRAM views at -55 C, not -40 C.
* The release bars were applied in the clean-checkout runs of release 1.3 (``make_signoff_10`` at
  8.696 ns with the ECO and revision B, ``make_signoff_11`` at 8.0 ns with revision B), which rebuilt
  the layouts of the whole runs with ``--record`` byte for byte. Those runs (``lane_signoff_7``,
  ``top_signoff_8``, ``top_eco_5``, ``top_revb_2``, ``lane_g125_signoff_3``, ``top_g125_signoff_5``,
  ``top_revb_g125_3``) ran without the release bars, since sign-off takes the two only in separate
  runs. With the release bars, sign-off leaves the kit's extra DRC rules out on a level of over 10,000
  cells; they ran in the whole runs with ``--record``.
* At the release grade the flat own checks time the top with its hold ECO. The hold-buffer count and
  the spare report of revision A read the routed top without it; revision B's read its own layout,
  which holds the ECO's buffers (2.13% of the top's area).

Refreshing the figures
======================

.. table:: Where each group of figures comes from

   ============================ =====================================================================
   figures                      report of the run
   ============================ =====================================================================
   outline and hard objects     ``build/borage_ppu/floorplan_report.txt``
   pins and straps              ``build/borage_ppu/final.def``, by ``make notes-tables``
   clock arrivals               sign-off's netlists and extraction, by ``make notes-tables``
   sign-off slack, IR, power    ``build/signoff/LEVEL/report.json``
   flat slack, insertion, IR at ``make checks`` (``build/checks/*.log``)
   eight positions, chain
   clocks
   offsets                      ``make doc/offsets.rst``, from the offset checks of ``make checks``
   scan chains                  ``build/LEVEL/scan_chains.txt`` and ``make scan-check``
   hand-off views               ``make handoff``, ``make handoff-compare``
   open items                   ``tb/pending``
   ============================ =====================================================================

Pin listing
===========

.. include:: generated/pin_list.rst
