===========================
Borage-PPU reference model
===========================

The reference model computes, bit for bit, the events and counters that the design must produce for
a set of sample trains, a template table and a lane configuration. It covers one lane completely
(baseline, onset detector, onset queue, fit, flags and event word) and the top's merge order and
per-lane counters. Its numerics are those of *Borage-PPU specification*, sections *Baseline*, *Onset
detector*, *Onset queue*, *Arithmetic* and *Events and order*. It is written in Python 3 with the
standard library only.

.. table:: Files in model/

   ================ ==================================================================
   file             contents
   ================ ==================================================================
   ppu_model.py     the lane and merge model
   templates.py     the pulse shape and the 32-phase template table
   gen_cases.py     writes the testbench cases into tests/cases
   bias.py          the pile-up bias and isolated-pulse tables of this document
   test_model.py    the model's own checks
   ================ ==================================================================

Lane
====

A lane is run in three passes over its sample train. The first runs the baseline tracker and the
detector sample by sample and gives the corrected samples y and the onsets with their phase. The
second passes the accepted onsets through the queue. The third fits them in queue order on a residual
array that starts as y, so every fit sees what all earlier fits left.

Splitting the passes is exact because the design fits strictly in queue order and dispatches an onset
only when all 28 samples of its window are in the ring and the detector has passed the window's end.
The fitted amplitudes and flags then depend on the order of the fits alone, not on when they run.
Only the queue-full and age drops depend on timing. For those the model assumes a fit every 26 core
cycles, 2.3 core cycles a sample, a dispatch no earlier than 26 samples after the onset entered the
queue (the detector passing the window's end, plus a sample of pipeline) and an event FIFO that never
fills. An onset that finds 16 entries waiting is lost, and one whose window is
older than 960 samples at its turn is dropped. The lost marker goes into the next event pushed after
the loss. Cases meant for exact comparison must keep the queue from filling, and the case generator
rejects an exact case whose queue in the model ever holds more than 10 entries. In the ``saturate``
case, where about a quarter of the onsets are lost, the lane's RTL kept 1707 of the 1754 onsets that the
model keeps, with the same counter totals.

The model starts from a lane settled on a constant lead-in value L, as after at least 16 lead-in
samples following a core reset. The baseline accumulator is L shifted left by 8, the delay line holds
16 quiet samples of L, no pulse is active, the hold-off is zero, y before the first sample is zero
and so is the history before index 0. Sample indexes count from the first sample of the train.

The merge sorts all lanes' events by key (onset index, then phase) and puts the lower lane first on
equal keys. An event's timestamp count is its onset index, or the onset index less the mark index
for an onset at or after a mark. The counters ONSETS, EVENTS, LOST and UNRESOLVED are produced per
lane. Run and veto are given as the samples at which they change, and an onset is accepted only on a
sample with run high and veto low. The model does not cover ADC resets, back-pressure from the
readout, the DROPPED, LIVE_TIME and REAL_TIME counters, or snapshots. The testbench checks those from the interface
document alone.

Pulse shape and templates
=========================

The front end's pulse is taken as the difference of two exponentials with time constants of 2.0 and
5.0 samples, smoothed by a Gaussian of 1.0 sample rms, and scaled to a unit peak. At 50 MS/s it rises
from 10% to 90% in 2.8 samples, peaks 3.4 samples after its nominal start and has fallen to 2% of its
peak 25 samples after the start.

The detector interpolates where the two-sample difference crosses the threshold, and that point
moves with amplitude, since a larger pulse crosses earlier on its rise. The template of a phase can
therefore fit one amplitude exactly but not all. To place the templates, ``templates.py`` runs the
model's detector on noise-free pulses at eight amplitudes from 1200 to 3500 counts and 256 start
positions within a sample. For each phase it collects the pulse starts that the detector reports as
that phase and takes the start that minimizes the largest timing error weighted by amplitude. Tap k
of the phase is 2047 times the shape at k - 3 samples from the onset sample, minus that start, rounded.
The peak tap is 2047, so an isolated pulse comes back with its peak height in counts.

Word 7 holds R and s with R / 2^s as close as possible to 2048 divided by the sum of the squared
taps. With these templates the sum is about 2.63e7, and a reciprocal of 24 bits would need a shift of
37. The shift field has 5 bits, so the generator takes the largest shift, 31, and R becomes
about 167,200 (18 bits). The rounding of R then changes an amplitude by less than 3 parts per million.

.. table:: Isolated pulses, largest residual (counts) and amplitude error over 64 start positions, no noise

   ========= ================ ========= =============== =========
   amplitude residual, T 100  error (%) residual, T 400 error (%)
   ========= ================ ========= =============== =========
   1200      211              0.58      324             1.50
   1600      176              0.19      247             0.44
   2000      130              0.05      157             0.10
   2500      52               0.08      32              0.08
   3000      89               0.07      154             0.03
   3500      202              0.06      313             0.14
   ========= ================ ========= =============== =========

The table comes from ``python3 model/bias.py --isolated``, with templates placed for each threshold.
With the register default of 400 the pulses at both ends of the range leave residuals above the
default residual threshold of 300 and would be flagged unresolved. We therefore run every case at an
onset threshold of 100, where the worst residual is 211 counts without noise and about 230 with the
cases' 2 LSB rms of noise, and keep the residual threshold at 300. The amplitude range of the cases is
1200 to 3500 counts for the same reason. Pulses outside it leave residuals that grow with their
distance from the range.

Cases
=====

``gen_cases.py`` writes every case into its own folder under tests/cases with fixed seeds. The list
of cases, the file format and the state in which the testbench must start each case are given in the
README of that folder. ``python3 model/gen_cases.py --check`` regenerates the cases in a scratch
folder and fails if they differ from the committed files.

Pile-up bias
============

The fit is the full-window fit taken in time order, so a second pulse that starts inside the first
pulse's window raises the first amplitude. The first fit then subtracts too much from the second
pulse's window, which lowers the second amplitude. The table gives the amplitude error against the
spacing of two equal pulses of 2000 counts, as the mean over 16 start positions within a sample with
the smallest and largest value in parentheses. It comes from ``python3 model/bias.py`` (no noise,
onset threshold 100, hold-off 4, residual threshold 300).

.. table:: Pile-up bias of two equal pulses of 2000 counts

   ======= ======================= ======================= ================ =================
   spacing first pulse (%)         second pulse (%)        first unresolved second unresolved
   ======= ======================= ======================= ================ =================
   6       +52.4 (+52.2 to +52.7)  -26.6 (-27.2 to -26.2)  16 of 16         16 of 16
   7       +43.9 (+43.8 to +44.1)  -20.2 (-20.9 to -19.9)  16 of 16         16 of 16
   8       +36.5 (+36.3 to +36.7)  -15.4 (-15.9 to -14.9)  16 of 16         16 of 16
   9       +30.2 (+30.0 to +30.4)  -11.7 (-12.2 to -11.2)  16 of 16         16 of 16
   10      +24.8 (+24.7 to +25.0)  -8.8 (-9.2 to -8.2)     16 of 16         16 of 16
   11      +20.3 (+20.2 to +20.5)  -6.6 (-7.0 to -6.0)     16 of 16         16 of 16
   12      +16.6 (+16.4 to +16.7)  -4.8 (-5.1 to -4.4)     16 of 16         16 of 16
   13      +13.4 (+13.3 to +13.5)  -3.4 (-3.7 to -3.1)     0 of 16          16 of 16
   14      +10.8 (+10.6 to +10.9)  -2.3 (-2.5 to -2.1)     0 of 16          16 of 16
   15      +8.5 (+8.3 to +8.7)     -1.4 (-1.6 to -1.2)     0 of 16          16 of 16
   16      +6.7 (+6.5 to +6.9)     -0.7 (-0.9 to -0.5)     0 of 16          16 of 16
   17      +5.1 (+4.8 to +5.2)     0.0 (-0.3 to +0.2)      0 of 16          16 of 16
   18      +3.7 (+3.4 to +4.0)     +0.5 (+0.2 to +0.7)     0 of 16          16 of 16
   19      +2.6 (+2.3 to +2.8)     +1.0 (+0.6 to +1.2)     0 of 16          16 of 16
   20      +1.6 (+1.4 to +1.8)     +1.3 (+1.0 to +1.6)     0 of 16          9 of 16
   21      +0.8 (+0.6 to +1.0)     +1.5 (+1.2 to +1.7)     0 of 16          2 of 16
   22      +0.3 (+0.2 to +0.5)     +1.5 (+1.4 to +1.7)     0 of 16          4 of 16
   23      +0.1 (0.0 to +0.2)      +1.4 (+1.3 to +1.5)     0 of 16          3 of 16
   24      0.0 (0.0 to 0.0)        +1.2 (+1.2 to +1.2)     0 of 16          0 of 16
   25      0.0 (0.0 to 0.0)        +1.0 (+1.0 to +1.0)     0 of 16          0 of 16
   26      0.0 (0.0 to 0.0)        +0.8 (+0.8 to +0.8)     0 of 16          0 of 16
   27      0.0 (0.0 to 0.0)        +0.7 (+0.6 to +0.7)     0 of 16          0 of 16
   ======= ======================= ======================= ================ =================

The first pulse carries the piled-up flag up to a spacing of 24, where the second onset is the last
sample of its window. Its residual check stops at the second onset, so it is flagged unresolved only
up to a spacing of 12, where the bias already distorts the samples before the second pulse. The
second pulse has no later onset to stop its check, and the first fit's error lies inside its window,
so it is flagged unresolved up to a spacing of about 20 even where its own amplitude is close. From a
spacing of 24 the first pulse is fitted without bias, and the second pulse is raised by about 1% by
the first pulse's tail beyond the end of its window, which no fit subtracts.

Resolving time
==============

Two pulses give two onsets only when the detector's hit clears between them and rises again. The
table gives the share of pulse pairs that give two onsets against their spacing, for 800 pairs a
point with amplitudes drawn from the cases' spectrum, random start positions within a sample and no
noise (onset threshold 100, hold-off 4). It comes from ``python3 model/bias.py --resolving``, which
also prints the resolving time, the integral over spacing of the share not resolved.

.. table:: Pairs that give two onsets, against the spacing of their starts in samples

   ======= ============
   spacing resolved (%)
   ======= ============
   4.50    0.0
   4.75    0.0
   5.00    2.4
   5.25    14.0
   5.50    39.4
   5.75    74.1
   6.00    97.9
   6.25    99.8
   6.50    99.8
   7.00    100.0
   8.00    100.0
   ======= ============

At 6 samples most of the pairs still merged are a small pulse followed by a large one, since a
larger pulse crosses the threshold earlier on its rise. Beyond that they are small pulses on the
falling tail of a large one, whose negative difference the small pulse's rise must overcome.
``rate_four`` holds the start of every pulse, so the testbench can count the pulses that lie closer
than the resolving time to the one before.

Self-check
==========

``python3 model/test_model.py`` runs the model's own checks with the standard unittest runner. They
work the fit arithmetic through by hand (rounding half up, the floor of negative values, saturation
and a zero shift), the phase of a hand-made detector input, the event word, the merge order on ties,
the timestamp count after a mark, onsets discarded while run is low, the baseline's independence of
veto, the lead-in settling of the accumulator and the loss of onsets behind a full queue. They also check that isolated pulses from
1200 to 3500 counts at 32 start positions come back within 1% without flags. Two checks are fed a
bad input and must fail: a hand-worked fit with a wrong expected amplitude, and the isolated-pulse
check with every reciprocal 3% high.
