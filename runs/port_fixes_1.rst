=====================================================================
port_fixes_1: the onset queue and the APB port at their resets
=====================================================================

Directed runs at the ports found three faults of reset handling after release 1.3. Each got a case in
``resets_port`` that fails on the RTL before its fix and passes after it, at both grades (8.696 and
8.0 ns). The fixes are commits c4eb320 and b417522, listed in the RTL freeze table of the
specification.

ADC reset and a complete onset
==============================

An ADC reset kept a queued onset whose 28-sample window was complete in its lane for as long as the
reset lasted. The head is dispatched once it leaves ``recent_q``, only a processed sample shifts
``recent_q``, and the purge dropped the incomplete entries but left the oldest, complete one
unsettled. STATUS[0] stayed 0, template stores to the lane were refused and the other lanes' later
events waited behind its watermark. ``ppu_onset_queue`` now settles ``recent_q[23]`` in a purge cycle
with nothing left to drop. The new case resets the ADC side 1 ns after the edge of sample o + 26 of an
isolated onset, with ``ctl_run`` falling, and once 3 us after ``adc_clk`` stopped at o + 25.

presetn after a sampled setup phase
===================================

The pclk side took the command and raised the request only at launch, which waits for the previous
access's acknowledge to fall, so presetn after the setup phase was sampled cut a back-to-back write
before it existed anywhere but in ``state``. ``begin_access`` and the launch also ignored ``rst_n``, so
a master that drove the bus through presetn had its write launched again after every handshake. The
access is now captured on the edge that samples its setup phase, outside presetn, into the held
command with a pending flag that presetn does not reset (c4eb320).

That left one case. An access whose setup phase was sampled while the command of an access that an
earlier presetn cut was still pending or requested could not be captured, since ``capture`` needed
that command gone. It stayed on the bus with ``state`` at IDLE, and a second presetn dropped it. The
pclk side now holds a second command, captured behind the cut one and moved up once the first is
free or its request falls, with a flag that presetn does not reset; ``state`` gains QUEUED, so the
master is answered only when its own command is acknowledged (b417522).

.. table:: ``resets_port`` before and after, 8.696 ns

   ========================================================= ================ ===============
   case                                                      before the fix   after
   ========================================================= ================ ===============
   ADC reset after a complete window, both forms             4 errors         pass
   writes and stores cut 10.5 to 36.9 ns after the setup     29 errors        pass
   edge (25 MHz) and 1 to 10 ns after the PENABLE edge
   (3 ns), writes driven through presetn
   a write cut after its setup edge (one cycle or 5 ns),     15 errors        pass
   then a second write cut in each of the first six cycles
   of its access phase, pclk 40, 8 and 3 ns (24 cases)
   ========================================================= ================ ===============

The 15 errors of the last case, on commit 51993a6, were all of one kind::

    BENCH ERROR at 698005 ns: resets_port: lane 2 RESIDUAL_THRESHOLD 0x0000012c after presetn for one
    cycle after write A's setup edge, and in cycle 0 of write B's access phase, pclk 80.0 ns, expected
    0x000007d1

(the message then printed two pclk periods as one, which was corrected before the case was
committed). The second write was lost in three of the twelve cases at 40 ns, and in all six at 8 ns
and at 3 ns. After b417522 every run of the
bench passes at both grades, and revision B's bench, with its patch rebased, passes ``resets_port``
and ``registers`` at 8.696 ns.

What stays open
===============

Two held commands bound the case. An access whose setup phase is sampled while two accesses that
presetn cut are both still held waits in its access phase until the older is acknowledged, and
presetn before then leaves it undone (*Borage-PPU interface*, Where requests meet). Only a master
that cuts three accesses in a row with presetn, faster than the handshake completes them, meets it;
no bench run drives that.
