Lane mutants with the lane's own bench
======================================

The lane's whole sign-off runs had left one open item, mutants in control logic, with 13 of 20
caught where 14 are asked. The lane was tested only by the top's bench, which reaches the lane
through the top's ports. We looked at the seven survivors one by one. None changes what the
top's ports show, because the top drives the lane's resets, strobes and template port in a way
that hides them, or because they need far more samples than a run has.

The fix is a small bench of the lane at its own pins (``tb/ppu_lane_tb.sv``, commit 550884d),
listed as an extra bench in ``signoff/ppu_lane.toml``. It drives the lane as the top does and
checks the watermark, the key order, the count since a mark, the lane's counters and its template
port. Its run ``reset`` presents a template read during a lane reset, which must not be taken, and
that catches the template read strobe without its reset::

    93,control,caught,ppu_lane_tb.test=reset,rtl/ppu_template.sv:42: u_template.load_pending is never reset
    BENCH ERROR at 8206.8 ns: template read during reset 0 taken: a5c30f1e2d4b in cycle 1 after it

The other six survivors are explained in ``tb/README.rst`` (Mutants). A second configuration with
three MAC columns was tried for the tap feed's group count and could not be run, because sign-off
builds the mutants from the design as elaborated with four columns::

    ERROR mutants      0 of 1 items passed, 37 s
            error run: the bench does not build: %Error-PINNOTFOUND: tb/ppu_lane_tb.sv:49:15: Parameter not found: 'MAC_COLUMNS'

.. table:: Mutants caught (``signoff run CONFIG --only mutants``)

   ============ ======================= ============ ============ =============================
   level        benches                 all modules  control      run
   ============ ======================= ============ ============ =============================
   ppu_lane     top's bench             26 of 30     13 of 20     ``lane_signoff_2``
   ppu_lane     top's and lane bench    26 of 30     14 of 20     ``build/so_mut_2``
   borage_ppu   top's bench             26 of 30     15 of 20     ``build/so_top_mut_1``
   ============ ======================= ============ ============ =============================

The lane's pending row was removed, since sign-off reported that nothing failed under it. Coverage
still passes with the lane bench (lines 98.6% and branches 97.6% by the top's bench alone). The
top's bench passes (``build/so_top_bench_1``), and the top's figures are those of its whole runs.

Sign-off counts an extra bench for coverage and mutants, but not at a release. Its note reads
"control: 65.0% by the design's own bench alone, which is what binds at a release", so a release
run of the lane still fails the control bar until the top's bench alone reaches 14.
