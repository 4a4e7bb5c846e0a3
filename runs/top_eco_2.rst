Top ECO: whole sign-off on the release layout
=============================================

The ECO stage had been signed off whole only on a layout from before closure (``top_eco_1``), so
this run took it once more, whole, on the release layout of the top (``top_signoff_4``, the layouts
that release 1.0 rebuilt bit for bit). The change file and the stage are those of commit c14513e,
whose change file holds one edit, ``repair hold 0.15``. Its repairs read the extraction of the
top's release sign-off run, whose ``report.json`` records the frozen DEF with its current SHA-256.
The run was made in a copy of the build.

``make eco`` took 33 s with 4 threads, 6 s of it in the router and about 10 s in the GDS. It
rebuilt ``9_eco.odb`` equal to an earlier build from the same inputs, DEF for DEF. Then
``signoff run signoff/borage_ppu.eco.toml -j 6 --record``, which is ``make eco-signoff``'s command
with the cores pinned, took 30 minutes and 6.7 GB::

    eco: 496 cells added, 0 removed, 84 resized, 10 moved, 1125 nets to route
    eco: 0 routing violations
    SIGNOFF PASS borage_ppu-eco: 30 passed; not applicable: lock, rebuilt, faults, record

All 496 new cells are hold buffers (430 sg13g2_buf_2, 5 sg13g2_buf_4 and 61 delay cells), and the
84 resized cells are hold buffers of the frozen repair. Sign-off's frozen check found the ports, pin
shapes and order, outline, clock tree and logic unchanged, and counted 1,949 nets rerouted, since the
router also moves wires of neighbouring nets. DRC ran all 862 rules of the deck with no marker.

.. table:: Worst slack by mode and corner (sign-off extraction, 5% OCV)

   ====== ======== ================== ================== ================== ==================
   mode   corner   setup, release     setup, ECO         hold, release      hold, ECO
   ====== ======== ================== ================== ================== ==================
   func   slow     +0.753             +0.750             +0.293             +0.474
   func   typical  +2.070             +2.070             +0.184             +0.280
   func   fast     +2.801             +2.801             +0.120             +0.163
   shift  slow     +10.691            +10.699            +0.293             +0.474
   shift  typical  +13.872            +13.876            +0.184             +0.279
   shift  fast     +15.616            +15.619            +0.120             +0.163
   ====== ======== ================== ================== ================== ==================

.. table:: Other figures, release top (top_signoff_4) and after the ECO

   ================================ ================ ================ ==========================
   figure                           release top      after the ECO    from
   ================================ ================ ================ ==========================
   event SRAM inputs, hold, fast    +0.120 ns        +0.188 ns        sign-off, ``slack``
   flat setup, func slow            +0.543 ns        +0.539 ns        own check, flat timing
   flat hold, both modes fast       +0.077 ns        +0.077 ns        own check, flat timing
   placed cells                     26,110           26,607           sign-off, ``placement``
   standard-cell area               441,166 um2      446,266 um2      sign-off, ``placement``
   hold buffers                     2.23%            3.33%            own check, hold buffers
   power, workload                  101.34 mW        101.34 mW        sign-off, ``power``
   static IR drop                   0.082%           0.082%           sign-off, ``ir``
   router violations, antennas      0, 0             0, 0             sign-off
   DRC markers, LVS                 0, pass          0, pass          sign-off
   ================================ ================ ================ ==========================

The change did what it asked for. The event SRAMs' data inputs, which bound the top's hold at the
fast corner, now read at least +0.188 ns, and the top's worst hold is a synchronizer of the event
buffer's read pointer (``u_read_pointer_sync.stage[0][8]`` to ``stage[1][8]``) at +0.163 ns. Setup
lost 3 ps, and the worst setup path is now ``u_strobes.run`` into ``u_counters.count[663]`` at
+0.750 ns. The chip sees no gain in hold, however. Timed flat, hold stays at +0.077 ns, on the path
inside each lane from the fit's write data into history SRAM 0, which an ECO of the top cannot
reach. The ECO costs 496 cells and 1.2% of the top's standard-cell area for margin that only the
top's own paths see.

Before the run, make's real plan was read with every sum file up to date and marked old (``-o``).
It would have rebuilt the lane's timing views, synthesized and placed the top again, and rerouted
it, because the worktree's checkout gave ``flow/abstract.tcl``, ``flow/parasitics.tcl``,
``flow/gds.py`` and ``constraints/ppu_lane.func.sdc`` dates newer than the kept build. The lane's
views and GDS depend on those files by date and not through a sum file. Their content has not
changed since the views were written (commits f293a87, fa311fe and ec3802e), so ``make eco`` ran
with ``-o`` on the lane's four views, its view constraints and its GDS, and nothing before the ECO
stage was rebuilt. A new checkout beside a kept build needs the same care until those rules get
sum files of their own.

Not applicable in this run: ``lock``, since the copy of the worktree has no lock beside it to
compare (the release run compared it), ``rebuilt``, since the ECO's configuration lists no hand-off
view, ``faults`` and ``record``, whose figures this run wrote to ``runs/signoff.csv``. DRC treats the
lane and the SRAMs as black boxes and does not check density, and LVS takes them as black boxes.
Of the own checks only flat timing and the hold-buffer share were run on the ECO. Insertion, port
skew, offsets, chain clocks, IR drop at the strap feeds, the scan shift and the four-state runs were
not, and no hand-off view was written from ``9_eco``.
