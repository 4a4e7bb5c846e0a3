======================
Borage-PPU interface
======================

This is what is seen at the ports and registers of ``borage_ppu``. A testbench written from it checks
every number below. The reasons behind the design are in *Borage-PPU specification*.

Ports
=====

.. table:: Top ports

   ========================= ===== ========== ================================================================
   port                      dir   clock      meaning
   ========================= ===== ========== ================================================================
   ``clk_core``              in               core clock, 115 MHz, east edge at mid-height
   ``core_rst_n``            in    async      core reset, active low, asserted asynchronously
   ``ctl_run``               in    clk_core   run level; low stops onset acceptance
   ``ctl_veto``              in    clk_core   veto level; high stops onset acceptance
   ``ctl_ts_reset``          in    clk_core   one-cycle pulse that marks the next samples of all lanes
   ``adc_clk``               in               ADC sample clock, 50 MHz, forwarded with the samples
   ``adc_rst_n``             in    async      ADC domain reset, active low
   ``adc_data0[13:0]``       in    adc_clk    channel 0 sample, unsigned; ``adc_data1`` to ``adc_data3`` alike
   ``ro_clk``                in               readout clock, 62.5 MHz, from the serializer
   ``ro_rst_n``              in    async      readout reset, active low
   ``evt_data[63:0]``        out   ro_clk     event word
   ``evt_valid``             out   ro_clk     ``evt_data`` holds an event
   ``evt_ready``             in    ro_clk     the serializer takes the event
   ``pclk``                  in               APB clock, 25 MHz
   ``presetn``               in    async      APB reset, active low
   ``apb_sel`` ...           in    pclk       APB3 PSEL, PENABLE, PWRITE, PADDR[11:0], PWDATA[31:0]
   ``apb_rdata[31:0]``       out   pclk       PRDATA
   ``apb_ready``             out   pclk       PREADY
   ``apb_slverr``            out   pclk       PSLVERR
   ``test_clk``              in               scan clock, 25 MHz
   ``test_mode``             in    static     selects ``test_clk`` at every clock root, holds resets off
   ``scan_en``               in    test_clk   shift enable
   ``scan_in[7:0]``          in    test_clk   chain inputs
   ``scan_out[7:0]``         out   test_clk   chain outputs
   ========================= ===== ========== ================================================================

In normal operation ``test_mode`` and ``scan_en`` are 0.

Sample input
============

A sample is taken on every rising edge of ``adc_clk`` while ``adc_rst_n`` and ``core_rst_n`` are high.
Only the rising edges are used, so the clock's duty cycle may lie anywhere from 40% to 60%. Samples are
unsigned 14-bit values. The design needs no valid signal, and samples are ignored while
either reset is asserted. Each lane gets a new sample index for every sample. The first samples after a
core reset load the baseline, so a source that starts with its quiet level starts cleanly.

The resets are synchronized inside the design, so sampling stops and resumes a few edges away from the
reset's own edges, as the table gives. The count restarts at 0 with the first sample after a core reset.
After an ADC reset the index goes on from the last sample processed, so the count skips exactly the
samples that were not taken. A reset edge inside a synchronizer's setup window can move these points by
one ``adc_clk`` edge.

.. table:: Samples at the reset edges

   ===================================================== ================================================================
   edge                                                  samples
   ===================================================== ================================================================
   ``core_rst_n`` rises                                  the first sample taken is the one of the third rising edge of
                                                         ``adc_clk`` after the release (``adc_rst_n`` already high)
   ``adc_rst_n`` rises                                   the first sample taken is the one of the third rising edge of
                                                         ``adc_clk`` after the release
   ``adc_rst_n`` falls up to 7 ns after a rising edge    the samples of that edge and of the edge before it are dropped,
                                                         the one of the edge before those may be, and every earlier sample
                                                         is processed
   ``adc_rst_n`` falls over 7 ns after a rising edge     the sample of that edge is dropped, the one of the edge before it
                                                         may be, and every earlier sample is processed
   ===================================================== ================================================================

Counted from the rising clk_core edge that samples a ``ctl_ts_reset`` pulse, the timestamp mark falls
in all four lanes on the sample of the fourth rising ``adc_clk`` edge after the second clk_core edge.
A further pulse is merged into that mark and counted in MERGED_MARKS when it is sampled no later
than the first clk_core edge after the third of those ``adc_clk`` edges. Depending on the phase of
``adc_clk``, that is the seventh to ninth clk_core edge after the first pulse at 115 MHz, and the
eighth to tenth at 125 MHz. Where one of these edges meets a synchronizer's setup window, the point
moves one edge later.

A pulse sampled while STATUS[7:4] shows the ADC side in reset waits for its release. Its mark then
falls on the sample of the tenth or eleventh rising ``adc_clk`` edge after ``adc_rst_n`` rises, or
after ``core_rst_n`` rises.

Event stream
============

An event is transferred on a rising ``ro_clk`` edge with ``evt_valid`` and ``evt_ready`` both high.
``evt_data`` and ``evt_valid`` come from flops and hold while ``evt_valid`` is high and ``evt_ready`` is
low. Events leave in order of their key (onset sample index, then phase), and for equal keys the lower
lane first. The key itself is not in the word, so the stream's order shows through each lane's
timestamps and, between lanes, through the common sample index.

.. table:: Event word

   ======== ============== =============================================================================
   bits     field          meaning
   ======== ============== =============================================================================
   63:62    lane           0 to 3
   61       unresolved     the largest residual magnitude over the window's samples with an index below
                           the next queued onset's sample exceeded the lane's RESIDUAL_THRESHOLD
   60       piled up       the next onset of this lane lies inside this event's 28-sample window
   59       saturated      the amplitude was clipped to 16 bits
   58       lost           onsets were lost in this lane since its previous event
   57:42    amplitude      signed, in the units of the templates (a template peak of 2,048 is unit gain)
   41:5     count          samples from the latest mark at or before the onset sample to the onset sample
   4:0      phase          sub-sample position of the onset in 1/32 of a sample
   ======== ============== =============================================================================

APB registers
=============

The APB port follows APB3. Every access takes at least four ``pclk`` cycles after the access phase
starts, because it is carried into clk_core through a command queue with Gray pointers, and
``apb_ready`` stays low until the clk_core side's read pointer has come back past it. The queue makes
no assumption about the ratio of the two clocks, so the port also works with a ``pclk`` faster than
clk_core, although it is timed for 25 MHz. Address bits 1:0 are ignored. An unmapped address, or a
write to a read-only register, ends with ``apb_slverr`` high, changes nothing and reads 0.

.. table:: Registers

   ============= ==================== ====== ============ ==========================================================
   address       name                 access reset        meaning
   ============= ==================== ====== ============ ==========================================================
   0x000         ID                   RO     0x42505055   identification
   0x004         STATUS               RO     --           [3:0] lane idle, [7:4] lane ADC side in reset, [8] readout
                                                          in reset (from the second clk_core edge after ``ro_rst_n``
                                                          falls to the second after the 18th rising ro_clk edge
                                                          after it rises, 281 to 305 ns at the rated clocks), [9]
                                                          event buffer empty, [10] event buffer full (its 512
                                                          entries include the words in the output stage), other
                                                          bits 0
   0x008         PERIOD               RW     0            snapshot period in clk_core cycles, 0 for none
   0x00C         SNAP_COUNT           RO     0            snapshots taken
   0x010         REAL_TIME            RO     0            snapshot of cycles with ``ctl_run`` high
   0x014         DROPPED              RO     0            snapshot of events dropped at the buffer
   0x018         MERGED_MARKS         RO     0            timestamp resets merged into one crossing (live count)
   0x01C         REVISION             RO     0            [7:0] metal revision (0 in revision A), read from cells
                                                          that a metal-only change can rewire
   0x020         TPL_ADDR             RW     0            [7:0] word address, which wraps from 255 to 0, [9:8] lane,
                                                          [10] broadcast (writes)
   0x024         TPL_WDATA_LO         RW     0            template word bits 31:0
   0x028         TPL_WDATA_HI         RW     0            [15:0] template word bits 47:32; a write stores the word
   0x02C         TPL_READ             WO     --           a write reads the word at TPL_ADDR, a read returns 0
   0x030         TPL_RDATA_LO         RO     0            read word bits 31:0
   0x034         TPL_RDATA_HI         RO     0            [15:0] read word bits 47:32
   0x100 + 0x40L ONSET_THRESHOLD      RW     400          lane L detector threshold, [15:0], unsigned
   +0x04         HOLDOFF              RW     4            lane L hold-off in samples, [5:0]
   +0x08         RESIDUAL_THRESHOLD   RW     300          lane L residual threshold, [15:0], unsigned, against
                                                          magnitudes up to 32,768
   +0x10         ONSETS               RO     0            lane L snapshot: onsets accepted, lost ones included
   +0x14         EVENTS               RO     0            lane L snapshot: events produced
   +0x18         LOST                 RO     0            lane L snapshot: onsets lost
   +0x1C         UNRESOLVED           RO     0            lane L snapshot: events with the unresolved flag
   +0x20         LIVE_TIME            RO     0            lane L snapshot: cycles with run high, veto low and the
                                                          onset queue not full
   ============= ==================== ====== ============ ==========================================================

A write of ONSET_THRESHOLD, HOLDOFF or RESIDUAL_THRESHOLD counts for every sample that the lane
processes, and every fit that it dispatches, after the access completes. Samples and fits in progress
during the access may see either value, and a hold-off that is already running keeps its length.

Counters and snapshots
----------------------

All counters are 32 bits wide and wrap. With PERIOD = P above 0, every P clk_core cycles each snapshot
takes its counter plus that cycle's increment, the counter restarts at zero and SNAP_COUNT increments.
So with ``ctl_run`` held high and P = 1000, every REAL_TIME snapshot reads exactly 1000. Writing PERIOD
restarts the period and clears the counters behind the snapshot registers, while SNAP_COUNT and
MERGED_MARKS go on. With P = 0 no snapshot is taken.

Template load
-------------

TPL_ADDR selects the lane and word. A write to TPL_WDATA_HI stores {TPL_WDATA_HI[15:0], TPL_WDATA_LO} at
that word and then increments the word address, so a whole template is loaded with two writes a word.
With the broadcast bit set the word goes to all four lanes. A write to TPL_READ reads the word into
TPL_RDATA_LO and TPL_RDATA_HI and then increments the word address. The access completes only when the
SRAM access is done, so a following read of TPL_RDATA returns the new word.

Template accesses are the writes of TPL_WDATA_HI and TPL_READ, whereas TPL_ADDR and TPL_WDATA_LO can
be written at any time. A template access is accepted only while the target lane is idle, which STATUS
shows: ``ctl_run`` low and the lane's onset queue, fit engine and event FIFO empty. Otherwise it ends
with ``apb_slverr`` high, changes nothing and leaves TPL_ADDR as it was. A broadcast store needs all
four lanes idle. A write to TPL_READ ignores the broadcast bit: it reads the lane in [9:8] and needs
only that lane idle.

Metal revision
--------------

REVISION tells software which metal revision of the chip it talks to. Each of its bits is wired to
one of a pair of tie cells, a tie-low and a tie-high cell side by side, so a change of the metal
layers alone can give the bit either value. The register is a constant and needs no reset.
Revision A reads 0, and revision B reads 1 (see `Revision B`_).

Where requests meet
===================

.. table:: Outcomes of colliding requests

   ================================================ ==================================================================
   case                                             outcome
   ================================================ ==================================================================
   template load against a fit's reads              cannot meet, because loads are refused unless the lane is idle
   new sample against a subtraction write           the subtraction has port B; the sample waits in the staging buffer
                                                    and is written in a later free cycle
   new sample into the row that port A reads        the write waits one cycle
   equal keys in two lanes                          the lower lane's event leaves first
   APB access while the core is in reset            ends with PSLVERR in the fifth pclk cycle of its access phase,
                                                    or in the fourth, third or second when its setup phase is
                                                    sampled on the first, second or third rising pclk edge after
                                                    ``core_rst_n`` falls; changes nothing, reads 0
   APB access in the first cycle after core reset   runs normally (with pclk no faster than 0.8 times clk_core, see
                                                    below)
   core reset during an APB write                   the write either completed before the reset or did not happen;
                                                    the master sees PSLVERR only when it did not happen
   presetn during an access whose setup phase was   the access completes once on the clk_core side with the address
   sampled                                          and data the master gave; no other register changes
   presetn before the pclk edge that samples an     the access does not happen
   access's setup phase
   APB access while ``presetn`` is asserted         not taken, changes nothing
   APB access in the first cycle after presetn      runs normally; one still driven on the bus when presetn is
                                                    released is taken as a new access
   APB access while accesses that presetn cut are   captured on the edge that samples its setup phase into the
   still being carried out                          command queue, carried out after them and answered; presetn
                                                    during it is met as above
   APB access that finds four accesses that         taken in its access phase once one of them has been carried out,
   presetn cut still held                           with ``apb_ready`` low until then; presetn before then leaves it
                                                    undone (around a core reset only with a pclk period under
                                                    35.871 to 40.219 ns at 115 MHz or 33.0 to 37.0 ns at 125 MHz,
                                                    by the kind of access kept first, see below)
   counter increment in the snapshot cycle          included in the snapshot; the new period starts from zero
   timestamp reset while the last one is crossing   merged into it and counted in MERGED_MARKS
   ``evt_ready`` low with the buffer full           the merge stops, the lanes' FIFOs and engines stop, onsets that
                                                    find a full queue and queued onsets older than 960 samples are
                                                    lost and counted; no event is lost once it is in the buffer
   ``ro_rst_n`` with events in the buffer           the buffer is emptied and its events, and those merged while the
                                                    readout is in reset, are counted in DROPPED
   ``adc_rst_n`` with onsets pending                onsets whose window is incomplete are lost and counted; complete
                                                    ones are still fitted and leave in order during the reset
   ``ctl_run`` falls with onsets pending            every accepted onset is fitted and leaves in order; no new onset
                                                    is accepted
   ================================================ ==================================================================

The port holds up to four accesses through presetn, in a queue that the clk_core side works through
in order. It takes two clk_core cycles for a register access, four for a template store and six for
a template load. Each presetn, however short, costs at least three pclk edges (two in the reset
synchronizer and one that samples the next setup phase), so a master can cut at most one access
every three pclk cycles, and with pclk no faster than half of clk_core the queue is worked off faster
than presetn can fill it.

After a core reset, though, the queue is worked off only once the core's hold has ended, and
accesses cut meanwhile wait in it. Counting the first clk_core edge after ``core_rst_n`` rises as
edge 0, the hold ends on edge 33, the first command starts on edge 34 and is carried out on edge 35
(a register access), 37 (a template store, a write of TPL_WDATA_HI) or 39 (a template load, a write
of TPL_READ). The pclk side can take a new access on the third pclk edge after that. An access whose
setup phase is sampled in the last pclk cycle or two before ``core_rst_n`` rises is kept and waits
in the queue too. It is refused only if the unstretched reset copy in pclk still shows the core in
reset after the third pclk edge that follows the capture, and that copy is released on the second
pclk edge after edge 2. The earliest access that is kept is therefore sampled two pclk periods
before the first pclk edge after edge 2, and the fifth access of a chain is sampled twelve pclk
periods after it. That access finds the queue full when eight pclk periods, plus the time from
edge 2 to the next pclk edge, are no longer than 33, 35 or 37 clk_core periods, by the kind of the
first access kept. Because that time can be close to zero, a chain of cut accesses can fill the
queue only with a pclk period shorter than the bound below.

.. table:: pclk periods below which a chain of cut accesses around a core reset can fill the queue

   ========================= ===================== ========================= =========================
   first access kept         bound                 115 MHz (8.696 ns)        125 MHz (8.0 ns)
   ========================= ===================== ========================= =========================
   register access           33/8 clk_core periods 35.871 ns (27.88 MHz)     33.000 ns (30.30 MHz)
   template store            35/8 clk_core periods 38.045 ns (26.28 MHz)     35.000 ns (28.57 MHz)
   template load             37/8 clk_core periods 40.219 ns (24.86 MHz)     37.000 ns (27.03 MHz)
   ========================= ===================== ========================= =========================

At the rated 25 MHz (40 ns) no chain fills the queue at 125 MHz. At 115 MHz a chain can, if its
first access kept is a template load and the first pclk edge after edge 2 follows that edge by 1.75
ns or less. A chain whose first access kept is a register access or a template store cannot, and the
bound is then 10% and 5% shorter than the rated pclk period. These are the RTL's figures. In the
chip, the delay of the read pointer's crossing less that of the reset copy's, each held under 8.0 ns
at 115 MHz and 7.5 ns at 125 MHz by the constraints, lengthens every bound by an eighth of that
difference, by 1.0 ns at most. With a faster pclk, a chain of five or more accesses cut by presetn
in a row around a core reset can find four still held, and with pclk faster than half of clk_core a
long enough chain can at any time. The access that does so waits in its access phase, and if presetn
cuts it before an entry frees, it is lost.

An access whose setup phase is sampled after ``core_rst_n`` rises runs normally as long as pclk is
no faster than 0.8 times clk_core. With a faster pclk, an access sampled less than 2.5 clk_core
periods less two pclk periods after the release can still be refused as one that began in the reset.

Resets
======

Each reset is asserted asynchronously and released synchronously inside the design. No port accepts a
transfer while the logic behind it is in reset.

.. table:: Behaviour at the ports during each reset alone

   ============= ===================================================================================
   reset         seen at the ports
   ============= ===================================================================================
   core_rst_n    samples ignored; a word can still reach ``evt_data`` on the first two rising ro_clk
                 edges after ``core_rst_n`` falls, or on three where the fall meets a synchronizer's
                 setup window, and a word on ``evt_data`` stays until it is taken, then ``evt_valid``
                 falls; an APB access ends with PSLVERR in the fifth pclk cycle of its access phase, or in
                 the fourth, third or second when its setup phase is sampled on the first, second or third
                 rising pclk edge after ``core_rst_n`` falls; all counters and registers reset, and the
                 template SRAMs keep their contents
   adc_rst_n     samples ignored; events already complete still leave; the four lanes' sample indexes
                 continue together after the reset
   ro_rst_n      ``evt_valid`` low; events in the buffer, the words in the output stage among them, and
                 those merged meanwhile are dropped and counted in DROPPED
   presetn       ``apb_ready`` and ``apb_slverr`` low; no access is taken; registers keep their values,
                 apart from an access whose setup phase was sampled before presetn fell, which is
                 carried out once
   ============= ===================================================================================

Revision B
==========

Revision B is a change of the metal layers of the top alone, made on spare cells that revision A
placed. It adds a drop flag at STATUS[11] and rewires bit 0 of REVISION to its tie-high cell, so
REVISION reads 1. Everything else is as in revision A above.

.. table:: STATUS in revision B

   ======== ===================================================================================
   bits     meaning
   ======== ===================================================================================
   10:0     as in revision A
   11       drop flag: events were dropped at the buffer since PERIOD was last written or the
            core was last reset
   31:12    0
   ======== ===================================================================================

The flag lets software see a drop without waiting for the next DROPPED snapshot. It is set in every
clk_core cycle in which DROPPED counts dropped events, which are the events held in the buffer when
``ro_rst_n`` is asserted and those that the merge delivers while the readout is in reset. The events
held in the buffer are counted once the reset has crossed into clk_core and the write side has
waited eight cycles for the last read pointer. The drops of a cycle are registered once before
they reach the flag, so the flag rises on the thirteenth rising edge of clk_core after ``ro_rst_n``
falls, or one edge later where the fall meets a synchronizer's setup window. A readout reset with the buffer empty and nothing merged during it drops nothing and leaves
the flag as it was.

Once set, the flag stays set through snapshots, reads of STATUS, further readout resets and
``presetn``. Only a write to PERIOD, which also restarts the period and clears the counters, and a
core reset clear it. A drop that reaches the flag on the edge on which a PERIOD write clears the
counters is discarded. Because the flag sees a drop one cycle after DROPPED does, a drop that
DROPPED discards in the cycle of the PERIOD write still sets the flag. Apart from that cycle, the
flag reads 1 when, and only when, DROPPED has counted a drop since the last PERIOD write or core
reset, whether or not a snapshot has shown it yet.

For example, with PERIOD = 1000, a readout reset with 40 events in the buffer sets the flag, and the
next DROPPED snapshot reads 40 (more if the merge delivered events during the reset). The flag still
reads 1 after that snapshot and after every later one, until PERIOD is written again. With
PERIOD = 0 no snapshot is taken, and the flag alone shows the drop.
