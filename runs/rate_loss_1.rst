Loss at 4.1 M pulses/s counted against the pulses put in
=========================================================

The testbench run ``test=rate`` plays case ``rate_four`` (Poisson pulses at 4.1 M pulses/s in all
four lanes) and printed LOST over ONSETS as its loss, 0.00%. That counts only onsets dropped in a
full or aged queue. Pulses that the detector merged into one onset gave no onset, so they never
showed up, although about a third of the pulses merge at this rate.

At commit 80da1bd the case lists every pulse start, and the run counts against those. Per lane it
prints the pulses put in, ONSETS, the pulses that start closer than the detector's resolving time
(5.55 samples, from the model's pulse pairs) to the one before, LOST, EVENTS and UNRESOLVED, and
``FIGURE loss_pct`` is the pulses without an event over the pulses put in. The run also requires
the onsets to agree with the pulses less the merged ones within 5% in every lane. Commands, from
the project's root:

::

    make bench-rate
    signoff run signoff/borage_ppu.toml --only bench --out build/so_bench
    signoff run signoff/ppu_lane.toml --only bench --out build/so_bench_lane

All eleven runs pass in both sign-off runs (Verilator) and in the simulator, which print the same
lines:

::

    rate: lane  injected  onsets  merged  missed  lost  events  unresolved  loss (%)
    rate:    0       828     529     309     -10     0     529         479     36.11
    rate:    1       776     520     279     -23     0     520         478     32.99
    rate:    2       833     541     308     -16     0     541         491     35.05
    rate:    3       835     537     315     -17     0     537         494     35.69
    rate: 185 of 3272 pulses (5.65%) leave as events without the unresolved flag
    FIGURE loss_pct 34.99

.. table:: Before and after

   ==================================== ======================== =========================
   figure                               commit ffc2f5c           commit 80da1bd
   ==================================== ======================== =========================
   ``loss_pct``                         0.00 (LOST over ONSETS)  34.99 (of pulses put in)
   pulses put in, all lanes             not counted              3,272
   pulses without an event              not counted              1,145
   events without the unresolved flag   185, not printed         185
   ==================================== ======================== =========================

``signoff run ... --only bench --record`` renewed ``bench_loss_pct`` of both levels in
``runs/signoff.csv`` to 34.99, so the record check of a whole run compares against the new figure.

The new check was seen to fail twice on a copy of the cases passed with ``+cases=``. With every
pulse start squeezed to 80% of its spacing, the merged count grew by 44 to 58 a lane and all four
lanes failed it. With the hold-off in the case header raised from 4 to 9, the design gave 55 to 77
fewer onsets a lane than the pulses less the merged ones, and the run failed on this check and on
the model's counters.

Not checked: the run covers one case at the onset threshold of 100, where the rise of a pulse and
not the hold-off sets the resolving time. LOST does not tell a full queue from an aged onset, but
both are zero here. The gate-level runs were not repeated, since only the testbench changed.
