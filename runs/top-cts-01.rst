==============================================
top-cts-01: top clock trees against the lanes
==============================================

The top's trees start at its three clock pins. The lanes stay on the
``clk_core`` and ``clk_ring`` trees as sinks, and the tree builder balances
them by the insertion delay of their views. The SRAM clock pins come off
before the tree and go onto leaf buffers beside the register leaves after it,
as in the lane (``flow/common/cts_prepare.tcl`` and ``cts_finish.tcl``). Hold
is repaired at FF with 15 ps of margin, with the hold checks between the
clocks kept, because the shift mode times the three clocks together.

Lockup latches in front of the lanes
====================================

On the first tree the worst path ran from the lockup latch in front of a lane
into that lane's scan input::

   [INFO LPN-0116] The worst path runs from scan_lockup_20/CLK to u_lane1/scan_in[3], with slack -43.537.

The latch sat on the register tree, about 300 ps after the lane's clock pin,
and opens on the falling edge, so it released its data about 140 ps after the
falling edge of the lane's own registers. The lane's view leaves its scan
input only half a period. The latch in front of each lane is now clocked from
the net at that lane's clock pin, and opens about the lane's insertion delay
earlier.

That left the latches in front of lane 0, which take ``scan_in`` from the
pins, with -4.1 ps of setup and -14.1 ps of hold at FF on the same paths. The
tree builder also balances a lane by the longest insertion of its view, which
put the lane's registers at the early end of the top's. One ``BUFx4`` now
stands in front of each lane's ``clk_core`` pin (``BLOCK_CLOCK_DELAY``). Two
of them moved the lane pins 80 ps and broke paths from the lanes into the
staging.

Results
=======

At SS (setup) and FF (hold) with placement parasitics and propagated clocks.
The last column is the kept tree. Lane insertion inside the lane is taken
from its view (197 to 282 ps at SS).

================================= ============ ============ ============
Figure                            register     latches on   one buffer
                                  tree         lane pins    at lane pins
================================= ============ ============ ============
clk_core setup WNS                -43.5 ps     -4.1 ps      -11.8 ps
clk_fab setup WNS                 +43.8 ps     +48.9 ps     +20.5 ps
clk_ring setup WNS                +379.2 ps    +375.9 ps    +379.3 ps
TNS                               -359 ps      -4 ps        -20 ps
Hold WNS (FF)                     +1.8 ps      -14.1 ps     +15.0 ps
clk_core insertion, top registers                           451 to 473 ps
clk_core at the lane pins                                   244 to 253 ps
clk_fab insertion                                           226 to 237 ps
clk_ring insertion, top registers                           377 to 380 ps
SRAM clock pins                                             473 to 487 ps
Hold buffers                      4,048        4,049        4,269
SLVT share                        7.9%         10.6%        8.1%
Hold buffer area                                            3.6%
================================= ============ ============ ============

With the lanes' registers 197 to 282 ps behind their pins, the ``clk_core``
registers of both levels lie between 441 and 535 ps, a spread of 94 ps
against the 120 ps allowed across the hierarchy. The remaining setup misses
are a lane's scan output into the next lane's latch (-11.8 ps), a page buffer
address (-7.0 ps) and one lane input (-1.4 ps).

Not checked
===========

The tree was built on the lane views of ``lane-route-03``. The new views
(300 ps of the core reset inside the lane) arrived after it and widen the
lane's own insertion from 226-267 ps to 197-282 ps, so the spread above uses
the new views' figures.
