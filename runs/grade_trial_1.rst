Trial of the 125 MHz grade at global route, and the fixes that followed
=======================================================================

Both levels of the grade were placed and globally routed at 8.0 ns with the flow of commit 5b68216
(sign-off's Liberty already in the flow, wires per scene not yet), then routed, and their worst
paths sorted into classes with ``scripts/path_classes.tcl`` (``make GRADE=g125
build/g125/LEVEL/path_classes_STAGE.txt``). At global route the script estimated the wires from the
placement, which reads worse than the stage's own report on its global routes.

.. table:: Flow's worst slack at 8.0 ns, func at the slow corner (ns)

   ===================== ============== ================= ===================================
   stage                 lane           top               source
   ===================== ============== ================= ===================================
   after the tree        +0.704         +0.612            stage reports
   global route          +0.828         +0.242            stage reports (global-route wires)
   global route          +0.405         -0.337            path classes (placement estimate)
   routed                +0.533         +0.482            stage reports
   ===================== ============== ================= ===================================

Classes at global route
-----------------------

In the lane the worst class was the one-cycle product of the MAC columns, from a tap operand
register to a product register (+0.41 ns on the placement estimate), then the lane's pin paths
(+0.57 ns) and the clock-gate enables (+0.72 ns). The history SRAM loop, its reads and writes, the
four-product accumulate and the template reads did not appear among the worst 400 endpoints, and on
the routed lane they kept 1.4 ns or more (history read +1.61, write +2.32, accumulate +1.27 ns). No
class called for a change of SRAM placement, keep-outs, leads or RTL.

At the top the worst class on the placement estimate was the APB read multiplexer, from the decoded
address into ``u_apb.u_core.rdata`` (-0.34 ns), which gathers registers from the whole east strip.
The global routes and the route repair brought it to about +0.5 ns, the repair's margin, as for every
other class at the top. The pin paths between the top and the lanes and the core reset's recovery
into the counters followed at the same margin.

Fixes
-----

Each fix went into the flow for both grades.

1. The flow's timer was set on sign-off's (``flow_timer_1``): the same Liberty files, and each scene
   on its own corner's wires. Before it the flow read the lane's slow-corner setup 0.17 ns and its
   fast-corner hold up to 0.08 ns worse than sign-off.
2. Hold in the lane: with the timer matched, hold repaired only at the tree stage came out at
   +0.037 ns in sign-off for the grade's lane and +0.052 ns for the release grade's (``--only
   slack`` runs), from a template SRAM data pin in mode shift at the fast corner. The lane now repairs
   hold again on its routed wires with a margin of 0.1 ns, and both grades' lanes read +0.098 and
   +0.110 ns in their whole runs.
3. Slow edges at the lanes' pins: on the release grade's first routed top the worst path ran from the
   APB's template register into ``u_lane3/tpl_wdata[19]`` (+0.144 ns), with a 0.79 ns edge at the pin
   that the lane's model charged as 0.46 ns of setup time. 365 lane inputs had edges over 0.6 ns,
   while the lane is signed off with an sg13g2_buf_4 at each input. Route repair now buffers every lane
   input with an edge over 0.5 ns beside its pin (407 at g115, 431 at g125).
4. A second round of route repair where the routes of the first fell under its margin: the repair of
   that template net had read +0.47 ns, and its new route gave 0.3 ns back.

.. table:: Worst setup of the routed top in the flow's own report (ns)

   ======================================== ============== ==============
   flow                                     g115           g125
   ======================================== ============== ==============
   fixes 1 and 2                            +0.144         +0.480
   with fixes 3 and 4                       +0.375         +0.489
   sign-off, whole run                      +0.300         +0.318
   ======================================== ============== ==============

The clock schedule was recomputed for 8.0 ns and kept: the SRAM leads of 0.9 ns come from the SRAMs'
input hold, which does not depend on the period, and the routed lane's SRAM paths keep over 1.6 ns
(*Borage-PPU specification*, Timing budgets, Speed grade g125). The register offsets are those that
the taps and trees give; the largest is 0.88 ns at the top and 0.84 ns in the lane
(``doc/offsets_g125.rst``). No RTL change was needed, and the RTL stays frozen.

Not done: the trial judged global route on the flow's stage report and the placement estimate, and
no global-route run with the classes read on the global-route wires was kept.
