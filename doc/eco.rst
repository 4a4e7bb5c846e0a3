===================
Engineering changes
===================

Once the top is routed and signed off, its database ``build/borage_ppu/final.odb`` is frozen. A late
fix is then made as an engineering change (ECO) on that database, and never by a new run of the flow,
because a new placement and route would move everything and call for a complete sign-off again. The
RTL, the testbench, the constraints and the scripts of the flow's stages stay as they are, so
``make`` still rebuilds the frozen database exactly. The ECO stage reads that database, applies the
edits of a change file, routes only what changed, and writes ``build/borage_ppu/9_eco.odb`` beside
it. Every earlier stage keeps its own database.

Running an ECO
==============

The edits stand in ``eco/borage_ppu.eco``. The stage and its checks run with

.. code-block:: sh

   make eco            # 9_eco.odb, .def, .v, .spef and .gds of the top
   make eco-check      # sign-off of the ECO, slack and electrical only

``make eco-check`` runs the checks in ``ECO_CHECKS`` (``slack,electrical`` by default) on the ECO's
own sign-off configuration, into ``build/eco/signoff_CHECKS``. ``make eco-signoff`` runs that
configuration whole, which is the run that an ECO needs before it is released.

``make signoff`` at the release grade includes the ECO: after the top's whole sign-off it clears
``build/eco``, builds the ECO on the routed top with the extraction that run wrote, and runs ``make
eco-signoff`` with the same ``SIGNOFF_FLAGS``, so the target rebuilds every level to GDS with its
ECO and signs each off. The 125 MHz grade has no ECO. The release 1.2 run is ``top_eco_3``.

On the build that make wrote, ``make eco`` runs the ECO stage and its GDS alone. A new checkout
beside a kept build is another matter. The lane's timing views now follow the content of the routed
lane through a sum file, but the lane's GDS and its view constraints still follow the dates of
``flow/gds.py`` and the lane's constraints, so a checkout makes them look stale. Make then streams the
GDS again, which gives the same bytes since the stream has no timestamps, and writes the top's GDS
again. For the run of ``top_eco_2``, made before these changes, the sum files were brought up to
date, the plan read with ``make -n`` and every sum file marked old (``-o``), and ``-o`` passed for the
lane's four views, its view constraints and its GDS once those inputs were seen unchanged.

The repairs of an ECO read sign-off's extraction of the frozen top, ``build/signoff/borage_ppu/
parasitics``, so that they see the slack that sign-off reports. The stage refuses it unless the
``report.json`` beside it records the frozen DEF with its current SHA-256, since wires of another
layout would land on the wrong nets. With ``ECO_PARASITICS=`` (empty) the stage extracts the frozen
database itself, with the flow's RC rules.

Each timing scene of the stage takes the wires of its own corner for setup and hold alike, as
sign-off does. The flow's earlier stages time hold at the slow corner on the fast corner's wires,
which reads it about 0.2 ns short there. A hold margin asked for in an ECO would then pad hundreds
of paths that sign-off finds met.

Change file
===========

The change file lists one edit a line, and the edits are applied in the order given. Words are
separated by blanks, and ``#`` starts a comment. Instance, pin and net names are written as in the
database (``u_counters.count[426]$_DFF_PP0_/D``), with no escapes. A name that does not exist, an
unknown edit or a wrong number of words stops the stage.

.. table:: Edits of a change file

   ========== ============================== ==========================================================
   edit       words after it                 effect
   ========== ============================== ==========================================================
   size       instance cell                  gives the instance another cell with the same pins
   buffer     cell name pin ...              puts a new cell (a buffer or delay cell) ahead of input
                                             pins of one net, beside them, with its output net
                                             ``name_net``
   repair     ``setup`` or ``hold``, margin  repairs every path under the margin (ns) in both modes
                                             at both corners, with sizes, buffers and hold cells
   repair     ``design``                     repairs slew, load and fanout with the level's margins
   net        name                           makes a new net
   add        instance cell neighbour        makes a new instance beside another one
   connect    instance/pin net               joins an unconnected pin to a net
   disconnect instance/pin                   takes a pin off its net
   remove     instance                       deletes an instance
   ========== ============================== ==========================================================

For example, a delay cell ahead of a synchronizer's second stage and a larger repeater on a scan
link between two lanes are written

.. code-block:: text

   buffer sg13g2_dlygate4sd1_1 eco_hold_sync u_event_buffer.u_read_pointer_sync.stage[1][1]$_DFF_PP0_/D
   size load_slew17994 sg13g2_buf_8

The stage then goes on by itself. Fill is taken out before the edits and put back after them. While
the legalizer places new and resized cells, every other cell is locked, so nothing else moves. Each
net whose pins changed, or whose cells moved or changed size, loses its wires, and the incremental
global route and the detailed route wire those nets again. The stage fails when the detailed route
leaves a violation. It writes the list of added, removed, resized and moved cells and of the nets it
routed again to ``build/borage_ppu/9_eco_changes.txt``, and the slack of each scene before and after
to ``9_eco_start_report.txt`` and ``9_eco_report.txt``. Note that the router also moves wires of
neighbouring nets, so sign-off counts more rerouted nets than the stage does.

``make check-faults`` runs the stage on two bad inputs in ``tests/cases/eco``. A change file that
sizes an instance the top does not have must stop it with "no instance", and a sign-off run whose
``report.json`` gives the frozen DEF another SHA-256 must stop it before its wires are read.

Functional changes
==================

A functional ECO changes the RTL or the testbench through a patch in ``eco/``, in the form that
``git diff`` writes, applied with ``patch -p1`` from the project's root. Make copies ``rtl/`` and
``tb/`` to ``build/eco/src``, applies every ``eco/*.patch`` to the copy in name order, and writes
``build/eco/design.json``, the design description with its RTL and testbench paths pointed at the
copy. When a patch touches the RTL, the copy is synthesized into ``build/eco/1_synth.v``, and
otherwise the frozen synthesis is copied there, since timing edits change no function. No tool
computes the netlist edits from the RTL. They go into the change file with ``net``, ``add``,
``connect``, ``disconnect`` and ``remove``, taking the changed logic from the new synthesis.

Sign-off then compares the ECO's netlist with the new synthesis (check ``equiv``) and with the patched
RTL (check ``rtl``), and runs the patched testbench.

A metal-only change edits no cell. It rewires existing cells with ``connect`` and ``disconnect`` only,
and its frozen table adds ``base_layers`` to the kept items, so that every cell must stay where it
was. Such a change uses the spare cells that revision A placed in both levels (`Metal-only
changes`_).

Sign-off of an ECO
==================

``signoff/borage_ppu.eco.toml`` is the ECO's own sign-off configuration. It includes the same limits,
power sources and common settings as the top's configuration, so every bar is the same. It reads
``build/eco/design.json``, ``build/eco/1_synth.v`` and the ECO's DEF and GDS. Its ``[frozen]`` table
names the frozen DEF as the start and keeps the ports, pin shapes and order, outline, clock tree and
logic. Under logic only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may differ,
which covers a timing ECO. A functional ECO takes ``logic`` out of the list and names its new cells
under ``except``, with the reason. The check ``frozen`` also reports how many cells were added,
removed, resized and moved and how many nets were routed again.

The stage has been signed off whole once, on the release layout of the top. With the change file
of commit c14513e (``repair hold 0.15``), the whole run of this configuration said SIGNOFF PASS with
30 checks passing, ``frozen``, ``drc`` and ``lvs`` among them (run ``top_eco_2``). The repair added
496 hold buffers and took the top's worst hold at the fast corner from +0.120 ns to +0.163 ns, for
3 ps of setup at the slow corner. Timed flat, hold stays at +0.077 ns inside the lanes, which an ECO
of the top cannot reach. The first run, ``top_eco_1``, was made on a layout from before closure and
checked slack, electrical, placement, antenna and DRC only.

The lane has no ECO stage of its own yet. A change inside ``ppu_lane`` would also need new lane views
and the lane's GDS at the top.


Metal-only changes
==================

From revision A on, both levels hold spare-cell groups, and the top holds the REVISION cells
(*Borage-PPU specification*, Spare cells). A fix found after the masks are made is then made in
metal alone, on the revision's final layout. Revision B is the first such change. It makes
STATUS[11] a sticky flag of events dropped at the buffer and sets REVISION to 1 (*Borage-PPU
interface*, Revision B).

.. code-block:: sh

   make revb                   # build/borage_ppu/10_revb.def, .odb, .v, .spef and .gds
   make revb-signoff           # its whole sign-off, signoff/borage_ppu.revb.toml
   make GRADE=g125 revb        # the same change on the faster grade

The change starts from the release grade's layout after its hold ECO (``9_eco``) and from the
faster grade's routed top (``final``). ``flow/revision_b.py`` writes its change file from that
layout. The logic of the fix is a fixed list of gates on named register pins, and the layout decides
which spare cell takes each gate: the nearest group, to the gate's inputs or to a named place, with a
free cell that can do the gate's function. An AOI21 serves as a NAND2 with B1 left low, an OAI21 as
a NOR2 with B1 taken high, and an XOR2 as an inverter. Where a signal is also carried by buffers or
inverter pairs, the gate reads the copy nearest to it that has room under the fanout limit of 8, and
a copy with wires on Metal5 or above only where it is 100 um nearer than any other.

The fix has three parts:

* **Drops.** DROPPED's ten increment bits are ORed in pairs where copies of the two come nearest,
  with half of that point's distance from the counters' adders added, since every bit's copies meet
  there. The OR then stays in one or two groups even where the placer has moved some of the
  increment registers nearly 2 mm from the rest. It is registered in a spare flop and carried
  along the east strip through the groups' buffers, no more than 550 um apart, to the flag. A spare gate whose load
  lies more than 450 um away reaches it through the groups' buffers as well, the first beside the
  gate: an x1 NOR2 over 617 um gave a 2.97 ns edge at the slow corner, against 2.51 ns.
* **Flag.** A spare flop beside the PERIOD write strobe holds the flag: set by a registered drop,
  cleared by the strobe and by the core reset.
* **Read.** Bit 11 of the read data register loads the read multiplexer's output through the
  register's hold gate. During a STATUS read with the flag set, one input of the multiplexer's last
  gates is held at 0 by a spare MUX2 whose other input is its own tie-low, which sets the bit. The
  input is one with slack to spare (+3.47 ns at g115, +2.91 ns at g125 in revision A), named for each
  grade's netlist in the script, since the two grades' netlists differ. The condition (address word
  0x01 of the global region, no write, ``state[1]`` low, flag set) is an AND of decoder nets that
  the multiplexer already has, five gates in one or two groups near the APB core, and reaches the
  MUX2 through buffers. The term for address bits 8 to 11 comes from a strong inverter, because the
  multiplexer's nets that read them have only about 0.5 ns to spare, and the change's load on an
  x1 gate among them slowed every read path through it by 0.6 ns. Holding the input low matters only in a cycle that loads the register, and
  for a STATUS read that is the cycle in state EXECUTE, which ``state[1]`` low tells from the
  load in TEMPLATE_WAIT.

The first build put the flag's read logic in series with bit 11's own multiplexer output, whose
path had 0.79 ns to spare, and tapped ``state[1]`` on a weak flop 1 mm away: it missed setup by 1.5
and 2.5 ns (``top_revb_1``, ``top_revb_g125_2``), and two gates of the drop OR, placed by the
registers' spread, drove wires over the slew limit. The second build of the condition, ten address
bits decoded from their registers in spare gates across three groups, still missed by 0.94 and 2.04
ns on the hops between groups (1.0 to 1.7 ns each on x1 gates). The decoder nets and the single
group took the condition to +0.50 and +0.49 ns in the flow's timer. When the 125 MHz top was laid
out again, its multiplexer input and decoder nets were found again in the new netlist, by the
function of each net of ``command_addr[11:2]`` and the slack of each input of the multiplexer's last
gates (``runs/revision_b_3.rst``); the two grades' netlists differ, and so would a next layout's.

``flow/metal_eco.tcl`` applies the change file. It takes ``net``, ``connect`` and ``disconnect``
only, lifts the dont_touch mark of a spare or revision cell for its own edit and puts it back, and
stops if any cell's master, place or orientation changed. A net that only gained pins keeps its
wires, and every other net whose pins changed loses them. The new and rewired nets are routed on
Metal1 to Metal4, nets with wires on Metal5 and above are routed first and give way last, and every
other net keeps below Metal5. The stage then compares every shape on Metal5, TopMetal1, TopMetal2
and the vias to them with the start, stops if a shape of ``metal_eco_kept_layers`` (TopMetal2 and
TopVia2) moved, and counts the others.

The RTL and testbench of the change are the patches ``eco/revision_b_rtl.patch`` and
``eco/revision_b_tb.patch``. Make applies them to a copy in ``build/revision_b/src`` and synthesizes
that copy into ``build/revision_b/1_synth.v``, which sign-off compares with the changed netlist.
The change's ``[frozen]`` table keeps ``base_layers`` (the same cells in the same places, fill
too) with the ports, pins, outline and clock tree, and lists TopVia2 and TopMetal2 under ``layers``.

Metal5 and TopMetal1 are not held. Three ways of routing the change were tried on the 125 MHz
layout. Routed in place with only its own nets kept below Metal5, the router moved 4,731 shapes of
other nets on Metal5 and TopMetal1 and added 6,399. Routed in a copy of the layout in which every
net with wires on those layers was special wiring, which the router cannot move, it left 24 to 56
violations around the spare cells' pins, whose clean-up in the whole layout moved several hundred
to 2,000 shapes. Routed in place with those nets routed first and giving way last, it moved the
fewest: 509 shapes removed and 670 added at g115, 332 and 412 at g125, of about 140,000, with the
first version of the change; with the change of ``revision_b_2``, which taps fewer and nearer nets,
198 and 352 at g115 and, on the 125 MHz top's new layout, 25 and 72. On the layouts with the
command queue the figures are 134 and 314 at g115 and 7,420 and 8,419 at g125, where the change's
drops and condition stand in seven groups along the strip. The router has no way to hold a net's
wires fixed while it routes beside them. The item stands in the pending list.

Revision B signed off
---------------------

.. table:: Revision B at each grade

   ===================================== ============================== ==============================
   figure                                g115 (on the ECO layout)       g125 (on the routed top)
   ===================================== ============================== ==============================
   gates of the change, groups           22 in 4 groups                 24 in 7 groups
   spare cells used (spare report)       25                             27
   spare groups left whole               25 of 29                       22 of 29
   edits, nets routed by the stage       136, 57                        144, 63
   nets rerouted (sign-off's count)      229                            1,734
   upper shapes removed / added          134 / 314 of 131,803           7,420 / 8,419 of 150,416
   setup / hold, whole top               +0.389 / +0.145 ns             +0.499 / +0.083 ns
   whole run with ``--record``           ``make_signoff_18``            ``make_signoff_19``
   ===================================== ============================== ==============================

Both whole runs said SIGNOFF PASS, with ``frozen`` on ``base_layers``, ``equiv`` against the patched
synthesis, ``rtl``, the patched testbench and its mutants, every mode and corner, DRC, LVS and
antennas. ``make signoff`` builds and signs off revision B at each grade after revision A, and runs
the own checks that apply to a change of the top's metal on it (``make revb-checks``: flat timing
with the lanes, insertion, hold buffers, scan chain clocks, spare cells and scan shift).

The next metal-only change
--------------------------

A next fix starts from the layout that the masks were made from: revision B's ``10_revb`` of each
grade. It follows the same steps:

1. The fix as patches to ``rtl/`` and ``tb/`` in ``eco/``, applied after revision B's, with REVISION
   set to 2 (bit 1 moved to its tie-high cell and bit 0 back to its tie-low cell), and a testbench run
   that fails on revision B.
2. A change file of ``net``, ``connect`` and ``disconnect`` lines on spare and revision cells only,
   written by a script like ``flow/revision_b.py`` that names the design pins it reads and lets the
   layout choose the spare cells: the nearest free cell that can do each gate, inputs from the nearest
   copy of a signal, and buffers where a gate's load is more than 450 um away. ``make check-spares``
   on the revision B layout lists the cells still free in each group.
3. ``flow/metal_eco.tcl`` on that layout, a sign-off configuration like
   ``signoff/borage_ppu.revb.toml`` whose ``[frozen]`` start is revision B's DEF, a whole run with
   ``--record``, and the own checks of ``make revb-checks`` on the result.

Its limits are those of revision B: the router may move other nets' shapes on Metal5 and TopMetal1
(see above), the cells near the APB core and along the east strip are partly used, and a signal in
the lane channels or the margins is up to 1,735 um from a group.
