========================
Checks outside sign-off
========================

The sign-off command times each level alone, and its latency and skew figures count only the level's
own registers. Several targets of the specification therefore need a view that it does not take: the
lanes linked into the top, the SRAM clock pins, the hold buffers, the starting floorplan and the chip's
real feed points. We measure these with short scripts in ``scripts/checks``. Each runs under the
router's Tcl shell, prints its results as ``FIGURE name value`` lines and exits with 1 when a limit is
missed. A check that cannot run fails too, for example on a missing file, an unread report, an
unannotated net or a clock without a tree.

``make checks`` runs them all on the latest layout of each level, and ``make check-faults`` runs each
one on a bad input and requires it to fail with the expected message. Logs and the files that the
checks write go to ``build/checks``. ``make GRADE=g125 checks`` runs the same checks on the layouts
of the 125 MHz grade in ``build/g125`` with that grade's sign-off extraction, and writes to
``build/g125/checks``.

.. table:: Checks and their limits

   ==================== ================== ================================ ====================================
   check                script             limit                            figures
   ==================== ================== ================================ ====================================
   flat timing          flat_timing.tcl    setup and hold slack at least 0  ``flat_setup_wns_MODE_CORNER_ns``,
                                                                            ``_tns_``, ``flat_hold_wns_...``
   clk_core insertion   insertion.tcl      5.0 ns                           ``clk_core_insertion_max_ns``
   port clocks          port_clocks.tcl    adc_clk 3.0 ns, spread 0.5 ns    ``adc_clk_insertion_max_ns``,
                                                                            ``adc_``, ``event_``, ``apb_port_skew_ns``
   scheduled offsets    offsets.tcl        1.2 ns                           ``LEVEL_offset_max_ns``,
                                                                            ``LEVEL_offsets_listed``
   hold buffers         hold_buffers.tcl   under 10%                        ``LEVEL_hold_buffer_area_pct``
   scan chain clocks    chain_clocks.tcl   0.3 ns a link without a lock-up  ``LEVEL_scan_late_CORNER_ns``,
                                           latch                            ``_scan_links_``, ``_lockup_links_``
   outline              outline.tcl        52%, aspect 2, channels 60 um    ``ppu_lane_start_utilization_pct``,
                                                                            ``borage_ppu_die_aspect``,
                                                                            ``borage_ppu_lane_channel_max_um``
   IR drop              ir_drop.tcl        1.5% a rail and level            ``LEVEL_ir_drop_VDD_pct``, ``_VSS_``
   spare cells          spares.tcl         150 um to the nearest group      ``LEVEL_spare_worst_distance_um``,
                                                                            ``_spare_area_pct``, ``_revision``
   ==================== ================== ================================ ====================================

Results
=======

The figures below come from ``make checks scan-check xprop-check`` on the layouts of commit
c481c4c, with the extraction of the whole sign-off runs recorded in ``runs/`` as ``lane_signoff_5``
and ``top_signoff_5``.

.. table:: Results on the routed levels

   ======================= =================================================== ======
   check                   figure                                              result
   ======================= =================================================== ======
   flat timing             setup +0.299 ns (func slow), +2.699 ns (func fast); pass
                           hold +0.267 ns (func slow), +0.091 ns (func fast),
                           +0.074 ns (shift slow), +0.078 ns (shift fast)
   clk_core insertion      3.364 ns                                            pass
   port clocks             adc_clk 1.854 ns; spread ADC 0.205 ns, event        pass
                           0.264 ns, APB 0.182 ns
   scheduled offsets       lane 0.840 ns (5 listed), top 0.952 ns (45 listed)  pass
   hold buffers            lane 0.87%, top 0.83%                               pass
   scan chain clocks       lane 0.079 ns slow, 0.045 ns fast; top 0.234 ns     pass
                           slow, 0.074 ns fast
   outline                 lane 51.5% at the floorplan; aspect 2.002, channels pass
                           59.64 um
   IR drop                 lane 0.27% VDD, 0.16% VSS; top 0.36%, 0.20%         pass
   scan shift              8 chains at each level, longest 543 and 2,618 flops pass
   four-state after reset  both levels, RTL and routed netlists                pass
   ======================= =================================================== ======

Clock arrival
=============

Insertion, spread and offsets all use the arrival of the clock's rising edge at a register or macro
clock pin. It is counted from the clock's port, propagated through the built tree, at the slow corner
with the 5% derates of the committed constraints. Insertion takes the late arrival, a spread takes the
latest late arrival less the earliest early one, and an offset takes the midpoint of the two.

Before the tree is built, one clock net drives hundreds of pins and a propagated arrival means
nothing. A built tree keeps to the kit's fanout limit of 8, so a check fails with "no clock tree yet"
when any clock net that it looks at drives more than 16 pins.

Flat timing
===========

The top's netlist is linked with the lane's netlist under ``u_lane0`` to ``u_lane3``, and each level's
SPEF is read, the lane's once for each instance with ``read_spef -path``. By default these are the
final netlists and the extraction of each level's sign-off run (``build/signoff/LEVEL/layout/final.v``
and ``parasitics/CORNER*.spef``). ``TOP_RUN`` names another sign-off run of the top: ``make signoff``
at the release grade sets it to ``borage_ppu-eco``, since the layout after the hold ECO is that grade's
revision A, and ``make revb-checks`` reads revision B's run. On the release grade's layout before the
ECO, flat hold in mode shift at the slow corner reads -0.011 ns, from ``apb_wdata[23]`` into its
holding register, which the ECO's delay cell repairs. The check fails when any driver with a load lacks parasitics. Outputs
that drive nothing, such as the SRAMs' unused read ports, have none to extract and are counted apart. Clocks are
propagated, and the top's constraints of the mode are read as committed. The lane's constraints are
then read again inside each lane instance for their exceptions alone, since clocks, derates and
drivers come from the top. An exception that names only the lane's own ports has nothing to point at
in the flat netlist, and it is dropped rather than read as a blanket one.

Each session takes one mode and one corner, and ``make check-flat-timing`` runs modes func and shift
at the slow and fast corners. Setup and hold must both be met in all four. The worst paths of each run
go to ``build/checks/flat_timing/MODE_CORNER.rpt``.

The bad input in ``tests/cases/checks_flat_timing`` has four small lanes on a 0.6 ns clock. Its path
from the top into each lane misses setup by 0.062 ns, while the lane's own false path around a delay
cell holds in the flat netlist and its exception on a port is dropped. Note that the top's constraints
place their port budgets at the mean arrival of all registers in the flat session, where sign-off
takes the top's registers alone. The fast corner uses the kit's SRAM view at -55 C.

Clock insertion
===============

The check takes every flop, latch and macro clock pin on clk_core across both levels, the SRAMs'
early pins included, and reports the latest arrival with the ten latest pins. The limit of 5.0 ns
is the specification's, in *Timing budgets*, section Clock insertion and offsets. With ``SCOPE=level``
the same script measures one level from its own clock pin (``make check-lane-clocks`` for the lane),
which helps before the top has its trunk but says nothing about the limit.

On the placed lane, which has no tree yet, the check fails with "clk_core has no clock tree yet". The
bad layout in ``tests/cases/checks_clocks`` has eight delay cells ahead of its flops and fails at 6.6 ns.
Clock gates' own clock pins are not counted.

Port clocks
===========

Port registers are found by tracing from the ports. The ADC's are the first registers on adc_clk that
``adc_data0`` to ``adc_data3`` and each lane's ``adc_ts_mark`` pin reach, and exactly 60 must be found
(14 data bits and the mark in each lane). Their latest arrival is held to 3.0 ns and their spread to
0.5 ns, as *Timing budgets*, section ADC bus, gives. The event stream's port registers are those that
drive ``evt_data`` and ``evt_valid`` and those that capture ``evt_ready`` on ro_clk. The APB's are the
first and last registers on pclk at its ports. Both are held to a spread of 0.5 ns, the skew target of
*Borage-PPU requirements* for every asynchronous interface.

Sign-off holds each level's registers on port paths near their mean arrival, which is a different
measure and never sees the four lanes together. In the bad layout the mark register's clock passes two delay
cells, so the ADC registers spread over 1.28 ns. The control strobes and the lanes' pins on clk_core
are timed from the mean arrival and are not asynchronous, so they are left out, as are the scan ports.

Scheduled offsets
=================

The check runs on each level alone in mode func, on the latest layout and with the sign-off run's SPEF
once the level is routed. For every clock the nominal arrival is the mean of the level's flops and
latches. Every register and macro clock pin then has an offset from it, which must stay within 1.2 ns
(*Borage-PPU specification*, section Clock trees and offsets). Macro pins are not part of the mean, and
at the top the lanes' clock pins are left out, because a lane's own tree lies behind them.

``make check-offsets`` writes a short listing of each level to ``build/LEVEL/offsets.txt``, with each
clock's nominal arrival and every pin more than 0.2 ns from it. The late flop of the bad layout sits
1.69 ns after the nominal arrival and fails.

The offset listing of the hand-off, *Borage-PPU clock offset listing*, is generated by ``make
doc/offsets.rst``. The check then runs four times, on each level at the slow corner and again at the
fast corner, with sign-off's extraction of that corner, and writes its results to
``build/checks/offsets/LEVEL_CORNER.tsv``. Pins are grouped by clock and kind: the SRAM clock pins by
cell and port, and the registers, which at the top are split by the trunk tap that drives their tree.
The pins listed are those more than 0.2 ns from the nominal arrival at the slow corner, where the offsets
are defined. For each one the run of each corner finds the setup and hold paths with the least slack
that start or end at the register, or at the SRAM's own port, and the listing shows the worse of the
two. At the top the lanes' registers are shown as the lane pin's arrival plus the lane's nominal
arrival, which is what the top's taps are delayed to match. The fast corner's runs are held to the same
1.2 ns. ``tests/cases`` has no bad input for the listing itself, which refuses runs that are missing or
read different layouts at the two corners. ``make check-faults`` leaves out the top's fast corner run,
and the listing must fail with "borage_ppu has no fast corner".

Hold buffers
============

The router's timing repair names each buffer that it adds for hold ``holdN``. On the placed lane it
added two of them (``hold3697`` and ``hold3698``) during setup repair. Any delay cell that the flow
places for hold by other means must be named in ``build/LEVEL/hold_cells.txt``, one a line, and a
listed cell that is missing from the layout fails the check. Their area is divided by the standard-cell
area of the level, which is every instance other than blocks, fill, decap and antenna cells, and must
stay under 10% (*Timing budgets*, section Hold buffers). The top counts its own cells only.

``tests/cases/checks_hold_buffers`` holds three flops, three repair buffers and one listed delay cell,
and fails at 29.8%. Cells that the repair resized for hold instead of adding are not counted.

Scan chain clocks
=================

In mode shift every flop runs on test_clk, and a flop whose clock arrives well after that of the flop
ahead of it in its chain can take the new bit on the same edge. Within a domain each segment must
therefore run from late to early arrival, or have a lock-up latch ahead of any flop clocked more than
0.3 ns after the flop that launches into it (*Borage-PPU specification*, Test).

The check walks each chain of a level back from its ``scan_out`` pin. It follows the scan input of
each flop and the D pin of each lock-up latch through buffers, delay cells and inverters to the
element that drives it, and compares the clock arrival at the two. Each arrival is the midpoint of
early and late, as for an offset, so the derates on the shared part of the tree are not counted. The
constraints are those of mode shift, and each level is checked at the slow and the fast corner, with
sign-off's extraction of that corner once the level is routed. The number of flops found on each
chain must equal its length in ``build/LEVEL/scan_chains.txt``.

A link launched by a lock-up latch is not held to the limit, because the latch passes its bit half a
period after the rising edge. This also covers the first link of every chain, which the lock-up
latch at the scan output of the level or lane ahead launches, and the lane's chains must therefore
leave through such a latch. Hold on these links, with their data delay, is left to sign-off's hold
check in mode shift.

.. table:: Routed levels (commit 20da309, sign-off extraction)

   ========== ====== ================ ========== =========== ======
   level      corner latest link (ns) flop links latch links result
   ========== ====== ================ ========== =========== ======
   ppu_lane   slow   0.104            4,342      9           pass
   ppu_lane   fast   0.081            4,342      9           pass
   borage_ppu slow   0.546            3,562      5           fail
   borage_ppu fast   0.351            3,562      5           fail
   ========== ====== ================ ========== =========== ======

At the top the chains keep to one clk_core trunk tap, with a lock-up latch at each change of tap, so
no link crosses from a tap to a later one. The 12 links that fail at the slow corner, and the 9 at
the fast one, lie inside one tap, in ``u_counters`` and ``u_apb.u_core``. The tree stage balances
each tap to 0.15 ns on its placement estimates, but after routing some long tree nets arrive later
than estimated: ``clkbuf_5_4_0_core_tap_north_x`` drives 0.46 pF, and the branch below it reads
0.6 ns later than at the tree stage. Hold in mode shift is met on every link, in sign-off and flat.
On the layouts of ``top_signoff_5`` both levels pass, and the top's latest link, 0.234 ns at the
slow corner, again lies in ``u_counters``, into a snapshot register on chain 2.

``tests/cases/checks_chain_clocks/late_flop.tcl`` copies the routed lane and puts two delay cells and
a buffer ahead of the clock pin of flop 100 of chain 3. At the slow corner that flop is then clocked
1.25 ns after flop 99 and the check fails on the link.

Outline
=======

The lane's starting utilization is the area of its cells and macros over its core in the floorplan's
database (``build/ppu_lane/2_floorplan.odb``), before scan, the tree and repairs add cells. It must be
52% within one point (*Borage-PPU specification*, section Sizes). At the top the die must be twice as
tall as wide within 1%, and ``u_lane0`` to ``u_lane3`` must start at the west margin's edge, 40 um in,
in one orientation and in order from the north, with channels of more than 0 and at most 60 um between
them.

In ``tests/cases/checks_outline`` a lane at 5.4% fails, and a top of 300 x 400 um with an 80 um channel
and a mirrored lane fails three times. The floorplan check in continuous integration holds the rest of
the floorplan (pin sides, keep-outs, macro orientation), so it is not repeated here.

IR drop
=======

Each rail of each level is analyzed at the typical corner, 1.2 V, where 1.5% is 18 mV (*Timing
budgets*, section IR drop). The voltage sources sit where the level's own TopMetal1 straps cross the
chip's TopMetal2 straps, taken as a VDD and VSS pair every 200 um as that section states. Where the
block lies under them is not known yet, so each rail is solved for eight positions of the chip's
straps, 25 um apart, and the worst counts. A source is as wide as the strap it sits on. The drop is the
supply less the lowest voltage at a VDD pin, or the highest voltage at a VSS pin.

Power comes from the workload where the sign-off run has left it (``build/signoff/LEVEL/power/instances.tsv``).
Otherwise it is estimated by the timer with every input switching 0.2 times a clk_core cycle, and the
check says which one it used. At the top each lane is added with the power of the lane's own run, so
the lane must be checked first. Without a tree the estimate puts the whole clock load on the clock's
root cell, so the check also needs a tree.

The bad input gives history SRAM 0 of the lane a power of 2 W. On the placed lane with a stock tree
built by ``tests/cases/checks_ir_drop/tree.tcl`` it drops 10.9% of VDD. The resistance of the chip's
straps and bumps, the SRAMs' own grids and current density are left out.

Spare cells
===========

The flow places groups of spare cells at both levels after the first timing-driven placement, on a
grid over the lane's core and over the top's strip east of the lanes and band south of them. A group
``spare_gNN`` holds the cells of the level's ``spare_mix`` setting, named ``spare_gNN_KIND_K`` with K
counted from 0. ``spares.tcl`` finds the groups in a level's layout and checks each against the mix.
A group that lacks a cell, or holds an extra one, one of an unknown kind or one of another master,
is incomplete and fails.

A spare cell is unused while it keeps the connections that the flow gave it. The inputs of the
gates and the flop's D are on the group's own tie-low nets, the flop's RESET_B is on its tie-high
net, and every output is open. Each tie cell drives a net named after it (``spare_g00_tielo_0_out``)
that reaches no pin outside its group. The flop's CLK is on clk_core, either on the port net, as
at placement, or on a net that a chain of buffers or inverters drives from it, as after the tree
stage. Any other connection makes the cell used, and the check lists it with its pins and nets.
Used cells are counted (``LEVEL_spare_cells_used``, ``LEVEL_spare_groups_untouched``) but do not
fail the check.

The spare area is given as a share of the standard-cell area, counted as for the hold buffers with
tap cells left out as well. ``LEVEL_logic_area_um2`` is the standard-cell area without the spares,
so that figures of placed logic can be quoted without them.

A group's place is the mean of its cells' centres. Every placed standard cell in the gridded area,
other than the spares, must have its centre within 150 um of the place of a complete group, the
limit of the spare-cell plan in *Borage-PPU specification*. At the top the lane channels and the
west and north margins lie outside the plan, so the furthest cell of the whole top is reported
apart, without a limit (``borage_ppu_spare_worst_distance_all_um``).

At the top the check also reads REVISION from the revision cells. Each of its eight bits has a
tie-low cell ``u_revision.g_bit[i].u_low`` and a tie-high cell ``u_revision.g_bit[i].u_high``, and
the bit takes the value of the cell whose net has load pins. Revision A loads every tie-low net and
reads 0. A metal change that moves bit 0's loads onto its tie-high net reads 1. A missing revision
cell, or a bit with loads on both of its nets or on neither, fails the check.

``tests/cases/checks_spares/drop_group.tcl`` copies the placed lane without the group nearest the
middle of its core (``spare_g12``, 16 cells and their 4 tie nets). A cell beside the missing group
is then 189.3 um from the nearest complete one, and the check fails.

Hand-off views
==============

``make handoff`` writes the views of the top into ``build/handoff`` and runs two checks on them on
the way. Neither has a limit of its own: each fails when a view does not match the layout it was
written from.

The GDS check (``handoff_gds.py``, in KLayout) reads the top's merged GDS and the routed DEFs of both
levels. Every block and SRAM that a DEF places must be in the GDS at the same place, found by the
outline on layer 189/4, and every cell that a level places must hold shapes. It then counts the
lanes and SRAMs under the top, 4 and 14.

The constraints check (``handoff_sdc.tcl``) reads the hand-off SDC of a mode in a fresh session with
the top's routed netlist, the lane's timing views and the flow's extraction, at the slow and fast
corners together. It records the worst and total slack of setup and hold at each corner and the slack
at every port, once with the project's constraints and once with the hand-off file, and fails on
any figure that differs by more than 1 ps or is timed in one session only. The hand-off file rounds
every value to 0.1 ps.

``make handoff-compare`` times every port of the top on the timing model (``handoff_model.tcl``), on
the routed netlists of both levels with their extraction, and on the top's netlist with the lanes'
timing models, at the slow and fast corners. All three take the same constraints: the port budgets of
mode func counted from the clock at the pin, derates, drivers and loads, and no exceptions. The table
in ``build/handoff/compare/table.rst`` gives each interface's worst slack on both and the largest
difference at one port. It fails only when it cannot measure, for example when an interface has no
port timed on both.

``make handoff-faults`` runs both checks on bad inputs. ``tests/cases/handoff/drop_sram.py`` writes a
copy of the top's GDS whose lane has lost history SRAM 1, and the constraints check gets a copy of the
hand-off SDC with every ``-reference_pin`` taken out, so that APB, the strobes and the scan and reset
pins count from the clock pins. Hold at the slow corner then reads -1.44 ns against +0.17 ns.

Bad inputs
==========

.. table:: Bad inputs and the failures they must give

   ============================== =============== ==================================================
   input in tests/cases           check           failure
   ============================== =============== ==================================================
   checks_flat_timing             flat timing     setup slack -0.062 ns into each lane
   checks_clocks                  insertion       clk_core insertion 6.6 ns
   checks_clocks                  port clocks     ADC registers spread over 1.28 ns
   checks_clocks                  offsets         late flop 1.69 ns from the nominal arrival
   checks_hold_buffers            hold buffers    29.8% of the standard-cell area
   checks_chain_clocks            chain clocks    flop 100 of chain 3 clocked 1.25 ns late
   checks_outline                 outline         lane at 5.4%, an 80 um channel
   (placed lane, no tree)         insertion       clk_core has no clock tree yet
   checks_ir_drop                 IR drop         VDD drops 10.9%
   checks_spares                  spare cells     a cell 189.3 um from the nearest complete group
   handoff                        hand-off GDS    history SRAM 1 of the lane is not in the GDS
   (hand-off SDC, no reference)   hand-off SDC    hold at the slow corner -1.436 ns, not +0.172 ns
   (top's fast corner run left    offset listing  borage_ppu has no fast corner
   out)
   ============================== =============== ==================================================

The SPEF files of ``checks_flat_timing`` are written by ``spef.py`` beside them.
