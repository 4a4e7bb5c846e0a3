=====================================================================================
make_signoff_16 to 19: both grades with the command queue, whole, with ``--record``
=====================================================================================

``make signoff`` ran at both grades with ``SIGNOFF_FLAGS="--record -j 7"`` in the project's build,
side by side, twice: first on commit 3807817 (``make_signoff_16`` at the release grade,
``make_signoff_17`` at 125 MHz), then on 8ee2438 (``make_signoff_18``, ``make_signoff_19``), whose
only change renames the leaf buffers that the first pair's spare report refused. Each run rebuilt
every layout from the RTL with eight router threads, signed off the lane and the top, proved the
routed netlists equal to the RTL, built and signed off the hold ECO (release grade) and revision B,
and ran the own checks on revisions A and B. The second pair's layouts are the first pair's with
those names changed: the lanes' and tops' DEF files hold the same lines once sorted.

Verdicts
========

.. code-block:: text

   make_signoff_18 (g115)
   SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS borage_ppu: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS borage_ppu-eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS borage_ppu-revb: 31 passed; not applicable: rebuilt, faults, record
   top-final-equiv, eco-equiv, revb-equiv: Verdict: EQUIVALENT (exit 0)

   make_signoff_19 (g125)
   SIGNOFF PASS ppu_lane-g125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS borage_ppu-g125: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS borage_ppu-revb-g125: 31 passed; not applicable: rebuilt, faults, record
   top-final-equiv, revb-equiv: Verdict: EQUIVALENT (exit 0)

Both runs ended with ``sign-off failed: checks-revb checks``, on one own check of revisions A and
B, the spare report (``make check-spares``) of the top: the nearest complete spare group lies
325.1 um from ``hold20263`` at (1645.9, 3676.1) um at the release grade and 314.3 um from
``core_trunk_margin_4`` at (1644.7, 3676.1) um at 125 MHz, against 150 um, at the strip's
north-west corner (pending list). Every other own check passed on revisions A and B: flat timing in
both modes at both corners (release grade, ECO layout: setup +0.366 ns, hold +0.045 ns in mode
shift at the fast corner; 125 MHz: +0.507 ns and +0.083 ns), clk_core insertion (3.42 and 3.34 ns),
port clocks, offsets of both levels, hold buffers, outlines, static IR drop, the chain clocks of
both levels, the scan shift of every chain (longest 2,639 flops), the four-state checks of both
levels, the offset listings and the hand-off views against the netlists.

Clock slew at the strip
=======================

On the release grade's first layout with the command queue (``runs/queue_signoff_1.rst``) 39 clock
pins saw more than 150 ps at the typical corner, up to 298 ps. Reading each pin's leaf showed one
cause. The spare flops of groups 4 to 10 stand in the east strip beside the lanes, where every leaf
of clk_core's tree within reach already drove eight sinks, and each joined the nearest leaf with
room, 254 to 876 um away at the north margin or the south band. Those leaves then ran up to 900 um,
and every register on them saw the slow edge: the counters at the north margin and lane 1's link at
the band.

A spare flop whose nearest leaf with room lies further than 250 um now gets a buffer of its own
beside it, of the nearest leaf's size and driven from the net above that leaf, so it keeps the
registers' number of stages (``flow/clock_tree.tcl``, 9c7346d). The lane's longest join is 212 um
at the release grade, so its layout did not change. At 125 MHz one lane flop and one top flop take a
buffer of their own. Two faults of the first version were found on the way: a buffer and its net
with one name left sign-off's extraction with seven nets of partial parasitics (e186128), and the
name ``spare_gNN_flop_0_clock`` read as a cell of a spare group to the spare report, which failed
on it in ``make_signoff_16`` and ``17`` (8ee2438, ``clkbuf_`` and ``clknet_``).

.. table:: Clock slew at the typical corner, release grade's top

   ============================== ======================= =======================
   figure                         ``queue_signoff_1``     ``make_signoff_18``
   ============================== ======================= =======================
   worst clock pin slew           298.3 ps                72.0 ps
   pins over 150 ps               39 of 3,768             0
   setup / hold                   +0.212 / +0.090 ns      +0.414 / +0.103 ns
   placed cells, cell area        29,201, 486,667 um2     27,771, 468,039 um2
   ============================== ======================= =======================

The rest of the change in setup, hold and cell count follows from the tree: the layout after it
differs from the first one at every later stage.

Revision B
==========

Both tops were laid out again, so ``make revision-b-taps`` found the read multiplexer input and the
decoder nets in each new netlist (``flow/revision_b.py``). The first change file at the release
grade missed setup by 1.61 ns in the router's timer, into the drop OR's flop: the placer had put
``u_event_buffer.dropped[3]`` and ``[9]`` 1.7 mm north of the other eight increment registers, the
pairs were taken where each pair's copies come nearest, and the OR ran from the north end of the
strip down to the band and its flop there, through five of the groups' buffers. A pair's point now also
counts half of its distance from the counters' adders, where every bit's copies meet, and the whole
OR and its flop stand in two groups beside them. The second file then left the top 0.037 ns, on
read paths through the x1 NAND2 ``remap15371``, the one decoder net that gave address bits 6 to 11
alone: the change's wire and gate input cost it 0.6 ns. The term for bits 8 to 11 now comes from an
inverter of size 4 (g115) or 8 (g125).

.. table:: Revision B, router's timer, slow corner setup (ns)

   ============================================= ============ ============
   change file                                   g115         g125
   ============================================= ============ ============
   first: pairs where copies meet, two decoders  -1.606       not built
   second: pairs near the counters, two decoders +0.037       not built
   third: strong term for bits 8 to 11           +0.255       +0.346
   ============================================= ============ ============

At sign-off revision B has +0.389 / +0.145 ns at g115 and +0.499 / +0.083 ns at g125. The router
moved 134 shapes and added 314 on the upper masks at g115, of 131,803, and 7,420 and 8,419 at g125,
of 150,416 (pending list).

Testbench
=========

``resets_core`` gained two core resets right after a timestamp reset (7cfa510): a ``ctl_ts_reset``
pulse sampled on the last one or two clk_core edges before ``core_rst_n`` falls must leave no mark,
so count 0 is the sample of the third adc_clk edge after the release. With the reset of
``ppu_strobes``' ``ts_reset`` register removed, the run fails at both periods and at seeds 1 to 8,
count 0 falling seven or eight samples late; without that fault every bench run passes at both
periods. The sign-off's bench, coverage, mutant and gate-level checks in these runs ran the new
bench.

Figures
=======

.. table:: Sign-off figures of ``make_signoff_18`` and ``make_signoff_19`` (setup and hold over
   every mode and corner)

   ======================= ===================== ===================== ========= ===============
   configuration           setup / hold (ns)     placed cells, area    power     mutants
   ======================= ===================== ===================== ========= ===============
   ppu_lane                +0.590 / +0.128       26,484, 481,500 um2   18.9 mW   27/30, 14/20
   borage_ppu              +0.414 / +0.103       27,771, 468,039 um2   104.1 mW  26/30, 17/20
   borage_ppu-eco          +0.386 / +0.147       28,187, 472,504 um2   104.1 mW  26/30, 16/20
   borage_ppu-revb         +0.389 / +0.145       28,187, 472,504 um2   104.1 mW  26/30, 15/20
   ppu_lane-g125           +0.563 / +0.136       26,994, 485,018 um2   20.7 mW   27/30, 14/20
   borage_ppu-g125         +0.508 / +0.083       29,504, 491,641 um2   113.8 mW  26/30, 17/20
   borage_ppu-revb-g125    +0.499 / +0.083       29,504, 491,641 um2   113.8 mW  26/30, 15/20
   ======================= ===================== ===================== ========= ===============

The first pair gave the same figures but for the control mutants of the top and its ECO, 15 of
20: sign-off's analysis of mutants 93 and 94 had not finished with other runs on the machine, so
they counted as survivors, where the second pair set them aside at the top and one of them at the
ECO (*Borage-PPU testbench*, Mutants). Revision B's patched RTL draws its own set. Lines and
branches covered: top 99.3% and 98.9%, lane 98.7% and 97.6%, at both grades. The lane at 125 MHz
lost 0.12 ns of setup against ``make_signoff_15`` (+0.686 ns); its one spare flop on a buffer of its
own moved its tree. The ECO added 416 cells, resized 92 and moved 4. The bench's simulation took
17.1 s (g115) and 21.0 s (g125) for the top's runs and 36.0 s and 35.5 s for the lane's in
sign-off's build.

What was not run
================

No run used ``--release``, and none ran from a clean checkout, so release 1.3 stays the last
declared release. The spare reach of both tops was not mended (pending list).
