Release grade g115 on the new flow, whole sign-off of both levels
=================================================================

Both levels of the 115 MHz grade were rebuilt with the flow of commit c481c4c and run whole with
``--record``. The flow now times on sign-off's Liberty with each scene on its own wires
(``flow_timer_1``), repairs the lane's hold again on its routed wires, takes a second round of route
repair at the top where the first one's routes fell under its margin, buffers lane inputs that the
top reaches with an edge slower than 0.5 ns, and streams GDS without timestamps. The RTL, outline,
pins, SRAMs and grid are those of release 1.0.

::

    SIGNOFF PASS ppu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS borage_ppu: 31 passed; not applicable: frozen, faults, record

.. table:: Worst slack by mode and corner (sign-off extraction, 5% OCV), against release 1.0

   ====== ======= ================= ================= ================== =================
   mode   corner  lane setup (ns)   lane hold (ns)    top setup (ns)     top hold (ns)
   ====== ======= ================= ================= ================== =================
   func   slow    +0.702 (+0.624)   +0.330 (+0.255)   +0.300 (+0.753)    +0.267 (+0.293)
   func   typical +1.653 (+1.610)   +0.212 (+0.181)   +2.105 (+2.070)    +0.164 (+0.184)
   func   fast    +2.170 (+2.170)   +0.123 (+0.093)   +2.732 (+2.801)    +0.090 (+0.120)
   shift  slow    +0.710 (+0.952)   +0.299 (+0.255)   +11.918 (+10.691)  +0.267 (+0.293)
   shift  typical +1.015 (+1.174)   +0.192 (+0.159)   +14.548 (+13.872)  +0.164 (+0.184)
   shift  fast    +1.197 (+1.296)   +0.110 (+0.090)   +16.023 (+15.616)  +0.090 (+0.120)
   ====== ======= ================= ================= ================== =================

The lane gained setup in func and 0.02 to 0.03 ns of fast-corner hold. The top's worst setup path is
now a recovery check, the core reset from its synchronizer into a counter snapshot register::

    Startpoint: u_reset.u_core_sync.stage[1]$_DFF_PN0_ (clock clk_core)
    Endpoint: u_counters.snapshot[91]$_DFFE_PP0P_ (recovery check against rising-edge clock clk_core)
    Path Group: asynchronous
                                            0.3000   slack (MET)

Route repair read that path at +0.47 ns on the flow's own extraction and stopped, with its margin of
0.5 ns, at what it could no longer improve. The flow's wires read this long reset net about 0.17 ns
lighter than sign-off's, which ``flow_timer_1`` did not show because the release layout's worst path
was another. The margin stays well positive, so the path is only written down here.

.. table:: Other figures (release 1.0 in brackets)

   =============================== ======================= =========================
   figure                          lane                    top
   =============================== ======================= =========================
   DRC markers                     0                       0
   static IR drop (sign-off)       0.035% (0.044%)         0.086% (0.082%)
   coverage, lines / branches      98.6% / 97.6%           99.3% / 98.8%
   mutants, all / control          86.7% / 70%             86.7% / 75%
   placed cells                    25,894 (25,930)         27,403 (26,110)
   standard-cell area              474,426 um2             461,322 um2
   power, workload                 18.7 mW (18.4)          102.8 mW (101.3, lanes in)
   =============================== ======================= =========================

The top has 1,300 more cells than at release 1.0, of which 407 are the lane input buffers and most of
the rest buffers and resizing of the second route-repair round.

Own checks
----------

``make -k checks scan-check xprop-check``, ``make doc/offsets.rst`` and ``make handoff-views
handoff-compare`` on the same layouts with the extraction of these runs all passed:

.. table:: Own checks (release 1.0 in brackets)

   ========================================= ============================ ===============
   figure                                    measured                     limit
   ========================================= ============================ ===============
   flat setup, func slow / shift slow        +0.299 / +11.650 ns          no violation
   flat hold, func fast / shift slow / fast  +0.091 / +0.074 / +0.078 ns  no violation
                                             (+0.077)
   clk_core insertion                        3.364 ns (3.316)             5.0 ns
   adc_clk at the port registers             1.854 ns (1.903)             3.0 ns
   port spread ADC / events / APB            0.205 / 0.264 / 0.182 ns     0.5 ns
   largest offset, lane / top                0.840 / 0.952 ns             1.2 ns
   hold buffers, lane / top                  0.87% / 0.83%                10%
   IR from strap feeds, lane / top (VDD)     0.272% / 0.363%              1.5%
   scan links, latest, lane / top (slow)     0.079 / 0.234 ns (0.117)     0.3 ns
   scan shift, four-state runs               pass                         pass
   ========================================= ============================ ===============

The top's latest scan link rose from 0.117 to 0.234 ns, still within 0.3 ns. The hand-off timing model
agrees with the routed netlists within 37 ps at every interface and corner (events, setup, slow),
now compared at all three corners, typical included.
