=======================================================
top-route-05: wider top, macro gap and lane clock pins
=======================================================

The top of run ``top-route-01`` never routed: the strip's east-west wiring
had only M6 over the middle page buffers and 19 um of rows under the 84 um
macros. These runs change the outline, the gap between the middle page
buffers, the lanes' clock pins and the scope of the routed ECO. Each was
judged at global and detailed routing.

Outline
=======

Two widths were taken through detailed routing with everything else as in
``top-route-01``:

=============== =========== ============= ===================== =================
Outline (um)    Strip (um)  Under macros  Global-route overflow Router violations
=============== =========== ============= ===================== =================
514 x 342.7     105         19 um         653 edges             62
560 x 373.3     134         50 um         4 edges               4
580 x 386.7     147         64 um         1 edge                4
=============== =========== ============= ===================== =================

Both wider outlines routed, and the smaller one was kept. The four
violations left in both were metal spacing on M1 to M4 along a line 84 um
long at x = 279.93 um::

   Violations left: 1 Metal Spacing on M1, 1 Metal Spacing on M2, 1 Metal Spacing on M3, 1 Metal Spacing on M4.
     4 at ( 279.92 55.10 ) - ( 279.94 139.10 ): pins or wires hemmed in by obstructions or supply wires
     Cells under those on the low layers: 2 fakeram7_256x256.

That is the seam of the two middle page buffers, which stood back to back
with no gap, so their obstructions met. The pair now keeps both keep-outs
between the backs, and the next route ended with no violation.

Lane clock pins
===============

On the routed 560 um top the worst setup path ran from lane 3 to its staging
logic (-19.6 ps at SS before the ECO). The lanes' clock pins were reached at
263 ps and the top's registers at about 400 ps, so the lanes' registers,
255 ps inside, were clocked about 118 ps after the top's. The tree builder
balances a lane by its view's insertion, but its estimate of the long
branches up to the lanes was about 110 ps shorter than global routing's, and
a BUFx4 put at each lane pin for the scan input of lane 0 added the rest.

The BUFx4 is gone, and after the tree each lane pin now hangs on a short
chain of buffers from the tree net above it that lands the pin nearest to
the mean register arrival less the lane's insertion (260 ps) and 40 ps for
the estimate::

   [INFO FLW-0514] block clock pins aimed at 150.7 ps, 11600 registers
   [INFO FLW-0515] u_lane0/clk_core from clknet_2_0_0_clk_core through 1 buffers, 175.2 ps at the pin
   [INFO FLW-0515] u_lane1/clk_core from clknet_1_0_0_clk_core through 1 buffers, 139.8 ps at the pin
   [INFO FLW-0515] u_lane2/clk_core from clknet_2_1_0_clk_core through 1 buffers, 178.6 ps at the pin
   [INFO FLW-0515] u_lane3/clk_core from clknet_2_1_0_clk_core through 2 buffers, 233.4 ps at the pin

Lane 3 stays about 80 ps late, because the tree reaches the north-east
corner only through long trunks. At global routing the pins read 168 to
321 ps.

Scan paths through the lanes
============================

In the functional mode the paths from a lane's scan output through the
lockup latch into the next lane's scan input missed by 11 to 69 ps: each
lane spends up to half the period between its scan pins and its first and
last scan flops, which leaves nothing for the 118 um between two lanes. With
``scan_en`` held at 0 no register loads a scan input, which the equivalence
proof of each level with ``scan_en`` at 0 shows, so the top's functional
SDC declares setup through the lanes' scan outputs and into their scan
inputs false. Shift mode times them at 10 ns. The lockup latches stay on the
register tree.

Routed ECO
==========

With the lane's ECO settings (slew margin 30, long nets sized, setup and
hold) the top's ECO resized 1,000 to 1,600 cells and buffered 300 to 500
nets, and the incremental detailed route ended with 900 to 1,400
violations, all in the logic under the middle page buffers::

   Violations left: 214 Lef58EolKeepOut on M4, 196 Lef58EolKeepOut on M2, 97 Lef58SpacingEndOfLine on M2, ...
     29 at ( 237.64 50.54 ) - ( 238.88 51.81 ): more nets than tracks

The top's ECO now repairs hold alone (``ECO_SETUP_REPAIR = 0``). It then
added 38 hold buffers, routed 108 nets again and closed with no violation.
