Lane mutants with the runs at its pins in the lane's own bench
==============================================================

After ``lane_mutants_1`` the lane caught 14 of 20 control mutants, but only with ``ppu_lane_tb``
listed as an extra bench. Sign-off counts an extra bench for coverage and mutants but not at a
release, and that run's report said so::

    note: control: 65.0% by the design's own bench alone, which is what binds at a release

A release run of the lane would therefore have taken the 13 of 20 of the top's bench and failed
the 70% bar.

We made the lane's bench one that holds both. ``tb/ppu_lane_bench.sv`` instantiates
``borage_ppu_tb`` and ``ppu_lane_tb``, and ``designs/ppu_lane.json`` names it, with
``top_bench.dut.u_lane0`` as the lane's instance. Each bench claims the runs it knows in a count of
``ppu_tb_pkg`` and stays idle otherwise, with its clocks stopped. The ``[[extra_bench]]`` entry was
removed from ``signoff/ppu_lane.toml``. Both benches still run alone, and the top keeps
``borage_ppu_tb`` as its bench.

Three things stood in the way. Sign-off's design check takes at most twelve runs, and the first
list had thirteen::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

So the lane bench got a run ``pins``, which is ``watermark``, a core reset and then ``reset`` in
one simulation, and the lane's list holds the top's eleven runs and ``pins``. Then Verilator's
build of the two benches stopped in the C++ compiler, because the struct type declared inside
``ppu_tb_adc`` was emitted once for each bench that instantiates the module::

    Vbench___024root.h:18:8: error: redefinition of 'struct Vbench_u_adc__DOT__shape_t__struct__0'

That type now lives in ``ppu_tb_pkg``. Last, the power check failed on the top's workload, while
the lane bench's copy of the lane had no clocks, although the named instance was clocked::

    FAIL  power        2 of 3 items passed, 149 s
            pass total: 18.37 mW on the run test=workload, mode func, corner typ_1p20V_25C
            fail period: no clock of the mode func runs in the workload test=workload

Instantiating the lane bench first, or listing its file ahead of the top's, did not change this
(``build/so_power_2`` and ``build/so_power_3``). With the lane bench's clocks running and its lane
held in reset, the check passes. Clocks in every run made each of the top's runs about half as long
again (``order`` took 6.1 s against 4.1 s, averaged over three runs), so the lane bench runs them
only in its own runs and in the top's workload.

The lane's mutant run (``signoff run signoff/ppu_lane.toml --only mutants``, ``build/so_mut_2``)
has no extra bench left to count, so its figure is the one that a release applies::

    PASS  mutants      2 of 2 items passed, 548 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
            pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent, 1 set aside)

    93,control,caught,test=pins,rtl/ppu_template.sv:42: u_template.load_pending is never reset

The report has no note of a figure by the design's own bench alone, which it printed before. The
ten survivors are those of ``lane_mutants_1`` (*Borage-PPU testbench*, Mutants).

.. table:: Before and after

   ============================== ================================ ================================
   figure                         extra bench (commit 28502f0)     one bench (commit 94f6df3)
   ============================== ================================ ================================
   lane runs listed               11, and 2 in the extra bench     12
   lane, all modules              26 of 30                         26 of 30
   lane, control, plain run       14 of 20                         14 of 20
   lane, control, at a release    13 of 20 (the note, fails)       14 of 20 (the plain run)
   lane lines and branches        98.6% and 97.6%                  98.64% and 97.63%
   lane power, workload           18.37 mW                         18.37 mW
   lane runs' time, bench check   about 18 s, and 0.2 s            25.0 s to 34.9 s
   top, all modules and control   26 of 30 and 15 of 20            26 of 30 and 15 of 20
   ============================== ================================ ================================

The other runs, all with ``-j 4``, were:

* ``signoff run signoff/ppu_lane.toml --only design,bench,coverage`` (``build/so_bench_3``).
  Twelve runs pass, the lane is found at its five places, and lines and branches are at 98.64%
  and 97.63%. ``--only bench`` alone took 25.0 s for the twelve runs (``build/so_bench_4``), and
  34.9 s on the same code with the machine more heavily loaded (``build/so_bench_5``).
* ``signoff run signoff/ppu_lane.toml --only power`` (``build/so_power_5``, 5 of 5 items, 18.37 mW)
  and ``--only gatesim`` (``build/so_gate_2``, 24 of 24 items), on copies of the lane's
  synthesized and routed netlists from the main build. Every run passes on both netlists from three
  random starts and from all ones. Gate-level runs had never included the runs at the lane's pins.
* ``signoff run signoff/borage_ppu.toml --only design,bench,mutants`` (``build/so_top_1``). Eleven
  runs pass, with 26 of 30 and 15 of 20 mutants as before.
* ``make bench`` and ``make bench-lane-watermark bench-lane-reset`` in the simulator, all passing.
  The top's eleven runs were also run once in the simulator on ``ppu_lane_bench``, and passed.
* The combined bench given an unknown run name fails at 1 ns with ``unknown test``, and without
  ``+test`` it fails at once. Before that check was added, both default runs started together and
  the lane's ended the simulation with BENCH PASS at 135 us.

The release figure itself was not run. Sign-off refuses ``--release`` together with ``--only``
("a release runs every check: drop --only"), and a whole run of the lane is left to the release
run.
