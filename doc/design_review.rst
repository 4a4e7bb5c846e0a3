===========================
Borage-PPU design review
===========================

The plan was reviewed against the requirements before design work started, by working concrete cases
through it. A second reading of the plan added cases S1 to S5. Each row gives the failing case, its
severity, the fix or the reason for none, what covers it and its state. Bench runs are named as in
the testbench's run list, and the protocol models as in *Borage-PPU
specification*, section *Protocol models*. A state of "met" means that every named run or model
passes. "Open" means that the covering check has not passed yet, and the item stands in the
pending list with its figures.

Findings
========

.. table:: Review findings

   ==== ========= ============================================== ============================================== ======================================== =======
   #    severity  failing case                                   fix                                            covered by                               state
   ==== ========= ============================================== ============================================== ======================================== =======
   R1   serious   Order by the mark-relative timestamp lets a    Order, watermarks, ring address and age use a  merge protocol model; bench run          met
                  mark restart an idle lane's watermark, so an   free-running 38-bit index; the event keeps the ``order`` with case ``mark_load``
                  older event leaves late and one lane stalls.   mark-relative count.
   R2   serious   Watermarks unbounded whenever run is low or    Unbounded only for a lane with nothing queued, merge protocol model; bench runs         met
                  the ADC is in reset: a later event of another  in the engine or in its FIFO; an ADC reset     ``order`` and ``resets_port``
                  lane leaves first.                             drops incomplete onsets.
   R3   serious   Template load on run low alone lands between a Load accepted only while the lane is idle,     bench run ``registers``                  met
                  fit's read and its subtraction.                else PSLVERR; idle bit in STATUS.
   R4   serious   Residual check over the whole window flags     Check only the samples before the next queued  bench run ``pileup``; bias table in      met
                  nine events in ten at 4.1 M/s; the bias of the onset; dispatch after the detector passes the  *Borage-PPU reference model*
                  first pulse was not stated.                    window's end; bias stated from the model.
   R5   serious   East strip too narrow for rotated event SRAMs, Event SRAMs in a south band, unrotated, pins   top floorplan and placement; floorplan   met
                  which covered the lanes' pin edges.            facing a logic band; lane east edges free.     check in CI
   R6   moderate  ADC hold from the pin with adc_clk insertion   Shallow adc_clk tree, about 1.5 ns at the port hold at both corners on the ADC inputs   met
                  at 3.0 ns misses by about 1.4 ns per bit.      registers; delay cells in the lane.            in sign-off (top_signoff_4); adc_clk
                                                                                                                1.90 ns at the port registers and 0.27
                                                                                                                ns of skew over the four lanes, flat
   R7   moderate  SRAM clocks only 0.6 ns early miss DIN and BM  SRAM clocks about 0.9 ns early at both levels, hold at slow and fast in sign-off        met
                  hold; the event SRAMs had no offset.           fast-corner shortfall met by counted buffers.  (top_signoff_4); leads aimed at 0.9 ns,
                                                                                                                lane 0.79 to 0.83 ns, top clk_core 0.73
                                                                                                                and 0.92 ns, ro_clk none; hold buffers
                                                                                                                counted in their share
   R8   moderate  A strict "below" watermark test writes a       A head waits for a lower lane whose watermark  merge protocol model; bench runs         met
                  higher lane's tie first.                       equals its key.                                ``order`` (case ``ties``) and ``random``
   R9   moderate  Five columns cannot be fed from four samples a Four columns built, three accepted, five not   bench run ``workload`` (4,422 k          met
                  read.                                          built.                                         pulses/s, 26 cycles a pulse)
   R10  moderate  A four-entry lane FIFO blocks a draining       Eight-entry lane event FIFO.                   bench run ``rate`` prints the loss       met
                  lane's neighbours and fills their queues.
   R11  moderate  APB write during a short core reset is acted   Core side acts only on a request edge seen     bench run ``resets_core``                met
                  on after reset and answered PSLVERR.           after its reset; no request while it is in
                                                                 reset.
   R12  moderate  Scan shift hold into a flop clocked 1.2 ns     Segments run late to early, or a lock-up latch hold in mode shift (met); scan shift of  met
                  late misses by about 0.9 ns.                   ahead of a flop over 0.3 ns late.              the routed netlists (pass); chain clock
                                                                                                                check: lane 0.10 ns, top 0.12 ns after
                                                                                                                the taps were matched (top_clock_taps_1)
   R13  moderate  Baseline updated before the detector knows of  Baseline fed from samples delayed past the     bench run ``control`` (case              met
                  a pulse takes in its first samples.            detector latency.                              ``baseline_rates``)
   R14  low       Lane to top to lane in one cycle over 2 mm; a  Holding registers at the top with a registered merge protocol model; bench order and    met
                  naive merge writes a head twice.               ready.                                         duplicate checks; flat timing, setup
                                                                                                                +0.543 ns (top_signoff_4)
   R15  low       Increment lost or doubled in the period-end    Snapshot takes counter plus increment; the     bench run ``registers``                  met
                  cycle.                                         counter restarts at zero.
   R16  low       Veto and run effects and reset release were    Run and veto stop onset acceptance only;       bench run ``control``                    met
                  not stated.                                    resets synchronized once at the top.
   R17  low       Two timestamp resets within one crossing merge Merged and counted in MERGED_MARKS.            bench run ``control``                    met
                  silently.
   R18  low       Events lost at ``ro_rst_n`` are not counted.   Counted in DROPPED.                            bench run ``resets_port``                met
   R19  low       The kit's fast SRAM views are at -55 C.        Fast-corner SRAM figures marked as resting on  *Borage-PPU specification*, first        met
                                                                 that view.                                     section
   R20  low       Event stream timed from the mean arrival.      Timed from the clock at the pin.               constraints (early sign-off passes);     met
                                                                                                                port slack at the routed top
                                                                                                                (top_route_3)
   R21  low       Straps parallel to rotated SRAM pins; margins  SRAMs unrotated; straps of both layers in      grid and IR checks at the top: sign-off  met
                  without TopMetal1.                             every margin, channel, strip and band.         0.11%, from the strap feed points 0.48%
                                                                                                                (top_signoff_2)
   R22  low       1.5 ns lane insertion is short for five tree   Lane budget 2 ns, late offsets under 1.0 ns.   flat clk_core insertion 3.32 ns (limit   met
                  levels across 1,420 um.                                                                       5.0 ns); no late offset (top_signoff_4)
   R23  moderate  The testbench ran adc_clk, ro_clk and pclk at  Each of the three clocks runs off its period   bench runs ``backpressure`` (readout     met
                  exact multiples of clk_core at 8.0 ns, so      by a fixed frequency offset (250, 2,000 and    paced at the engine's rate),
                  every crossing saw a few fixed phases for a    300 ppm), ``evt_ready`` drops on random        ``resets_port`` (64 short ADC resets,
                  whole run: mutant 8 of the top's draw, a push  cycles, and runs aim at each phase-dependent   readout reset after a taken word) and
                  inverted in lane 0's event FIFO, lived at 8.0  mutant: a readout paced at the engine's rate,  ``resets_core`` (store cuts at eight
                  ns, and the lane's pointer synchronizer mutant ADC resets at every sample FIFO pointer value, pclk phases); mutants of all four
                  was caught only with one seed. The design was  store cuts at eight pclk phases, a readout     configurations (``bench_drift_1``)
                  not at fault.                                  reset right after a taken word.
   R24  moderate  Neither level held a spare cell, so a          Spare groups of 16 cells (NAND2, NOR2, INV,    ``make check-spares`` on every final     met    
                  functional fix found after the masks are made  AOI21, OAI21, MUX2, XOR2, BUF, a reset flop,   layout (worst distance to a group under
                  needed every mask again: a metal-only change   ties) on a 210 um grid over the lane's core    150 um) and on revision B (the spares
                  can only use logic that is already placed.     and the top's east strip and south band.       it used), both grades; revision B built
                                                                                                                from them (``spares_1``,
                                                                                                                ``revision_b_2``, ``revision_b_3``)
   R25  low       Software could not tell one metal revision     REVISION at 0x01C from eight tie-cell pairs    bench run ``registers`` of both          met    
                  from another: ID is a constant and nothing in  that a metal-only change can rewire; 0 in      revisions; the spare-cell report reads
                  the register map follows the metal.            revision A, 1 in revision B.                   REVISION from each layout (0 on
                                                                                                                revision A, 1 on revision B)
   R26  moderate  With PERIOD at its reset value 0 no snapshot   Revision B: STATUS[11] is a sticky flag, set   bench run ``resets_port`` of revision B  met    
                  is taken, so an event dropped at the buffer    by every dropped event, cleared by a PERIOD    (flag at PERIOD 0, 4000 and 1000, set,
                  showed nowhere: DROPPED is a snapshot and      write and a core reset, made in metal on       held, cleared by both, never set without
                  STATUS[10] shows the buffer full only while    revision A's spares.                           a drop); whole runs ``top_revb_2`` and
                  it is full.                                                                                   ``top_revb_g125_3``, and the release
                                                                                                                runs of both grades
   ==== ========= ============================================== ============================================== ======================================== =======

Second reading
==============

.. table:: Cases from the second reading of the plan

   ==== ========= ============================================== ============================================== ======================================== =======
   #    severity  failing case                                   fix                                            covered by                               state
   ==== ========= ============================================== ============================================== ======================================== =======
   S1   serious   With veto or run low the detector stopped, so  The detector and the pulse-active flag always  bench run ``control`` (pulses under      met
                  the baseline tracked into pulses and           run; veto and run only keep onsets out of the  veto, then the same pulses right after
                  amplitudes were wrong after the veto.          queue.                                         it); model
   S2   serious   With the readout stalled, a queued onset       The head's age is tested every cycle, also     history protocol model; bench run        met
                  outlived its short index and was fitted at a   while the engine is blocked, and an aged head  ``backpressure``
                  false time.                                    is dropped and counted as lost.
   S3   moderate  An ADC reset left the four indexes one sample  The top loads all four indexes with the        bench run ``resets_port`` (indexes       met
                  apart when their synchronizers resolved on     largest of them before the ADC reset ends.     continue together); RTL simulation
                  different edges.                                                                              cannot show the skewed resolution itself
   S4   serious   A write-side reset could make a FIFO show a    The reset copy is stretched, synchronized on   bench runs ``resets_core`` (buffer empty met
                  stale word when the cleared pointer crossed    both edges and blocks reads; pointer           with pointers away from 0) and
                  before the reset copy.                         synchronizers are two stages longer.           ``resets_port``
   S5   serious   presetn during a write cleared the held        Address, direction and data held in registers  bench run ``resets_port`` (presetn 15 ns met
                  address and data, so the core side wrote the   that presetn does not reset, loaded only       after the request)
                  wrong register.                                while no command is pending and the request
                                                                 is low.
   ==== ========= ============================================== ============================================== ======================================== =======
