Top ECO: hold margin and a scan link repeater
=============================================

This was the first run of the ECO stage, on the frozen routed top of commit 20da309 (the layout of
``top_signoff_2``), with the change file of commit f526a3d. Its repairs read the extraction of the
whole sign-off run of that layout. The run was made in a copy of the build and is not the top's
release layout.

Sign-off had two thin places on that layout. The worst setup path of mode func at the slow corner
was the scan link of chain 4 from lane 2 to lane 3, launched by the lane's output lock-up latch on the
falling edge. Its repeater at the top was a small buffer on a long wire::

     2  305.5495    0.9696    2.7539    8.3289 ^ u_lane2/scan_out[4] (ppu_lane)
     1  180.5631    0.5835    0.9034    9.2322 ^ load_slew17994/X (sg13g2_buf_2)
                    0.6221    0.1223    9.3545 ^ u_lane3/scan_in[4] (ppu_lane)
                                        0.4708   slack (MET)

Hold at the fast corner was smallest into the event SRAMs' data pins (0.112 ns on
``u_event_buffer.u_sram_low.u_macro/A_DIN[7]``), whose clock comes 0.19 ns early there. The change
file sizes that repeater up to sg13g2_buf_8 and asks for a hold margin of 0.15 ns in both modes at
both corners. The stage times each scene on its own corner's wires. A first try read hold at the slow
corner on the fast corner's wires, as the other stages do, and its repair added 589 cells where 311
were enough.

``make eco`` took 37 s with 4 threads, of which the incremental global route and the detailed route
took 8 s and the GDS about 10 s. The hold repair added 311 hold buffers, 59 cells ended with
another size (the repeater among them), and the stage routed 721 nets again with no router
violation. Sign-off's frozen check found ports, pins, outline, clock tree and logic unchanged, and
counted 1,575 nets rerouted, because the router also moved wires of neighbouring nets.

.. table:: Top before and after the ECO (sign-off extraction, 5% OCV)

   ================================= ================ ================ =======================
   figure                            frozen top       after the ECO    run
   ================================= ================ ================ =======================
   setup WNS, func slow              +0.471 ns        +0.519 ns        ``--only slack``
   scan link into u_lane3/scan_in[4] +0.469 ns        +1.276 ns        same extraction
   hold WNS, func and shift fast     +0.112 ns        +0.165 ns        ``--only slack``
   hold WNS, func and shift slow     +0.267 ns        +0.477 ns        ``--only slack``
   slew, capacitance, fanout         19 of 19 items   19 of 19 items   ``--only electrical``
   placed cells                      27,044           27,356           ``--only placement``
   standard-cell area                453,021 um2      456,062 um2      ``--only placement``
   hold buffers (own check)          3.77%            4.40%            hold_buffers.tcl
   router violations                 0                0                stage and ``routing``
   antenna                           0 nets           0 nets           ``--only antenna``
   DRC deck, 862 rules               0                0                ``--only drc``
   ================================= ================ ================ =======================

The setup WNS is now the reset into lane 0, ``u_reset.u_core_sync.stage[1]`` to ``u_lane0/rst_core_n``,
which read +0.521 ns before. The worst hold path is a synchronizer of the event buffer's read pointer
(``u_read_pointer_sync.stage[0][1]`` to ``stage[1][1]``), at +0.165 ns. The slack of the scan link
was read in a session of our own with sign-off's Liberty, DEF and SPEF, which gives +0.469 ns on the
frozen top where sign-off reports +0.471 ns.

The flow's own timer read +0.253 ns of setup on the frozen top where sign-off reads +0.471 ns, with
the same wires. The flow reads the kit's cell Liberty (revision 0.1.4) and sign-off the platform's
copy (revision 0.1.3), and on ``u_apb.u_core.idle_q[3]`` to ``rdata[14]`` that alone gives +0.253 ns
against +0.544 ns. Setup repairs in the flow are therefore about 0.25 ns more cautious than sign-off
needs. Hold read within 0.02 ns of sign-off.

The DRC run took 26 minutes with 4 cores and checked the lane and the SRAMs as black boxes, as the
whole runs do. Not run: a whole sign-off run of the ECO, and with it LVS, IR drop, power, gate-level
simulation and the equivalence checks of ``9_eco.v``. Flat timing and the other own checks were not
run on the ECO either.
