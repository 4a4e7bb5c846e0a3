Top mutant that the held testbench cannot reach at 8.0 ns
=========================================================

The whole run of ``borage_ppu-g125`` (commit 3012464, on the top that the flow of commit c481c4c
builds) passed every check but one::

    FAIL  mutants      1 of 2 items passed, 1202 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
          note: survivor 8 (all): rtl/ppu_event_out.sv:57: u_lane0.u_fit.push inverted in
                'push && !valid_shifted[i]', in the logic of u_lane0.u_event_out.write_entry

The draw is the same at both grades. Survivors 1, 23, 24 and 30 survive at 8.696 ns too, where the
top catches 26 of 30 (``top_signoff_5``). Mutant 8 is caught there by ``test=order``.

Cause
-----

With the mutant, the event FIFO writes its first free entry in every cycle without a push, and not
in the cycle of the push. By the RTL, the pushed event then still lands in the right entry unless the
first free entry moves in the push cycle itself, which happens when an event leaves at the head
(``evt_ready`` taken) in that cycle. ``evt_ready`` follows
the top's lane link, which runs on ``ro_clk`` through the readout. The testbench drives ``ro_clk``
at 16 ns, which is exactly two clk_core periods at 8.0 ns, so the readout's cycles keep one phase to
the engine's for the whole run. At 8.696 ns the phase walks and the order run meets the case.

Attempts
--------

Each attempt ran the mutant's own bench binary from the failed run
(``+signoff_mutant=8 +period_ns=8``), as sign-off does, with other plusargs. The testbench is held
fixed, so only its runs and seeds could be varied. ``+seed`` moves the start phases of adc_clk
(seed mod 7) and ro_clk (seed mod 5), so seeds 0 to 34 give every pair of start phases.

.. table:: Runs with mutant 8 at 8.0 ns

   ===================================================== ========== ===========================
   attempt                                               runs       result
   ===================================================== ========== ===========================
   1. ``test=order`` at seeds 0 to 34                    35         every run passes
   2. ``test=backpressure`` and ``test=random``, the     70         every run passes
      readout held and released at random, seeds 0 to 34
   3. every other run at the default seed: workload,     9          every run passes
      rate, pileup, resets_core, resets_port, registers,
      control, random seeds 1 and 2 of the list
   ===================================================== ========== ===========================

No run of the held testbench brings an event's departure into the cycle of a push at this clock
ratio, so no plusargs of the grade's design description can catch mutant 8. A test that runs
``ro_clk`` at a period other than a multiple of clk_core's, or that steps ``evt_ready`` on its own
against clk_core, would. The item stands in the pending list with its figure, 25 of 30, and the grade
is not signed off.
