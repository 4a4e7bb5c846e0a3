=========================
Borage-PPU specification
=========================

Borage-PPU is the pulse processor of a four-channel X-ray fluorescence readout chip. A silicon drift
detector feeds four ADC channels at 50 MS/s and 14 bits. Each channel has its own lane, which removes
the baseline, finds pulse onsets with a 5-bit sub-sample phase and resolves piled-up pulses one at a
time. For each onset the lane fits the 28-tap template of that phase to a residual history held in
SRAM, normalizes the amplitude and subtracts the fitted pulse from the history, so the next pulse is
fitted to what is left. The top merges the four lanes' events in time order into a 512-entry buffer
that is read out as a 64-bit valid/ready stream. It also keeps rate and live-time counters and hosts
the APB3 port through which the templates are loaded.

The design has two levels. The lane partition ``ppu_lane`` is hardened once and placed four times as
``u_lane0`` (north) to ``u_lane3``. The top ``borage_ppu`` holds the lanes, its own logic and the two
event SRAMs. Both levels run ``clk_core`` at 115 MHz in IHP SG13G2 and are signed off at the slow
corner (1.08 V, 125 C) with 5% OCV, and for hold also at the fast corner (1.32 V, -40 C). A second
speed grade runs ``clk_core`` at 125 MHz from the same RTL and floorplan (`Speed grades`_). The kit's
fast SRAM views are characterized at -55 C, so every SRAM figure at the fast corner rests on that
view and is marked as such.

The behaviour at the ports and the register map are given in *Borage-PPU interface*. This document
describes how the design produces it.

Data flow
=========

Samples flow west to east through each lane, and events flow from the lanes' east edges into the
top's east strip and down to the event buffer in the south band.

.. table:: Lane units

   ==================== =============== ==========================================================
   unit                 clock           function
   ==================== =============== ==========================================================
   ``ppu_adc_capture``  adc_clk         port registers for the sample and the timestamp mark
   ``ppu_sample_fifo``  adc_clk to core 8 x 15-bit asynchronous FIFO with Gray pointers
   ``ppu_baseline``     clk_core        baseline tracking and subtraction, sample index
   ``ppu_onset``        clk_core        difference filter, threshold, phase, hold-off, onset queue
   ``ppu_history``      clk_core        residual ring in two SRAMs, staging of new samples
   ``ppu_fit``          clk_core        scheduler, MAC columns, normalization, subtraction, check
   ``ppu_template``     clk_core        template SRAM and its load port
   ``ppu_event_out``    clk_core        8-entry event FIFO and the watermark
   ==================== =============== ==========================================================

.. table:: Top units

   ====================== ================ ========================================================
   unit                   clock            function
   ====================== ================ ========================================================
   ``ppu_reset``          all              reset synchronizers and their cross-domain copies
   ``ppu_strobes``        clk_core         port registers for ``ctl_run``, ``ctl_veto``, ``ctl_ts_reset``
   ``ppu_ts_mark``        core to adc_clk  timestamp reset to one mark pulse on all four lanes
   ``ppu_lane_link``      clk_core         two-entry holding register and watermark copy per lane
   ``ppu_merge``          clk_core         four-way time-order merge into the buffer
   ``ppu_event_buffer``   core to ro_clk   512 x 64 FIFO in two 512 x 32 two-port SRAMs
   ``ppu_stream_out``     ro_clk           two-entry output register stage
   ``ppu_counters``       clk_core         rate and live-time counters with snapshots
   ``ppu_apb``            pclk to core     APB3 slave, four-entry command queue, register file
   ====================== ================ ========================================================

Sample path
===========

Index and marks
---------------

Each sample that leaves the sample FIFO gets the lane's next index N, a free-running 38-bit count that
only a core reset clears. Resets are synchronized once at the top, so all four lanes take their first
sample on the same clk_core edge and their indexes agree. Event order, watermarks, the ring address and
the age test all use this index with the phase below it, compared modulo 2^38. That holds while no
event waits longer than 2^37 samples (45 minutes).

Every sample also carries its count since the latest timestamp mark. A sample tagged with a mark has
count 0, and every other sample has the previous count plus one (37 bits, wrapping). After a core reset
the first sample counts as marked. An event's timestamp is the count of its onset sample with the phase
below it, so a mark never reorders anything.

During an ADC reset the lanes stop taking samples, and the synchronizers of the four lanes need not
resolve on the same edge. The top therefore loads all four indexes with the largest of them before the
ADC domain leaves reset, so simultaneous samples keep equal indexes afterwards.

Baseline
--------

The baseline B is a 22-bit accumulator with 8 fractional bits. For each sample x the lane computes, in
this order:

#. b = (B + 128) >> 8, and the corrected sample y = x - b as a 16-bit signed value.
#. The detector's threshold test on the new sample (hit, see below).
#. The quiet flag of the sample, which is low when hit is set or a pulse-active counter is running.
   A hit clears the quiet flags of all 16 samples in the delay line and starts the counter at 40
   samples, so the 40 samples after a hit are not quiet.
#. The sample enters a 16-sample delay line. The sample that leaves it, 16 samples old, updates the
   baseline only if its quiet flag is still set: B = B + ((x << 8) - B) >>> 6.

The tracker thus learns only from samples that no pulse came near, and the delay covers the detector's
latency with margin. The first sample after a core reset loads B directly. The detector and the
pulse-active flag run at all times. Veto and a low ``ctl_run`` only keep onsets out of the queue, so the
baseline never depends on them and is right as soon as a veto ends.

Onset detector
--------------

The detector forms d[n] = y[n] - y[n-2] and sets hit[n] when d[n] reaches the lane's onset threshold T.
An onset is raised on a rising hit with the hold-off counter at zero. The onset lies between samples
n-1 and n, so its sample is o = n-1 and its phase is

.. math::

   p = \left\lfloor \frac{32\,(T - 1 - d[n-1])}{d[n] - d[n-1]} \right\rfloor ,\quad 0 \le p \le 31

computed by a 5-step restoring division. Each onset reloads the hold-off counter, which then counts down
once per sample. An onset is accepted into the queue only with ``ctl_run`` high and ``ctl_veto`` low on
the sample that raised it; others are discarded without being counted. The values of the two ports
that count for a sample are those sampled on the sixth rising clk_core edge after the adc_clk edge that
follows the one that took the sample. At both speed grades that is the eighth or ninth clk_core edge
after the sample's own adc_clk edge, 63.5 to 72.2 ns after it at 115 MHz. It is one clk_core edge later
where the following adc_clk edge meets a synchronizer's setup window, and up to four later over the
first dozen samples after a reset, while the sample FIFO drains. An ADC reset re-arms the detector: the
hold-off restarts at 4 samples and the next sample cannot raise an onset.

Two pulses give two onsets only if the hit clears between their rises. Because d[n] spans two
samples, the hit of a pulse of 1,200 to 3,500 counts at the threshold of 100 that the testbench uses
is set from about 1 sample before the pulse's start to about 4.3 samples after it. The second pulse
must therefore start about 5.5 samples after the first, so that its own rise sets the hit again on a
later sample. The hold-off of 4 allows the next onset 5 samples after the last one, so at this
threshold the rise and not the hold-off sets the limit. The detector's resolving time is 5.55 samples
(111 ns), the integral over spacing of the share of pulse pairs that give one onset
(*Borage-PPU reference model*, Resolving time). A pulse that starts closer than this to the one before
gives no onset of its own, and its charge is fitted into the event of the onset before it.

Onset queue
-----------

The queue holds 16 onsets in order with their key, phase and timestamp count. The window of an onset
starts at W0 = o - 3 and holds samples W0 to W0 + 27. An onset that finds the queue full is lost.

The ring keeps 1,024 samples, so a window is overwritten once the newest sample is 1,024 past W0. The
queue therefore tests the age of its head in every cycle, also while the engine is blocked by
back-pressure, and drops the head as lost once the newest index is more than 960 samples past W0. A
queued onset can thus never be expanded against a wrapped index. An ADC reset drops every queued onset
whose window is not complete, and counts them as lost. Because the reset re-arms the detector, an onset
whose window is complete does not wait for the next sample and is fitted during the reset.

Residual history
================

Word layout
-----------

The two history SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) form a ring of 1,024 samples of 16 bits.
Sample index i lies at ring position i mod 1,024. Row r holds positions 4r to 4r+3 across both macros,
so one read of both returns four consecutive samples.

.. table:: History row layout

   ========== ============== ==============
   macro      bits 31:16     bits 15:0
   ========== ============== ==============
   history 0  sample 4r+1    sample 4r
   history 1  sample 4r+3    sample 4r+2
   ========== ============== ==============

Port A only reads and port B only writes. Every write uses the bit mask, so it changes only the samples
that it owns.

The ring is not cleared at reset, so after a core reset it holds defined samples only from index 0 on.
An onset in the first three samples after a core reset would be fitted against whatever the SRAMs held
(the reference model reads zeros there). A source that starts at its quiet level, as *Borage-PPU
interface* asks, never raises such an onset.

Read-modify-write rules
-----------------------

Three rules keep the loop correct, and the history protocol model checks them cycle by cycle.

* A fit never starts before the previous pulse's last history write has been issued, so it reads the
  residual left by that pulse.
* An onset is dispatched only when all 28 of its window samples are in the ring and the detector has
  either processed sample W0 + 28 and queued any onset it found, or been re-armed by an ADC reset.
  Every onset inside the window is then already known to the residual check.
* New samples wait in an 8-entry staging buffer and are written by port B in cycles that the
  subtraction leaves free, never into the row that port A reads in the same cycle, because the macro
  has no collision handling.

A fit takes 26 cycles, of which port B is busy for 8. About 11 samples arrive in that time and 18 port
B cycles are free, so the staging buffer never holds more than a few samples.

Fit engine
==========

Template layout
---------------

The template SRAM (RM_IHPSG13_1P_256x48_c2_bm_bist) holds 32 phases of 8 words at address 8p + w.

.. table:: Template word layout

   ======= ============ ============ ============ ============
   word    bits 47:36   bits 35:24   bits 23:12   bits 11:0
   ======= ============ ============ ============ ============
   0 to 6  tap 4w+3     tap 4w+2     tap 4w+1     tap 4w
   7       unused       unused       see below    see below
   ======= ============ ============ ============ ============

Taps are 12-bit signed, with a unit pulse's peak near 2,047. Word 7 holds the normalization: the
reciprocal R of the template's energy, unsigned, in bits 23:0 and the shift s in bits 28:24, chosen so
that R / 2^s approximates 2,048 divided by the sum of the squared taps.

Arithmetic
----------

With r[k] the residual samples of the window and t[k] the taps, the engine computes exactly:

#. S = sum of r[k] t[k] over k = 0 to 27, a 32-bit signed sum that cannot overflow.
#. P = S R. The amplitude is A = (P + 2^(s-1)) >>> s, or P for s = 0, saturated to 16-bit signed. The
   saturated flag records a clip.
#. The fitted pulse f[k] = (A t[k] + 1024) >>> 11.
#. The new residual r'[k] = r[k] - f[k], saturated to 16 bits and written back.
#. The residual check takes the largest magnitude of r'[k] over the window's samples with an index
   below the next queued onset's sample (all 28 without one) and raises the unresolved flag when it
   exceeds the lane's residual threshold.

The piled-up flag marks an event whose window contains the next queued onset. Because the fit is the
customer's full-window fit taken in time order, an earlier pulse's amplitude is biased by a later pulse
that starts inside its window. *Borage-PPU reference model* gives that bias against spacing.

Limits of the method
--------------------

The reference model shows three effects that users of the events should expect. They follow from the
customer's fit and from the detector, not from the implementation.

* The second pulse of a close pair inherits the first pulse's fit error, so it is often flagged
  unresolved up to a spacing of about 20 samples. In the model's cases 46% of events carry the flag at
  1 M pulses/s, 77% at 2.5 M pulses/s and 91% at 4.1 M pulses/s, with the residual threshold at 300.
* Larger pulses cross the onset threshold earlier, so the detected phase walks with amplitude. With
  templates placed where the detector reports each phase, isolated pulses over a 3:1 amplitude range
  fit within 211 counts of residual at an onset threshold of 100. At the reset value of 400 the ends
  of that range leave about 320 counts and are flagged. The threshold is therefore set for the source
  in use.
* Pulses closer than the detector's resolving time merge into one onset (see Onset detector). At
  4.1 M pulses/s with Poisson arrivals about a third of the pulses merge, so the onset rate stays
  below the engine's rate and the queue does not fill.

Loss counts against the pulses put in, because a pulse without an event of its own is lost to the
user whatever the cause, and a merged pulse also raises the amplitude of the event that it joins. With
all four lanes at 4.1 M pulses/s (run ``rate_loss_1``, testbench run ``test=rate``) 34.99% of the
pulses leave no event. None of them was lost in a full or aged queue, so each gave no onset of its
own. The merged column counts the pulses that start closer than the resolving time to the one
before. The resolving time is taken from isolated pairs, and in these trains that count is 66
pulses (2% of those put in) above the pulses without an onset.

.. table:: Loss at 4.1 M pulses/s in every lane (``rate_four``, 10,000 samples a lane)

   ===== ============= ======= ======= ===== ======= ========== ========
   lane  pulses put in onsets  merged  lost  events  unresolved loss (%)
   ===== ============= ======= ======= ===== ======= ========== ========
   0     828           529     309     0     529     479        36.11
   1     776           520     279     0     520     478        32.99
   2     833           541     308     0     541     491        35.05
   3     835           537     315     0     537     494        35.69
   all   3,272         2,127   1,211   0     2,127   1,942      34.99
   ===== ============= ======= ======= ===== ======= ========== ========

A user who also discards flagged events keeps 185 of the 3,272 pulses (5.65%) at this rate.

Schedule
--------

With four MAC columns a pulse takes 26 cycles, counted from its dispatch.

.. table:: Fit schedule with four columns

   ============ =================================================================================
   cycles       step
   ============ =================================================================================
   0            pop the onset, form the window's first row and the phase's template address
   1 to 8       port A reads window rows 0 to 7
   2 to 9       read data registered after the funnel mux, which aligns two rows to the window
   3 to 9       template words 0 to 6 arrive, four samples and four taps a cycle
   4 to 10      four 16 x 12 products registered a cycle
   5 to 11      the four products added into the running sum in one cycle
   12 to 14     normalization, rounding and saturation
   12 to 19     port A reads rows 0 to 7 again, template words read again
   15 to 21     amplitude times tap on the same four multipliers
   16 to 22     residual minus product, saturated
   17 to 24     port B writes rows 0 to 7, partial masks on the first and last rows
   17 to 25     residual check
   25           event pushed to ``ppu_event_out``
   26           next dispatch
   ============ =================================================================================

That is 4.42 M pulses/s at 115 MHz, against 4.1 M required. The history returns four samples a read
and port B writes four a row, so a fifth column could not be fed and is not built. ``MAC_COLUMNS`` = 3
is accepted and takes about 32 cycles against its limit of 34, with a small operand buffer that
regroups samples and taps.

Events and order
================

The event word is 64 bits.

.. table:: Event word

   ======== ===============================================================
   bits     field
   ======== ===============================================================
   63:62    lane
   61       unresolved
   60       piled up
   59       amplitude saturated
   58       onsets lost since the lane's previous event
   57:42    amplitude, signed
   41:5     sample count since the latest mark at or before the onset
   4:0      phase
   ======== ===============================================================

Each lane exports a watermark, an order key below which it will never emit another event. It is the
key of the oldest onset still in the lane (in the event FIFO, the engine or the queue), or with none
pending the newest processed sample's key less one sample. A lane's watermark is unbounded only when
the lane has nothing queued, in the engine or in its FIFO, and either ``ctl_run`` is low or its ADC
domain is in reset.

The merge writes the holding register with the smallest key, and ties go to the lower lane. A head with
key T from lane i is written only when every lane j that holds no event has a watermark above T, or
equal to T with j above i. A lane whose engine is blocked holds an event, so the merge cannot deadlock
while samples arrive.

The six pairwise key compares take a register stage of their own, so the choice in a cycle rests on
the holding registers as they stood a cycle before. A lane whose head has just left is judged by its
watermark if its holding register is now empty, and otherwise nothing is written until its next head
has been compared. The merge therefore writes one event a cycle while the heads come from different
lanes, and one every two cycles from a single backlogged lane. That is 57.5 M events/s, far above the
four lanes' 17.7 M events/s, so the lanes and the readout set the rate. When the buffer is full the merge stops, the lanes' FIFOs fill, the engines stop,
and onsets that find a full queue are counted as lost. A stopped adc_clk with ``ctl_run`` high holds
events younger than the last sample until samples resume. The merge protocol model checks these rules.

.. include:: protocol_models.rst

Clocks, modes and resets
========================

.. table:: Clocks

   ========== ========== ============== =============================================================
   clock      period     uncertainty    source and reach
   ========== ========== ============== =============================================================
   clk_core   8.696 ns   0.26 / 0.05    east pin at mid-height, all core logic of both levels
   adc_clk    20 ns      0.60 / 0.05    west pin at mid-height, capture and FIFO write sides, marks
   ro_clk     16 ns      0.48 / 0.05    east pin near the readout, buffer read side, stream out
   pclk       40 ns      1.20 / 0.05    north pin, ``ppu_apb``
   test_clk   40 ns      1.20 / 0.05    north pin, every flop in mode shift
   ========== ========== ============== =============================================================

Uncertainty is given as setup / hold in ns. Mode ``func`` has ``test_mode`` and ``scan_en`` at 0, and
mode ``shift`` has both at 1. In shift, ``test_mode`` selects ``test_clk`` at every clock root through a
clock mux wrapper at each level, and holds the synchronized resets inactive. The clocks are asynchronous
to each other. The only crossings are the sample FIFOs, the timestamp mark, the event buffer pointers,
the APB command queue and the resets, each with a synchronizer wrapper and a bounded delay.

Each side of a crossing FIFO is reset by its own domain's reset or by a synchronized copy of the other
side's, so both sides restart empty. The copy is stretched, synchronized on both edges and blocks reads
while it is asserted. The pointer synchronizers have two more stages than the copy's, so reads stop
before a cleared pointer can arrive and no stale word is read.

.. table:: Effect of each reset alone

   ============= ========================================================================================
   reset         effect
   ============= ========================================================================================
   core_rst_n    All clk_core logic of both levels, registers included. The sample FIFOs and the event
                 buffer restart empty and samples are ignored. A word can still reach ``evt_data`` on the
                 first two rising ro_clk edges after ``core_rst_n`` falls, or on three where the fall
                 meets a synchronizer's setup window, and a word on ``evt_data`` stays until it is
                 taken, then ``evt_valid`` falls. An APB access ends with PSLVERR in the fifth pclk
                 cycle of its access phase, or in the fourth, third or second when its setup phase is
                 sampled on the first, second or third rising pclk edge after ``core_rst_n`` falls. The
                 sample index restarts at zero in all lanes.
   adc_rst_n     ADC capture and the FIFOs' write sides. Onsets whose window is incomplete are dropped
                 and counted as lost, and complete ones are fitted and leave during the reset. The
                 hold-off is re-armed, idle lanes' watermarks become unbounded and the buffer drains.
                 The four indexes are equalized before the reset ends.
   ro_rst_n      The buffer's read side and ``ppu_stream_out``, so ``evt_valid`` is low. Events in the
                 buffer, the words in ``ppu_stream_out`` among them, and those that the merge takes while
                 the readout is in reset are counted as dropped.
   presetn       The pclk side of ``ppu_apb``. An access whose setup phase was sampled before presetn
                 fell is carried out once by the clk_core side and its answer dropped, and no access is
                 taken while presetn is asserted. Captured accesses wait in a four-entry command
                 queue that the clk_core side reads through Gray pointers. The queue, its pointers and
                 counts are not reset, so several accesses that presetn cut can be in flight at once,
                 and each completed access is one that the master issued.
   ============= ========================================================================================

Floorplan
=========

The outline is a rectangle twice as tall as wide. The lanes are stacked along the west edge, lane 0 at
the north, with 60 um channels between them and all four in the same orientation. A 40 um west margin
holds the ADC input buffers and the adc_clk trunk, and a 40 um north margin holds the routing to the
north pins. An east strip of about 200 um carries the lanes' wires to the top logic, with
``ppu_lane_link`` beside each lane, the counters along it and ``ppu_apb`` at its north end. A south band
across the die holds the two event SRAMs side by side in MX, with their pins facing north into a logic
band of at least 80 um for the merge, the buffer's two sides and ``ppu_stream_out``. The event pins sit
on the east edge beside it. Nothing of the top lies against a lane's east edge, so the lane pins are
free along its whole length.

In each lane, history SRAM 0 and the template SRAM lie along the north edge in R0 with their pins
facing south, and history SRAM 1 lies along the south edge in MX with its pins facing north. The fit
datapath fills the band between them. ADC capture, the FIFO, the baseline and the onset logic sit at
the west end, and the event FIFO and the interface to the top at the east end. Every macro has a 20 um
halo.

.. figure:: images/ppu_lane_placed.png
   :width: 520
   :alt: placed lane with history SRAM 0 and the template SRAM on the north edge and history SRAM 1
         on the south edge

   The placed lane, north up. The ADC pins sit in a band at mid-height of the west edge, and the pins
   to the top along the east edge. The vertical lines are the TopMetal1 supply straps, which pass over
   the SRAMs.

.. figure:: images/ppu_lane_routed.png
   :width: 520
   :alt: routed lane

   The same lane routed. Its signals stay on Metal1 to Metal5, below the straps.

Both pictures come from the lane's layout of commit 20da309, which the later commits left unchanged
(``make lane-images``).

Sizes
-----

The lane's core is its cell area plus 263,400 um2 of macros (two 702.83 x 136.97 um history SRAMs and
one 596.48 x 118.78 um template SRAM), divided by the starting utilization of 0.52. Its width must
hold history SRAM 0, the template SRAM and their halos on the north edge, 1,299 um of macros and
at least 1,400 um in all. The die is then

.. math::

   W = 40 + w_{lane} + 200 ,\qquad H = 40 + 4\,h_{lane} + 3 \cdot 60 + h_{south} = 2W

with a south band of at least 330 um. The lane's cell area came from the synthesis of the frozen RTL
(see `Size`_). Since the freeze these outlines are fixed numbers in the floorplan settings: a lane
core of 1,591.68 x 767.34 um in a die of 1,599.36 x 774.90 um, and a chip die of 1,839.36 x
3,681.72 um. The lane's floorplan stage still works the derivation out and prints it beside the
frozen outline, with the utilization that the outline gives, and it stops with an error when the
synthesized cells with their scan twins would fill more of the rows than the placement density of
60%.

Metal layers run Metal1 horizontal, Metal2 vertical, Metal3 horizontal, Metal4 vertical, Metal5
horizontal, TopMetal1 vertical and TopMetal2 horizontal. The lane routes signals on Metal1 to Metal5,
and its grid has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1
straps that are its supply pins. The top routes signals up to TopMetal1, across the lanes between their
straps. Its grid has Metal1 rails, Metal5 straps across the event SRAMs and TopMetal1 straps on the
lanes' pitch, with straps of both layers in every margin, channel, strip and band. The chip's TopMetal2
straps run horizontally over the block and feed every TopMetal1 strap where they cross.

Clock trees and offsets
=======================

The clk_core trunk at the top is built by hand. A root buffer at mid-height of the east strip feeds
five branches in the strip, one level with each place where the top's registers stand: the north
margin, the three channels between lanes and the south band. The branches between lanes 0 and 1 and
between lanes 2 and 3 also feed the lanes' ``clk_core`` pins, each through a buffer beside the pin.
Every branch is a chain of four buffers, whatever its length, so the branches match by construction
and no trunk wire is longer than about 460 um. Each branch ends in a tap, and the tree builder builds
the tree below each tap with its buffers at most 200 um apart. A register hangs on the tap nearest to
where it stands after placement, so no tree has to reach round a lane. The top's registers are
delayed to match the lanes' internal insertion, so flat timing is balanced. Each tap is brought to
that target from below, with delay cells while a whole one fits and buffers of about 0.1 ns for the
rest, and a tap that would be late hangs one branch stage earlier first. The taps then agree within
about 0.1 ns in the tree stage and within 0.08 ns after routing. The adc_clk trunk mirrors this in
the west margin with a shallow tree.

The reasons for this shape came from the routed layouts. With three taps and one unbuffered
wire from the root to each branch, registers in the north margin and in the middle channel hung on a
tap in another channel, and their tree was routed round a lane, up to 2.8 mm more than its estimate.
A 1.8 mm trunk wire was also priced by the tree stage on lower layers than the router gave it, so the
near and far branches came out up to 0.2 ns apart in opposite senses. After routing the tree stage's
estimates are now about 0.2 ns early for every tap alike.

The SRAM clock pins are driven from an earlier tree level than the registers, 0.9 ns ahead of the
nominal arrival, which is the mean arrival of the level's registers in that domain. This gives the
read path time and covers the SRAMs' input hold. The event SRAMs' read port takes ``evt_ready``
directly, so it counts among the event port's registers, which must lie within 0.5 ns of each
other with the derates, and it takes no lead. Hold into the SRAMs is met with delay cells where
the lead is short. Every offset stays within 1.2 ns of nominal, and each one over 0.2 ns is listed
with its worst path at the slow and fast corners in the *Borage-PPU clock offset listing*, which is
generated from the routed levels.

.. include:: budgets.rst

Speed grades
============

The block comes in two speed grades built from the same RTL, outline, pins, SRAMs and power grid.
Only the clk_core period differs, together with the budgets that derive from it (`Speed grade g125`_
under Timing budgets). The release grade g115 runs clk_core at 8.696 ns
(115 MHz), and g125 at 8.0 ns (125 MHz), where a lane fits 4,806 k pulses/s against 4,422 k. The
other clocks, the 0.26 ns setup uncertainty on clk_core and every other target are the same in both.
``make GRADE=g125`` builds the faster grade in ``build/g125`` and signs it off as ``ppu_lane-g125``
and ``borage_ppu-g125``. The constraints take the grade from ``SPEED_GRADE``, which the build and
sign-off's mode variables set.

.. table:: Worst slack over both modes, in ns, with sign-off's extraction and 5% OCV

   ====== ======== =========== =========== =========== ===========
   level  corner   g115 setup  g115 hold   g125 setup  g125 hold
   ====== ======== =========== =========== =========== ===========
   lane   slow     +0.702      +0.299      +0.674      +0.266
   lane   typical  +1.015      +0.192      +1.147      +0.168
   lane   fast     +1.197      +0.110      +1.275      +0.098
   top    slow     +0.300      +0.267      +0.318      +0.363
   top    typical  +2.105      +0.164      +1.828      +0.217
   top    fast     +2.732      +0.090      +2.395      +0.112
   flat   slow     +0.299      +0.074      +0.325      +0.105
   flat   fast     +2.699      +0.078      +2.395      +0.049
   ====== ======== =========== =========== =========== ===========

The g115 columns come from ``lane_signoff_5`` and ``top_signoff_5``, the g125 columns from
``lane_g125_signoff_1`` and ``top_g125_signoff_1`` (record ``grade_signoff_1``), and the flat rows
from the own checks on the same layouts, which were run at the slow and fast corners only.

The faster grade is limited by three classes of path, all about 0.5 ns from the period once the
flow's route repair has worked on them (``make GRADE=g125 build/g125/LEVEL/path_classes_final.txt``
on the routed levels, the flow's timer on its own extraction):

* in the lane, the one-cycle product of each MAC column, from the tap operand register to the
  product register (+0.59 ns), then the onset queue's age compare (+0.72 ns) and the lane's pin
  paths (+0.74 ns);
* at the top, the pin paths out of the lanes into the top's registers (``stat_index`` into the strobe
  logic, +0.49 ns) and the APB read multiplexer, which gathers registers from the whole east strip
  (+0.50 ns);
* the core reset's recovery into the top's counter registers, which the flow reads about 0.17 ns
  more optimistically than sign-off.

The history SRAM loop does not limit either grade. At 8.0 ns the worst history read has 1.61 ns to
spare, the worst write 2.32 ns, and the four-product accumulate 1.27 ns. None of these classes needed
a change of RTL, SRAM placement or clock schedule, so the RTL stays frozen and the SRAM leads stay at
0.9 ns in both grades. A faster grade would first meet the MAC column's one-cycle product, which has
0.59 ns left at 8.0 ns, and the top's pin paths and read multiplexer, about 0.5 ns. It has not been
tried.

Both grades are signed off from release 1.2 on: a clean checkout of the release commit gave SIGNOFF
PASS for ``ppu_lane``, ``borage_ppu``, ``ppu_lane-g125``, ``borage_ppu-g125`` and the ECO of the release
grade, ``borage_ppu-eco``, with the release bars (``make_signoff_6`` and ``make_signoff_7``). Up to
release 1.1 the top of grade g125 missed the mutant bar by one: the testbench ran ``ro_clk`` at 16 ns,
exactly two clk_core periods at 8.0 ns, and no run met the cycle in which an event leaves the lane's
event FIFO as another is pushed (``grade_mutants_2``). The testbench now runs every asynchronous clock
off its nominal period, so that its phase against clk_core walks in every run, and paces the readout
at the engine's rate in ``test=backpressure``, which catches that mutant at both grades
(``bench_drift_1``; *Borage-PPU design review*, finding R23). The layouts, RTL, constraints and flow of
release 1.1 are unchanged, and its routed layouts pass setup and hold flat down to a clk_core period
of 7.70 ns (``grade_signoff_1``).

Test
====

Scan is full, with eight chains at the top. Chain k enters ``scan_in[k]``, passes ``u_lane0`` to
``u_lane3`` through their own ``scan_in[k]`` and ``scan_out[k]``, then the top's segment, and leaves at
``scan_out[k]``. Inside each level the chains are ordered by clock domain, with a lock-up latch
(sg13g2_dllrq_1) at every change of domain and at each lane's scan outputs. Within a domain no
link may shift into a flop clocked more than 0.3 ns after the one that launches into it, unless a
lock-up latch stands between them. No flop is scheduled late, so inside a lane the tree's own spread
decides this. At the top, clk_core reaches the registers from five trunk taps. The flops near each
tap are chained together, with a lock-up latch beside the launching flop at each change of tap, and
since placement still moves some flops into another tap's reach, the taps are matched closely
enough (see `Clock trees and offsets`_) that a link between taps stays within 0.3 ns. Within a tap's
reach the tree's leaves can still spread by more than that: every link whose capturing flop is
clocked more than 0.25 ns after its launching flop at the slow corner gets a lock-up latch beside the
capturing flop, clocked from the nearest leaf of the same clock that has room under the fanout limit
and is no later than the launching flop's clock plus 0.05 ns, once when the top's tree is built (placement
wires) and again on the routed top's extraction before the last repairs, since the routes moved
some links by 0.13 ns (``flow/scan_late.tcl``, listed in ``6_cts_lockups.txt`` and
``7_3_lockups.txt``). The leaf's driver must lie within 300 um of the capturing flop. Where none
does, the latch hangs on the launching flop's own leaf, beside that leaf's driver. These latches stay inside
clk_core and are timed in every mode like any other register. No chain ends on a synchronizer stage, since
the scan output would then read a synchronizer in functional mode. Clock gates are ``ppu_clock_gate``
on sg13g2_slgcp_1, with ``scan_en`` on SCE. The SRAMs' BIST inputs are tied inactive, and their delay
pins are tied high.

Spare cells
===========

Both levels carry spare cells from revision A on, so that a fix found after the masks are made can
be made in the metal layers alone (*Engineering changes*). The spares stand in groups, and each
group holds what a small fix usually needs.

.. table:: Cells of a spare group

   ================= ===== =================================================================
   cell              count also serves as
   ================= ===== =================================================================
   sg13g2_nand2_1    2
   sg13g2_nor2_1     2
   sg13g2_inv_1      2
   sg13g2_a21oi_1    1     a third NAND2, with B1 left low
   sg13g2_o21ai_1    1     a third NOR2, with B1 taken high
   sg13g2_mux2_1     1     an AND2 or an OR2 with one input tied
   sg13g2_xor2_1     1     a third inverter, with one input taken high
   sg13g2_buf_2      1     a repeater on a long new net
   sg13g2_dfrbpq_1   1
   sg13g2_tiehi      1     a constant 1 for the fix
   sg13g2_tielo      3     constants 0 for the fix
   ================= ===== =================================================================

A group is 16 cells and 177.8 um2. Every gate input and the flop's D are tied to the group's
tie-low cells, eight pins at most on each because of the fanout limit of the kit's Liberty, and
the flop's RESET_B to the tie-high cell. Outputs are left open. A fix disconnects a pin from its
tie net and connects it to the logic it needs.

The groups stand on a grid of 210 um over the lane's whole core, and over the top's east strip and
south band. A grid point under a macro or its halo moves to the nearest row that is at least 30 um
long, and where a stretch of row is still more than 140 um from every group, one more group goes
there. The report of ``make check-spares`` (*Borage-PPU own checks*, Spare cells) measures the worst
distance from the centre of any placed standard cell to the centre of the nearest complete group,
and fails above 150 um.

.. table:: Spare cells of revision A, from ``make check-spares`` on the final layouts

   ============== ====== ======== ========== ================ ================ ======================
   level          grade  groups   area (um2) share of cells   worst distance   whole level
   ============== ====== ======== ========== ================ ================ ======================
   ``ppu_lane``   g115   36       6,401      1.33%            140.3 um         140.3 um
   ``ppu_lane``   g125   36       6,401      1.32%            140.5 um         140.5 um
   ``borage_ppu`` g115   29       5,157      1.11%            136.1 um         1,733.8 um
   ``borage_ppu`` g125   29       5,157      1.15%            137.1 um         1,735.3 um
   ============== ====== ======== ========== ================ ================ ======================

The share is of the level's standard-cell area with the spares, fill, antenna and tap cells aside.
The worst distance is over the area that the grid covers, the last column over every placed cell.

At the top the grid covers only the east strip and the south band, where the top's logic lies. The
lane channels and the west and north margins hold port buffers, clock-tree buffers and scan-link
repeaters, up to 1,735 um from a group. A fix that reaches one of them needs a longer new net.

The groups are placed once the logic is legal, in free sites near their points while every other
cell is held, so the logic stays where placement put it. When they went in before legalization,
they displaced logic in the east strip and left global routing a few tracks short at its edges.
They are then in place before the clock tree, the repairs on the routes and the hold ECO. Every spare but the flop
is dont_touch, so no repair sizes, moves away or removes it. The flop is left free, because the tree
builder refuses a dont_touch sink, and no repair reaches it since its D is constant and its Q open.

Each spare flop takes no part in the tree builder's work, since a branch of its own would run to
every group. Once the tree is built, the flop joins the nearest ungated leaf of the registers'
clk_core tree that drives fewer than eight sinks, so a fix that uses one finds it clocked like the
registers around it, with no change of the clock tree. Where no such leaf's driver lies within
250 um, as in the top's east strip beside the lanes, the flop gets a buffer of its own beside it, of
the nearest leaf's size and driven from the net above that leaf. It then has as many stages as the
registers, and no leaf runs far enough to slow the edges of the registers on it. In shift mode it
takes test_clk through the clock mux like every register. The spare flops
are not scan flops and stand in no chain, since they are placed after the chains are stitched. A fix
that uses one therefore adds a register that scan can neither load nor observe, and the logic around
it is tested only by functional patterns. The chains, their lengths and the scan flush are unchanged
by a fix.

Spare cells count in sign-off's cell and area figures, in the placement reports' standard-cell area
and in the standard-cell area by which the hold-buffer check divides. They are never counted as hold
buffers, which the repair names ``holdN``. The spare-cell report gives the standard-cell area without
them.

Metal revision
--------------

REVISION (*Borage-PPU interface*, Registers) reads the metal revision. Each of its eight bits has a
tie-low and a tie-high cell side by side in the APB's register logic, and the read multiplexer takes
the bit from one of them. Revision A wires every bit to its tie-low cell, so REVISION reads 0. The
cells are instantiated in the RTL (``ppu_revision``), so synthesis keeps the read path as logic that
reads them, and the flow marks the pairs and their nets dont_touch. A metal-only change moves a
bit's load pins onto the other cell's net. Revision B does so for bit 0.

Size
====

The plan estimated 18,000 cells a lane and 12,000 at the top, about 84,000 placed in all. The first
synthesis of each level, at the slow corner with the technology LEF for wire estimates, gave the
figures below.

.. table:: First synthesis (``MAC_COLUMNS`` = 4)

   ============================ ============ ============ ===================
   figure                       ``ppu_lane`` top alone    whole design
   ============================ ============ ============ ===================
   cells                        21,115       17,036       101,496
   logic cells without buffers  20,461       15,748       97,592
   flip-flops                   4,342        3,562        20,930
   standard-cell area (um2)     366,021      294,993      1,759,077
   macro area (um2)             263,383      301,300      1,354,832
   ============================ ============ ============ ===================

With three MAC columns the fit engine is 941 cells smaller and the lane about 20,170 cells, which is nearer the
estimate. It takes 33 cycles a pulse, however, or 3.48 M pulses/s, which misses the required
4.1 M pulses/s (the ``pulse_rate_kps`` goal of 4,100). We therefore keep four columns.

Neither level is padded or cut. The lane is over its estimate mainly in registers. The 16-entry onset
queue keeps each onset's full key and timestamp count (about 1,300 flops), the 8-entry event FIFO holds
105 bits an entry, and the fit pipeline registers its operands at every stage to meet the period. The
top holds the four two-entry lane links, 22 counters with their snapshots and the register file. The planned size is corrected to 21,100 cells a
lane and 17,000 at the top, or about 101,500 synthesized cells in all. Scan, the clock trees and repair add roughly 15% once placed.

RTL freeze
==========

The RTL was frozen at commit aac5d9f (the merge with its registered compare stage), once both levels
had been routed with it and their whole sign-off runs had called for no RTL change. After the freeze an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is listed in the table below with that
reason. Coverage of the frozen RTL is part of CI.

.. table:: RTL changes after the freeze

   ======== ============================================== ==========================================
   commit   change                                         reason
   ======== ============================================== ==========================================
   e1cb48e  REVISION register at 0x01C, read from eight    Neither the register map nor ID follows
            tie-cell pairs (``ppu_revision``), 0 in        the metal, so software cannot tell one
            revision A                                     metal revision from another (*Borage-PPU
                                                           design review*, finding R25)
   c4eb320  ``ppu_onset_queue``: an ADC reset settles the  Failing test: the event of an onset whose
            queued onset whose window is complete, without window was complete stayed in its lane
            waiting for a sample                           for as long as an ADC reset lasted
                                                           (``resets_port``)
   c4eb320  ``ppu_apb``: an access is captured on the      Failing tests: presetn after the setup
            edge that samples its setup phase outside      phase was sampled lost a write, and a
            presetn, with a pending flag that presetn does write driven through presetn was carried
            not reset, and is answered only if captured    out, repeatedly for a template store
            since presetn                                  (``resets_port``)
   b417522  ``ppu_apb``: a second held command, not reset  Failing test: presetn lost a write whose
            by presetn, takes an access that arrives while setup phase was sampled while an access
            a command that presetn cut is still held       that an earlier presetn cut was still
                                                           being carried out (``resets_port``)
   ec3ed49  ``ppu_apb``: an eight-entry command queue      Failing test: presetn lost the fifth and
            that clk_core reads through Gray pointers,      later writes of a chain of writes each
            not reset by presetn, replaces the two held     cut by presetn at pclk 25 MHz
            commands and the four-phase handshake           (``resets_port``)
   1ca6999  ``ppu_apb``: after a core reset the queue      Failing test: a chain of twelve writes
            hands commands over once clearing is done,      cut by presetn right after a core reset
            while the core is still held                    at pclk 50 MHz lost its ninth
                                                            (``resets_core``)
   27c98fa  ``ppu_apb``: the queue holds four commands     Layout: with eight, global route asked
            instead of eight                                for up to 178% of the tracks at the
                                                            strip's north end and both routed tops
                                                            missed setup or recovery
                                                            (``runs/queue_layout_1.rst``); the
                                                            bench's chains of cut register writes
                                                            that start at the release of a core reset
                                                            pass with four at pclk 25 and 30 MHz
                                                            (``resets_core``), and four entries fill
                                                            at 25 MHz only in a chain that starts with
                                                            a template load kept from before the
                                                            release, at 115 MHz (*Borage-PPU
                                                            interface*, Where requests meet)
   ======== ============================================== ==========================================
