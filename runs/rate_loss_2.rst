Pulse rate and loss at the 125 MHz grade
========================================

The bench runs of the grade take the core period from the grade's design description, so sign-off
starts them with ``+period_ns=8``. Run ``signoff run signoff/borage_ppu.toml -D grade=g125 --only
bench`` on commit 5b68216 passed all eighteen bench items in Verilator and printed:

::

    FIGURE pulse_rate_kps 4806        (workload run, 26 clk_core cycles a pulse)
    FIGURE loss_pct 34.99             (rate run, case rate_four at 4.1 M pulses/s)

    rate: lane  injected  onsets  merged  missed  lost  events  unresolved  loss (%)
    rate:    0       828     529     309     -10     0     529         479     36.11
    rate:    1       776     520     279     -23     0     520         478     32.99
    rate:    2       833     541     308     -16     0     541         491     35.05
    rate:    3       835     537     315     -17     0     537         494     35.69

.. table:: Both grades

   ======================== ================== ===================
   figure                   g115 (8.696 ns)    g125 (8.0 ns)
   ======================== ================== ===================
   ``bench_pulse_rate_kps`` 4,422              4,806 (goal 4,700)
   ``bench_loss_pct``       34.99              34.99
   ======================== ================== ===================

The loss does not move with the core clock. Every pulse lost at 4.1 M pulses/s merges with the one
before it at the detector, which runs on adc_clk, and the engine loses none (LOST is 0 in every lane
at both grades). A faster engine only shortens the queue. The grade's higher pulse rate therefore
buys headroom for bursts above 4.4 M pulses/s, not a lower loss at the case's rate.

Not run here: the gate-level bench runs of the grade, which sign-off's whole runs of the grade make.
