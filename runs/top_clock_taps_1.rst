Top clock taps matched after routing
====================================

The project's scan check failed at the top on layout 20da309: 12 links at the slow corner (worst
0.546 ns) and 9 at the fast corner shifted into a flop clocked more than 0.3 ns after the one that
launched into it, all in ``u_counters`` and ``u_apb.u_core``. The tree stage had balanced each of
the three clk_core taps to 0.15 ns on its estimates, yet after routing the north tap's registers
spread from 2.64 to 3.33 ns. These runs found the cause, and the flow was changed in commits 3854a12
and c67901a.

Cause
-----

The routed DEF showed the late registers hanging below one tree net of the north tap that was
routed 3,960 um long against a spanning tree of 1,137 um::

    clknet_5_5__f_core_tap_north_x   routed 3960 um   spanning tree 1137 um   driver at (376.8, 2842.6)
      load clkbuf_leaf_30_core_tap_north_x at (324.5, 3670.4)

The driver stood in the channel between lanes 0 and 1 and one load in the north margin, so the wire
went round lane 0, which closes Metal1 to Metal5. Two things put registers there. The taps sat in
the channels of lanes 0 and 1 and of lanes 2 and 3 and in the south band, so registers in the north
margin and in the channel between lanes 1 and 2 had no tap of their own. And the trunk hung each
scan flop on the tap that its chain was stitched for after the first placement, while timing-driven
placement then moved 761 of the 3,253 flops into another tap's reach.

Two more errors showed once the trees stayed out of the lanes. A single wire from the trunk's root
to each branch ran up to 1.8 mm. The router put the root net on TopMetal1, where the branches arrived
within 0.06 ns of each other, while the tree stage priced it on lower layers and saw 0.25 ns between
the nearest and the farthest branch, so the delay cells went to the wrong taps. And one delay cell of
0.3 ns left each tap up to 0.15 ns off its target.

Fix
---

* A tap for every place where the top's registers stand: the north margin, each of the three channels
  and the south band (``flow/core_taps.tcl``).
* Each register hangs on the tap nearest where it stands after placement (``register_loads``).
* Every trunk branch is a chain of four buffers, so the branches match by construction and no trunk
  wire exceeds about 460 um (``trunk_reach``).
* The tree builder keeps its buffers within 200 um (``cts_buffer_distance``).
* Each tap is brought to the lanes' arrival from below, with delay cells while a whole one fits and
  sg13g2_buf_2 for the rest, and a late tap hangs one branch stage earlier first.
* The event SRAMs' clk_core lead is aimed at the planned 0.9 ns, since the estimate is no longer
  0.5 ns off.

Three more misses showed on the layout of 3854a12, in the project's own checks after its whole
sign-off run, and were mended in c67901a:

* Flat hold in mode shift at the fast corner read -0.030 ns, from a lane's status register into
  ``u_counters``. The lanes took test_clk through a single-stage branch while the top's registers
  took it through the four-stage clk_core branches. The test_clk branches now have as many stages,
  and the path reads +0.077 ns.
* The event port's registers spread over 0.549 ns (limit 0.5). The read port of the low event SRAM,
  aimed 0.2 ns ahead of ro_clk, came 0.5 ns ahead after routing and with the early derate. The read
  port now takes no lead, and the spread is 0.384 ns.
* With those two changes sign-off's setup slack fell to +0.435 ns, on a 3 mm scan link from
  ``u_lane3/scan_out[3]`` to ``u_counters.snapshot[55]``, whose repeaters repair on the routes had
  left at the flow's 0.3 ns margin. Repair on the routes now keeps 0.5 ns, and sign-off reads
  +0.753 ns.

Tried and dropped:

* Holding the scan flops in place during timing-driven placement left global routing with 150%
  demand beside lane 2 (GRT-0116).
* Giving the clock trunks Metal5 and TopMetal1 as routing layers made the estimate worse. The tree
  stage then priced the root wire on Metal5's resistance and read the margin's branch 0.53 ns late.
* Setting the clock wires' resistance and capacitance to the values that fit sign-off's extraction
  of the routed clock nets (0.90 ohm/um; 0.149, 0.133 and 0.117 fF/um at the slow, typical and
  fast corners, nets over 300 um) changed no arrival, because the tree stage prices clock nets by
  the layers they will be routed on rather than by a clock wire setting.

Before and after
----------------

Arrival of clk_core at the registers of each tap at the slow corner in mode func, in the tree stage's
estimate and on the routed wires (``make tap-arrivals``), as mean (earliest to latest) in ns.

.. table:: Layout 20da309, three taps

   ================ ========= ======================= =======================
   tap              registers tree stage              routed
   ================ ========= ======================= =======================
   north            1552      2.694 (2.633 to 2.720)  2.835 (2.642 to 3.331)
   south            999       2.830 (2.778 to 2.925)  2.891 (2.825 to 3.016)
   band             700       2.791 (2.781 to 2.801)  2.759 (2.741 to 2.780)
   adc_clk tap      12        1.946 (1.942 to 1.951)  1.894 (1.887 to 1.898)
   ================ ========= ======================= =======================

.. table:: Layout c67901a, five taps

   ================ ========= ======================= =======================
   tap              registers tree stage              routed
   ================ ========= ======================= =======================
   margin           472       3.048 (3.023 to 3.055)  3.189 (3.175 to 3.251)
   north            667       3.053 (3.011 to 3.060)  3.203 (3.175 to 3.258)
   middle           535       3.049 (2.986 to 3.062)  3.167 (3.093 to 3.201)
   south            564       2.935 (2.901 to 2.946)  3.153 (3.105 to 3.185)
   band             1015      3.000 (2.953 to 3.049)  3.206 (3.133 to 3.289)
   adc_clk tap      12        1.854 (1.845 to 1.857)  1.846 (1.837 to 1.849)
   ================ ========= ======================= =======================

The routed taps' means now lie within 0.05 ns of each other, against 0.13 ns before, and all their
registers within 0.20 ns, against 0.69 ns. The tree stage's estimate is 0.12 to 0.22 ns early for
every clk_core tap, about half of it in the trunk and half in the trees below the taps. The trunk's buffers
now read within 0.035 to 0.12 ns of their routed arrival, where the single root wire read 0.15 ns
late at the root and 0.14 ns early at the margin's branch.

.. table:: Figures before and after, layouts 20da309 and c67901a

   ==================================== ================= =================
   figure                               20da309           c67901a
   ==================================== ================= =================
   scan links over 0.3 ns late, slow    12 (0.546 ns)     0 (0.117 ns)
   scan links over 0.3 ns late, fast    9 (0.351 ns)      0 (0.093 ns)
   setup WNS, sign-off                  +0.471 ns         +0.753 ns
   hold WNS, sign-off                   +0.112 ns         +0.120 ns
   flat setup, func slow                +0.253 ns         +0.543 ns
   flat hold, func and shift fast       +0.077 ns         +0.077 ns
   event port register spread           0.24 ns           0.384 ns
   clk_core insertion, flat             3.28 ns           3.32 ns
   event SRAM clk_core lead, aimed      0.45 ns           0.90 ns
   ==================================== ================= =================

The figures of layout c67901a come from ``signoff run --only slack,electrical`` on the layout that
the flow rebuilt bit for bit at that commit, and from the project's checks run on its sign-off
extraction and netlist. The whole sign-off runs on it are in ``top_signoff_4``.
