=====================================================
top-place-04: placement on the routed lane's views
=====================================================

The top was synthesized and placed again on the views of the routed lane
(run ``lane-route-03``), with the new scan order and a repaired power grid.

Scan order
==========

Chain *k* now runs from ``scan_in[k]`` through chain *k* of lanes 0 to 3 and
then through the top's own segment *k*. The stitching takes the lanes first
when the level names blocks (``SCAN_BLOCKS``), and walks each clock's flops of
a slab from east to west, so that the segment starts under lane 3 and ends
next to the west pins. A lockup latch stands in front of every lane and at
each change of clock::

   [INFO FLW-0304] scan: 13306 flops in 8 chains, 48 lockup latches
   ok    chain lengths 1663 to 1664 flops, spread 0.1%

The ``scan_out`` ports now leave from flops near the west pins, with +123.6 ps
at SS in ``func`` (they missed by up to -347 ps from lane 3 before).

Power grid in the strip
=======================

The strip's M6 straps and the M8 straps both run east to west and never
cross, so the grid tried M6 to M8 cuts where the two overlapped and then
dropped them::

   [WARNING PDN-0195] Removing 14075 via(s) between M6 and M8 at (256.9860 um, 11.1850 um) for VSS

The strip's cells were joined to the bumps only through the lanes' M7 straps
at its north edge, and the grid check reported about 1,000 unconnected rail
shapes. The SRAM macro grid now adds M7 straps over each strip SRAM, joined
to the M6 straps below and the M8 straps above. The check then finds no
unconnected shape, and M7 between the SRAMs stays free for signals.

Results
=======

Placed at SS with ideal clocks. The views come from the lane routed with
740 ps of the core reset inside it, so the lane reset pins still miss.

=============================== ============= =============
Figure                          top-place-03  top-place-04
=============================== ============= =============
clk_core WNS                    -346.6 ps     -163.9 ps
Inside the top                  -5.3 ps       -1.7 ps
clk_fab WNS                     +26.7 ps      +38.5 ps
clk_ring WNS                    -133.1 ps     +271.9 ps
TNS                             -3,079 ps     -505 ps
Cells                           66,300        58,141
Cell area                       9,051 um2     8,819 um2
SLVT                            8.3%          8.3%
=============================== ============= =============

The rest of the clk_core miss is ``rst_core_n`` into the four lanes (-83 to
-164 ps): the views spend 434 ps of setup at that pin, while the top's own
wire to lane 3 takes 224 ps. With the lane's share cut to 300 ps the top has
440 ps for it.
