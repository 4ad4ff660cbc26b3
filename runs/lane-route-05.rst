=======================================================
lane-route-05: head bank offset, history grid, sign-off
=======================================================

This run takes the lane of run ``lane-route-04`` through every sign-off group
that a lane runs alone. Four layouts were needed on the way, each rebuilt
from the same netlist with the same RTL.

Head bank offset
================

Setup missed by 5.9 ps from a head read to ``u_match_finder.resolve_tested``.
The path has about 430 ps of logic after the read, and the head banks were
clocked 50 ps after that register's leaf. The paths into the head banks had
over 80 ps to spare, so the head banks' clock buffers now hang one tree level
nearer the root (``SRAM_EARLY_PATTERN``), an offset of about -34 ps at SS. The
offset is declared in the offset table (``runs/offsets.rst``). Setup at SS went
to +27.8 ps on the first layout with it.

Static drop
===========

``ir`` then failed on both rails at the history banks::

   fail drop/VDD: 0.52254 % (at most 0.5), 3.29 mV at u_history.u_history_h0_b2.u_macro
   fail drop/VSS: 0.52 % (at most 0.5), 3.28 mV at u_history.u_history_h1_b2.u_macro

Every history bank dropped 3.1 to 3.3 mV, against 1.5 to 1.7 mV at the link
banks, which take the same 2 mW. A history bank is half as tall as a link bank,
so it has half as many M4 supply bars and half as many vias to the M5 straps
over it. The history banks now have a macro grid of their own with the M5
straps at 1.35 um instead of 2.7 um (``flow/lane/pdn.tcl``). VDD then dropped
3.13 mV, 0.496%, a pass by 0.02 mV.

The next layout (the port buffer fix below) moved the clock trunk, and the
worst drop went to standard cells::

   fail drop/VDD: 0.54254 % (at most 0.5), 3.42 mV at clkbuf_leaf_1_clk_core (57.132, 104.49)
   fail drop/VSS: 0.62254 % (at most 0.5), 3.92 mV at clkbuf_leaf_1_clk_core (57.132, 104.22)

All of the worst cells sat at the west ends of the rows that start at
x = 56.59 um, beside the back of the west pair, with two trunk buffers among
them. The nearest M5 strap pair (55.38 um) fell into the keep-out, where no
row is, so these row ends were fed along about 4 um of M1 and M2 rail from the
next pair at 60.78 um. The lane's M5 straps now stand at 2.7 um, half the M6
pitch, with an offset that keeps them clear of the SRAM grids' straps over the
columns. No row end is then more than 2.7 um from a strap.

Port buffer at the ring reset
=============================

On the layout with the denser grid, ``electrical`` failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

Once the synchronizer flops stand beside the pin, timing repair after the tree
saw the port buffer as a needless buffer on a short net and removed it. The
placement hook now marks the buffers that it moves to a reset pin as fixed,
so repair leaves them. Both reset ports keep a buffer (``BUFx6f`` on
``rst_core_n``, ``BUFx3`` on ``rst_ring_n``).

Clock-domain crossings
======================

The first crossing run found the lockup latches unlisted and 7,460 crossings
without an entry. The configuration now lists the lockup latches and the
crossings by scheme: the two reset pins and each side's view of the other
side's reset (reset), the request and acknowledge toggles and the table lock
request and grant (synchroniser), and the held request payload and read answer
(qualified). The reset pins also reach the register data of their domains
through the consensus term of the scan bypass (run ``lane-route-04``). That
entry is scheme ``other`` with its reason, so sign-off prints it as not
verified.

Global route
============

None of the five layouts of these two runs had a global-route edge over
capacity. The edge that ``lane-route-03`` left over capacity stood at the pin
edge of history half 0, between banks 1 and 2. The nets through it were the
write data of the history banks, one net per bit for all four banks of a half
(some for both halves), which run north along the 2 um keep-out beside the
pins, and the pin access of the bank seam. On that old database the edge
stayed over capacity with the M5 capacity held back by 0 instead of a tenth,
and with the lane's M5 strap pair beside the edge removed, so neither is its
cause. The layout change that cleared it was the reset synchronizers' move.
The tightest area of the final layout lies in the same channel at the height
of the bank seam (117% of what detailed routing can fill), and detailed
routing left no violation.

Results
=======

Sign-off groups on the final layout, each run alone with ``-j 4``.

============================================ ========================================
Groups                                       Result
============================================ ========================================
slack, electrical, clocks, sdc, constrained, pass; setup +19.0 ps (func SS), hold
exceptions                                   +14.5 ps (FF), skew 38 ps
power, ir                                    pass; 132.7 mW, drop 0.38% (VDD) and
                                             0.34% (VSS)
structure, crossings, equiv                  pass; crossings 9 of 9, the scan bypass
                                             entry taken on its reason
drc, lvs                                     pass; 35,100 markers in the 14 rules
                                             that stock blocks break, on 51 of 253
                                             windows
placement, macros, grid, routing             pass; 34,910 cells, 5,811 um2, no router
                                             violation
antenna                                      not applicable: the kit has no antenna
                                             rules
gatesim                                      started after the others, not finished
                                             when this record was written
============================================ ========================================

=============================== ============= ============= ============= ============= =============
Figure                          lane-route-04 head offset   history grid  port buffers  final
=============================== ============= ============= ============= ============= =============
Setup WNS, func SS              -5.9 ps       +27.8 ps      met           +17.5 ps      +19.0 ps
Hold WNS, FF                    +14.5 ps      +14.8 ps      met           +14.0 ps      +14.5 ps
Static drop, VDD                not run       0.523%        0.496%        0.543%        0.381%
Static drop, VSS                not run       0.520%        0.444%        0.623%        0.336%
Reset port buffers              2 of 2        2 of 2        1 of 2        2 of 2        2 of 2
Router DRC after the ECO        0             0             0             0             0
=============================== ============= ============= ============= ============= =============

Not checked here: the floorplan check's utilization target (open as before),
and the scan shift simulation through the restitched chains.
