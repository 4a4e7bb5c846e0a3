Mutant caught only at one clock alignment, at the 125 MHz grade
===============================================================

The first whole run of ``ppu_lane-g125``, on the lane that the flow of commit c481c4c builds, failed
one check::

    FAIL  mutants      1 of 2 items passed, 1364 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
          note: survivor 12 (all): rtl/ppu_sync.sv:15: u_sample_fifo.u_write_pointer_sync.stage[15]
                stuck at 1 (Yosys's $aldff, pin Q, bit 3 of 4)

The same draw at 8.696 ns catches mutant 12 in run ``test=resets_port``: the last stage of the
sample FIFO's write-pointer synchronizer keeps its top bit through an ADC reset, and the lane then
holds back 221 samples against the 216 that the reset itself drops. Whether the stale bit shows
depends on where the release of ``adc_rst_n`` falls between clk_core edges. At 8.696 ns against the
20 ns adc_clk the two clocks walk past each other and every alignment occurs. At 8.0 ns they meet
again every 40 ns (five clk_core cycles to two adc_clk cycles), so each run sees one alignment,
fixed by the seed's adc_clk start phase.

The mutant's own bench binary was run at several periods and seeds (``+signoff_mutant=12``):

.. table:: Run ``test=resets_port`` with mutant 12

   ============== ============================== ===================
   period (ns)    seed                           result
   ============== ============================== ===================
   8.696, 8.1     1                              caught
   7.9, 8.0, 8.3  1                              passes
   8.0            0 to 9, 11 to 18, 20           passes
   8.0            10, 19                         caught
   ============== ============================== ===================

The testbench is held fixed, and the bench already moves the clocks' start phases with ``+seed``
so that crossings see other alignments. The top's design description for the grade therefore lists
``test=resets_port`` a second time, with ``+seed=10``. Sign-off allows a bench at most twelve runs,
and the lane's list already has twelve, so the lane's grade runs ``test=resets_port`` with
``+seed=10`` in place of the default seed. That run passes on the unchanged RTL in 3.4 s. The release
grade keeps its runs as they were.

A second whole run with the added run caught mutant 12 (both draws passed) but
failed the design check, ``bench/runs: 13 runs (at most 12)``, which led to the swap above.

Not done: no search for other survivors that depend on the clock ratio, beyond what the grade's
whole runs draw.
