Testbench with drifting clocks: mutants at both grades and both levels
======================================================================

Up to release 1.1 the testbench ran adc_clk at 20 ns, ro_clk at 16 ns and pclk at 40 ns exactly.
At clk_core 8.0 ns these are 2.5, 2 and 5 clk_core periods, so each crossing of the 125 MHz grade
saw the few phases that the seed picked, for a whole run: the top's mutant 8 lived there
(``grade_mutants_2``) and the lane's pointer synchronizer mutant needed ``+seed=10``
(``grade_mutants_1``). Commit bbf4b8e changed the testbench in two steps, measured separately
with ``signoff run CONFIG [-D grade=g125] --only bench,coverage,mutants -j 3``, four at a time:

1. **Drift.** adc_clk, ro_clk and pclk run off their periods by 250, 400 and 300 ppm (sign from the
   seed), and ``evt_ready`` drops on one ro_clk cycle in ten, from a random process of its own
   (runs ``mut1_*``, working tree of bbf4b8e's parent plus these changes only).
2. **Aimed runs.** ro_clk's offset raised to 2,000 ppm, and runs aimed at each mutant that only some
   alignments showed (runs ``mut2_*``, the testbench of bbf4b8e; the lane bench's latency check
   came after and changes no verdict, see below).

The draw is fixed by the RTL's text, so it is the same in every run. The release 1.1 column is the
clean-checkout runs of release 1.1 (``make_signoff_4``, ``make_signoff_5``), which gave the same
verdicts as the whole runs ``lane_signoff_5``, ``top_signoff_5``, ``lane_g125_signoff_1`` and
``top_g125_signoff_1``.

.. table:: Mutants caught, all modules and control logic

   ================= ======================== ======================== ========================
   configuration     release 1.1              drift only               drift and aimed runs
   ================= ======================== ======================== ========================
   ppu_lane          26 of 30, 14 of 20       26 of 30, 14 of 20       26 of 30, 14 of 20
   ppu_lane-g125     26 of 30, 14 of 20       **25** of 30, 14 of 20   26 of 30, 14 of 20
                     (``+seed=10``)           (``+seed=10``)           (default seed)
   borage_ppu        26 of 30, 15 of 20       **24** of 30, 15 of 20   26 of 30, 15 of 20
   borage_ppu-g125   **25** of 30, 15 of 20   25 of 30, 15 of 20       26 of 30, 15 of 20
                     (``+seed=10`` added)     (``+seed=10`` added)     (default seed only)
   ================= ======================== ======================== ========================

Drift alone moved four catches. Each of them depends on where one clock's edge falls against
another's at one event, and the old fixed phases had given them by chance at one grade:

.. table:: The mutants that moved, before and after

   ============================================= ============ ================ ================== ================
   mutant                                        grade        release 1.1      drift only         drift and aimed
   ============================================= ============ ================ ================== ================
   top 8: lane 0's event FIFO writes no entry    8.696 ns     ``order``        ``order``          ``backpressure``
   in the push cycle (``push`` inverted in       8.0 ns       survived         survived           ``backpressure``
   ``write_entry``)
   top 3: a template store is answered in its    8.696 ns     ``resets_core``  survived           ``resets_core``
   issue cycle, before the macro is written      8.0 ns       ``resets_core``  ``resets_core``    ``resets_core``
   top 5: the readout reset's rewind waits 4     8.696 ns     ``resets_port``  survived           ``resets_port``
   cycles, not 8 (``drop_wait`` bit 1 stuck)     8.0 ns       ``resets_port``  ``resets_port``    ``resets_port``
                                                              seed 10          seed 10
   lane 12: the sample FIFO's write pointer      8.696 ns     ``resets_port``  ``resets_port``    ``resets_port``
   synchronizer holds bit 3 at 1                 8.0 ns       ``resets_port``  survived           ``resets_port``
                                                              seed 10
   ============================================= ============ ================ ================== ================

Each was read from the mutant's own bench binary (``+signoff_mutant=N``), rebuilt with the changed
testbench, over other seeds:

* **Top 8.** The mutant shows only when an event leaves lane 0's event FIFO in the cycle that the
  engine pushes one, and then only at one fill level. A lane takes samples 2.5 clk_core cycles
  apart at 8.0 ns, in gaps of 2 and 3, so two sample arrivals are never 1, 4, 6, 9 ... cycles apart.
  In ``order`` the held events leave when another lane's watermark passes them, which moves with
  that lane's samples, so at 8.0 ns they leave at a fixed distance from lane 0's pushes: with the
  RTL, a probe counted 32 push-and-leave cycles in ``order`` at 8.696 ns and none at 8.0 ns, with
  the drift. The readout is the one source of leaving cycles that is not tied to samples, and only
  while the event buffer is full. ``backpressure`` therefore keeps the buffer full and takes words on
  a random share of ro_clk cycles that matches lane 0's engine (one event in 26 clk_core cycles),
  for 9,000 samples after its stall, with lane 0 offered the workload's train. Tried first, with
  ro_clk at 400 ppm: the readout at 2% to 8% of cycles, at 0.5 to 1.2 times the engine's rate over
  2,100 to 9,000 samples, and in bursts; where it ran slower the lane's FIFO sat full, where faster
  it sat empty, and between 0 and 7 of 8 seeds caught the mutant, seed 1 mostly not at 8.0 ns. At
  400 ppm the readout's cycles keep one parity to clk_core's for about 20 us at a time at 8.0 ns;
  2,000 ppm shortens that to 4 us. Final: caught at 10 of seeds 1 to 12 at 8.696 ns and 9 of 12 at
  8.0 ns, seed 1 (the sign-off run) at both.
* **Top 3.** The early answer reaches the master only if a pclk edge sees the acknowledge in the
  one clk_core cycle before the core reset clears it. The sixteen store cuts of ``resets_core``
  step whole clk_core periods, so they keep one pclk phase; at 8.0 ns pclk is five clk_core periods
  and that phase happened to catch it. The four cuts around the write are now taken again at eight
  phases of pclk (one pclk high phase stretched by an eighth of a clk_core period before each
  round). Caught at all of seeds 1 to 8 at both grades.
* **Top 5.** The rewind reads a stale read pointer only if the readout took a word in the last
  ro_clk cycle or two before ``ro_rst_n`` fell. The reset fell 30 ro_clk cycles after the readout
  resumed, by when the 25 waiting words had mostly left. It now falls 1 ns after an edge that took
  a word, at least 8 cycles in. Caught at 9 of seeds 1 to 10 at both grades (30 cycles: 6 of 8 at
  both; 8 cycles without waiting for a taken word: 7 of 8 at both).
* **Lane 12.** Bit 3 of the synchronized write pointer held at 1 lets the reads run ahead only when
  an ADC reset falls while the pointer is in its lower half and the reads are close behind the
  writes. The short ADC resets of ``resets_port`` fell after a fixed number of samples, so the
  pointer stood at the same values each time. They now fall at each of the sixteen pointer values,
  four times each at different delays after the edge (64 resets, where there were 13). Caught at 9
  of seeds 1 to 10 at 8.696 ns and 8 of 10 at 8.0 ns, seed 1 at both; with 16 resets 6 of 10 and 3
  of 10; with the 13 of release 1.1, 8 of 10 and 1 of 10.

With seed 1 catching lane 12 at 8.0 ns, the 125 MHz design descriptions dropped their
``+seed=10`` runs and list the same runs as the release grade's.

Survivors
---------

The survivors after the change are those of release 1.1 at 8.696 ns, at both grades:

* top, all modules: 1 (SNAP_COUNT bit 25 stuck at 0), 23 (lane 3's template write guard), 24 (the
  strobes' ``lane_newer`` stuck at 1), 30 (the lock-up latch from lane 2's chain into lane 3's);
* top, control: 91, 92, 94, 101, 110;
* lane, all modules: 18, 22, 23, 29;
* lane, control: 90, 91, 97, 102, 103, 106.

Each one's reason stands in *Borage-PPU testbench* (Mutants). At the lane's control draw one test was
aimed at mutant 102 (the sample feed's group count cleared outside a start, which keeps port A
reading), whose extra reads make a staged sample wait a cycle when it meets the read row: the lane
bench's ``watermark`` now sends 32 isolated pulses 40 samples apart, so that each one's samples land
in the rows the fit before it read, and requires every event to show at the lane's pins the same
number of cycles after its window's last sample. Every event shows 29 cycles after it, at both
grades, with and without the mutant: the dispatch waits for the detector, so the one-cycle wait
never reaches the event. The check failed, as it must, on a copy of the RTL that shows every other
event a cycle late. The lane's control draw therefore stays at 14 of 20, exactly at the bar.

Cost
----

The runs' simulated time went from 4.7 ms to 5.09 ms at 8.696 ns and 5.03 ms at 8.0 ns
(``resets_port`` 376 to 578 us, ``backpressure`` 353 to 492 us, ``resets_core`` 369 to 454 us,
``pins`` 167 to 195 us). The lane's twelve runs took 24 s to 25 s of wall time in the bench check
with two sign-off runs sharing the machine and 41 s with four, where sign-off notes a time over 40
s. ``bench_pulse_rate_kps`` (4,422 and 4,806) and the loss at 4.1 M pulses/s (34.99%) did not move:
the engine sets the first and the detector's merging the second, and neither depends on the phases.
