==============================================================
top-route-06: M7 across the top, clk_core pin in the middle
==============================================================

These runs build the top on the lane of run ``lane-route-06`` (25 fF on its
ring and scan outputs) with the fixes from run ``signoff-top-1``: M7 straps
across the whole core, and the scan false path limited to core-to-core
paths.

First layout: clk_core pin beside the handshakes
================================================

After global routing the setup repair ended at -71.9 ps (108 endpoints),
and the routed layout read -76 ps in the flow's own extraction. The worst
paths ran from lane 3 into its staging logic. After the tree the lane clock
pins came out at 185, 170, 196 and 264 ps against an aim of 159 ps. The
trial chains for lane 3 show why no chain could bring it closer::

   [INFO FLW-0517] u_lane3/clk_core: 264.2 ps from clknet_leaf_3_clk_core through 1 buffers
   [INFO FLW-0517] u_lane3/clk_core: 286.3 ps from clknet_2_1__f_clk_core through 2 buffers
   [INFO FLW-0517] u_lane3/clk_core: 269.9 ps from clk_core through 4 buffers

The ``clk_core`` pin stood among the handshake pins at x = 195 um, about
250 um from lane 3's clock pin and 120 um from lane 0's.

Second layout: clk_core pin in the middle of the south edge
===========================================================

The pin now stands at the middle of the south edge, between the two halves
of the write data, and the four lane pins came out close to the aim::

   [INFO FLW-0514] block clock pins aimed at 180.1 ps, 11600 registers
   [INFO FLW-0515] u_lane0/clk_core from clknet_3_0__f_clk_core through 1 buffers, 219.3 ps at the pin
   [INFO FLW-0515] u_lane1/clk_core from clknet_0_clk_core through 3 buffers, 176.2 ps at the pin
   [INFO FLW-0515] u_lane2/clk_core from clknet_2_0_0_clk_core through 1 buffers, 179.4 ps at the pin
   [INFO FLW-0515] u_lane3/clk_core from clk_core through 3 buffers, 195.2 ps at the pin

Setup repair after global routing then met with 8.6 ps in hand, the hold-only
ECO added 604 and 55 hold buffers, and detailed routing closed with no
violation both times.

========================================= =============== ===============
Figure                                    pin at 195 um   pin in middle
========================================= =============== ===============
Lane clock pins after the tree (ps)       170 to 264      176 to 219
Setup after global-route repair           -71.9 ps        +8.6 ps
Hold buffers after global routing         8,509           3,552
Routed setup, flow's extraction (SS)      -76.3 ps        met
Global-route overflow                     13 edges        1 edge
Router violations after the ECO           0               0
========================================= =============== ===============

The placed layout, timed with ideal clocks, still misses by 117 ps on the
core reset's wire from the south pins to lane 3 (``rst_core_n`` to
``u_lane3/rst_core_n``); that path meets once the tree's latency is in.
The sign-off figures of this layout are in run ``signoff-top``.
