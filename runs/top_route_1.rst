Top global route
================

The top's first global route, with the lane's capacity cuts (0.65 on Metal2, 0.5 on Metal3 and
0.15 above), ended far from routable::

    [INFO GRT-9038] Overflow: 120411 tracks on 48325 gcell edges, 8254 edges short of tracks.
    [INFO GRT-9011] Tightest area (1598.4, 360.0) (1627.2, 388.8) um: 307% of what detailed
                    routing can fill; 14.4% of the die is above 100%.

Most overflow was vertical, in the east strip and at its foot, where the strip meets the south
band. The strip is 200 um wide and holds most of the top's 430,000 um2 of cells, so pin access
takes much of Metal2 there, and the cuts took most of the rest. The congestion report also
showed horizontal overflow along the north margin, where the 106 north pins were spread over
the whole edge and every one of them ran east to the APB.

We took three steps, judging each at global route:

.. table:: Overflow at global route

   ================================================================= ================
   change                                                            overflow (tracks)
   ================================================================= ================
   cuts 0.65, 0.5, 0.15 (lane settings)                              120,411
   cuts 0.3 on Metal2, 0.2 on Metal3, 0.1 above                      32,593
   cuts 0.1 on Metal2, none above                                    3,981
   north pins on the east 600 um, placement density 0.5,             743
   routability-driven placement
   no cut on Metal2                                                  2
   placement density 0.4                                             0
   ================================================================= ================

Between the fourth and fifth rows the lane was routed again and the top rebuilt on its new
views, which moved the top's placement and gave 600 tracks of overflow at density 0.5. Density
0.4 spread the strip's cells and cleared it. Setup at global route was then -0.117 ns at one
endpoint (func, slow), with hold met in all four scenes and hold buffers at 2.0% of the cell
area. The router's own estimate still put 7.8% of the die above what detailed routing can fill,
at the foot of the strip.
