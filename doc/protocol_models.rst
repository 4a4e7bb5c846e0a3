Protocol models
===============

Two Murphi models check the two protocols on which the design's order and data depend: the top's
time-order merge, and the lane's read-modify-write loop on the history. ``make model`` translates each
with rumur, compiles the checker with ``cc -O2 -mcx16``, runs it on three threads and fails on any error,
on any cover that is never reached and on a run longer than five minutes. It then puts back, one at a
time, each rule that the models rejected and requires the checker to refute it with the expected error,
so every check is seen to fail. The models are in ``model/murphi`` and their output in ``build/murphi``.
They run outside CI.

.. table:: Results (three threads)

   ========= ============ ============================== =====================================
   model     states       run time                       rejected rules refuted
   ========= ============ ============================== =====================================
   merge     1,529,786    about 200 s, of which 120 s    4, each within 10 s
                          proving that everything drains
   history   1,474,996    about 30 s                     6, each within 15 s
   ========= ============ ============================== =====================================

Both models check deadlock as a liveness property: from every reachable state, a state in which
everything has drained must be reachable, with the environment free to supply samples, room and
readout. A state in which a message arrives that the receiver cannot take (a full holding register, an
empty one that is written, a full staging buffer) is an error.

Merge model
-----------

The merge model (``merge.m``) has two lanes and the top's merge, clocked together. In each clock a
sample may arrive (at most every other clock, against one every 2.3 in the design), each lane may
trigger on it with one of two phases, each lane's fit may complete and the event buffer may accept a
write. A trigger puts the onset on the sample before it, as the detector does, and its phase is ready
one clock later. Each lane has a one-entry onset queue, a hold-off of one sample and a window that is
complete one sample after the onset. The fit and the event FIFO are one place, which takes the queue
head once its window is complete and the place is empty. The top has the two-entry holding register
with a registered ready, and the merge writes through a registered compare stage that holds each lane's
head, or its watermark where it holds none. A lane whose head has just left is taken by its watermark
in the next clock if its holding register is then empty, and otherwise nothing is written in that
clock, because its next head has not been compared yet.
Watermarks follow the rule of the specification, including the unbounded case with ``ctl_run`` low or
the ADC in reset, which may toggle at any time. While the ADC is in reset no sample arrives and
incomplete onsets are dropped.

At every write the model checks that nothing that a lane still holds, or can still detect, goes out
ahead of the written event in the order of key, then lane. An invariant holds each lane's events in
strictly increasing key order from the holding register back to the divider, so no event sits in two
places. Covers show that the cases of interest are reached: equal keys in both lanes, lane 1 waiting for
lane 0's equal watermark, a write that passes an unbounded watermark and one that passes a watermark
that has just turned bounded, a write held back by the buffer, a head that leaves while a second one is
held, a full holding register with the lane's event waiting, an event that arrives while the head
leaves, an onset lost on a full queue and an incomplete onset dropped at an ADC reset.

Decisions made for the model:

- The index is 4 bits with a 1-bit phase below it, and every compare is modulo 32. Since a constant
  added to every index changes nothing, each sample moves every stored index back by one, so the newest
  sample always has index 0 and every state's keys lie on both sides of the wrap. A sample is held back
  while any key would fall more than six samples behind, which keeps the modulo compare valid.
- The merge sees a watermark three clocks late (lane flop, link copy, compare stage). A bounded
  watermark only rises, except that dropping an incomplete onset can lower it by a phase, still below
  every key that the lane can emit. A late one can therefore only hold a write back, which the buffer's
  random ready already does. The model uses the present watermark, takes a lane that was unbounded in any of
  the last three clocks as unbounded, and lets a head that arrived in this clock block the other lanes
  with its own key until the compare stage has seen it.
- The count since the mark is carried only in the variant that orders by it, because the merge never
  reads it otherwise.
- An ADC reset lasts until every incomplete onset has been dropped, as the lane's stretched reset copy
  ensures.

The model leaves out the third and fourth lanes, onset queues deeper than one entry, an event FIFO of
its own beside the fit, the index equalization at an ADC reset, the core and readout resets, veto, and
the fit's real duration of at least 26 cycles, which it replaces by one clock or more.

.. table:: Merge counterexamples

   ====================================== ========================================= ====================================
   rejected rule                          counterexample                            rule that fixed it
   ====================================== ========================================= ====================================
   order by the count since the mark      Lane 0 queues an onset with count 1, the  Order, watermarks and ages use the
                                          next sample carries a mark, and lane 1's  free-running index. The count only
                                          onset on the sample after, with count 0,  travels in the event.
                                          is written first. The model's one-bit
                                          count does the same by wrapping.
   unbounded on run low or ADC reset      Both lanes trigger on one sample with     Unbounded only with nothing queued,
   alone                                  equal keys and run falls. Lane 1's event  in the fit or in the event FIFO.
                                          is written while lane 0's onset still
                                          waits in its queue.
   a head waits only for a watermark      As above with run high. Lane 0's          A head waits for a lower lane whose
   below its key                          watermark equals lane 1's key, and lane   watermark equals its key.
                                          1 is written first.
   compare stage keeps the head that has  Lane 1's only event is written, and the   A lane whose head leaves is taken
   just left                              next clock writes again from the now      by its watermark, or blocks the
                                          empty holding register.                   next write while it holds another.
   ====================================== ========================================= ====================================

A first version of the model ran the lanes untimed, with the phase division taking any time. It found
that an onset whose phase was still being divided let the lane's watermark turn unbounded when run fell,
so the other lane's later event left first. The rule that fixed it is that an accepted onset counts as
queued from the cycle in which it is accepted, before its phase is known, which the onset queue does by
taking the entry at once and its phase later. In the clocked model the division ends in one clock, long
before another lane's later onset can be fitted, so the contract's rule holds there as well.

History model
-------------

The history model (``history.m``) runs one lane's history cycle by cycle. The ring has four rows of four
samples in two macros that share the row address, samples 4r and 4r+1 in one and 4r+2 and 4r+3 in the
other. Port A only reads rows and port B only writes them, with a mask bit per sample. The window is
scaled to five samples, so it spans two rows for every start and both its rows are partial, and the fit
needs two template words. The schedule keeps the plan's offsets for that size.

.. table:: Fit schedule, in cycles after the dispatch

   ============================== ========= =============
   step                           plan      model
   ============================== ========= =============
   dispatch                       0         0
   first read pass, rows 0 to n   1 to 8    1 to 2
   second read pass               12 to 19  7 to 8
   masked write-back              17 to 24  12 to 13
   earliest next dispatch         25        14
   ============================== ========= =============

In each cycle a sample may arrive (at most every other cycle), the detector may trigger on it (hold-off
of one sample, onset queue of two entries, the window starting one sample before the onset) and the
event FIFO may have room. New samples wait in the eight-entry staging buffer, and port B writes one in
any cycle that the write-back leaves free, unless its row is the one that port A reads in that cycle. An
onset is dispatched when the engine is free, the FIFO has room, every window sample has been written
and the detector has passed the window's end. The queue head's age is checked in every cycle, also
while the engine is blocked, and the head is dropped when the age exceeds the limit of 8 samples. A
dispatch wins over an age drop of the same head in the same cycle, as in the fit.

Each ring slot holds the tag of the pulse that last subtracted from it, or a raw mark where a new sample
was written. Every window sample that either pass reads must be in the ring and carry the previous
pulse's tag where that pulse's window covered it, and the raw mark elsewhere. The model also checks that
port B never writes the row that port A reads, that a new sample never overwrites one that the fit or a
dispatchable onset still needs, that the staging buffer never overflows, and that no onset inside a
dispatched window turns up after the dispatch. Covers show a staged sample waiting for port A's row and
for the write-back, overlapping and piled-up windows, a dispatch at the limit plus one, and age drops
while the fit runs and while the event FIFO is full.

Decisions made for the model:

- The age limit follows from the ring, not from its proportion. Samples that arrive from a dispatch to
  the last write-back (seven in the model at one every other cycle) must not reach the window's first
  slot, and a dispatch that wins over an age drop adds one. The model holds with a limit of 8 in a ring
  of 16 and fails at 9. At full size 25 cycles bring at most 11 samples, so any limit up to 1,011 would
  do, and 960 leaves a margin of 51.
- The index is 5 bits and compared modulo 32. Each new row moves every index back by four and the ring
  back by a row, which changes nothing for a modulo design and keeps the live indexes across the wrap.
- The staging buffer never held more than two samples in the model. At full size the write-back takes
  port B for 8 cycles, in which at most 4 samples arrive, so about five is the estimated maximum.
- The rule that every window sample is written before the dispatch could not be broken alone here,
  because the detector rule and the free port B cycles already imply it. It stays as a guard.

The model leaves out the full window, so the second read pass and the write-back do not overlap as they
do in cycles 17 to 19 at full size, where they touch rows at least five apart. It also leaves out the
template SRAM and its load port, the three-column schedule, the residual values themselves, veto and
the index load at an ADC reset.

.. table:: History counterexamples

   ====================================== ========================================= ====================================
   rejected rule                          counterexample                            rule that fixed it
   ====================================== ========================================= ====================================
   age checked only when the head's turn  With the event FIFO full, the head waits  The head's age is checked in every
   comes                                  until its age wraps the index. It then    cycle, also while the engine is
                                          looks young, is dispatched and reads      blocked.
                                          overwritten samples.
   staged write ignores port A's row      A staged sample is written into the row   A staged write waits while port A
                                          that the first pass reads in that cycle.  reads its row.
   engine free after the second read      A piled-up onset is dispatched while the  The next dispatch comes no earlier
   pass                                   previous write-back is still pending and  than the cycle after the last
                                          reads its rows unsubtracted.              write-back.
   write-back without partial masks       The last row's write-back also marks the  Write-backs mask the first and last
                                          sample after the window, which the next   rows to the window's samples.
                                          window reads as subtracted.
   dispatch one sample before the         An onset inside the window is detected    Dispatch waits until the detector
   detector passes the window's end       after the dispatch, so the residual       has passed the window's end.
                                          check misses it.
   age limit one sample higher (9)        A window dispatched just past the safe    The limit leaves room for every
                                          age has its first slot overwritten by a   sample that can arrive during one
                                          new sample before its write-back.         fit, plus one.
   ====================================== ========================================= ====================================

Each counterexample is also a case for the testbench: a mark under load with one lane backlogged, a run
stop while a lane fits, coincident events in two lanes, back-to-back writes from one lane, a run stop in
the cycles after a trigger, an event FIFO held full past the age limit, samples arriving while the fit
reads the window's last row, pulse pairs whose windows overlap, and onsets just inside and just outside
a window's end.
