================================================
lane-place-01: tighter lane outline, 109.2 x 226
================================================

The first placed lane (125 x 250 um) came to 37.6% utilization, because the
lane has about 31,000 placed cells instead of the planned 70,000. We kept the
column scheme and took out the room that held no rows.

Cause
=====

Rows narrower than 14 um beside a macro get no taps, so the tap step drops
them. At 125 um the strip between the backs of the west and east pairs was
15.9 um wide, 11.9 um after keep-outs, and held no row at all over the height
of the west pair. A trial at 112 x 230 with 18 um channels (c112) showed the
same effect in the channels: their rows fell to 13.9 um, the tap step dropped
them, and 5,346 um2 of cells were packed into 5,377 um2 of rows.

Fix
===

The backs of the two pairs now meet in the middle (0.13 um apart), and both
channels stay at 20 um, which leaves rows of 16 um. The decode table and the
histogram stay stacked under history half 0 and face the east channel, but
stand at the west side of that column, so the 8.4 um they leave free widens
the channel rows in front of them. Side by side, one of the two would face the
back of the west pair. The height is the west pair (210 um), its keep-out and
the 61 west pins under it, which take 7.6 um at two M4 pitches. Every stage
now also writes its DEF (``2_floorplan.def``, ``3_place.def``), and the flow
runs on 4 threads; two runs of the same settings gave the same figures.

::

   worst slack max -36.80
   tns max -441.89
   u_front_end.u_decode_table.u_macro fakeram7_256x32        646.8      18.9
   u_match_finder.u_link_h0_w3.u_macro fakeram_256x64         660.3       5.4
   Total          1995597        543039           27.21%             1 /  3 / 51

Results
=======

Placed at SS with scan flops, ideal clocks, 5% derates and 25 ps of setup
uncertainty. Overflow is the global router's count of gcell edges over the
adjusted capacity. The bracketed global route figures at 125 x 250 come from
a run with the decode table and histogram side by side.

=================== ============= ================= ============
Figure              125 x 250     109.2 x 226       target
=================== ============= ================= ============
Row area            14,730 um2    9,980 um2
Utilization         37.6%         55.2%             66%
Placed cells        31,000        31,244
SLVT share          7.6%          9.1%              at most 32%
WNS / TNS           -60.8 / -331  -36.8 / -442 ps   -37 ps
Decode loop slack   +5.1 ps       +18.9 ps          met
Chain loop slack    +91.5 ps      +5.4 ps           met
Global route WNS    (-100.9 ps)   -86.0 ps
Overflow            (5)           51
Scan chains         8 x 1,045     8 x 1,045         within 10%
=================== ============= ================= ============

Other outlines (``runs.csv``): 116 x 232 left a 7 um strip without rows
(48.5%), 109.2 x 232 gave 52.0% and -83.8 ps, and 107.2 x 226 with 19 um
channels gave 57.8% but -92.6 ps, with the expander's history address paths
stretched across the narrower channel. A synthesis that read the floorplan
(macros and pins) gave -93.6 ps placed and -121.3 ps at global route at
109.2 x 232, against -83.8 and -166.6 without it, so it was not kept.

66% is out of reach with this column scheme: the macros and their keep-outs
take about 14,000 um2 whatever the outline, and 66% would need 8,350 um2 of
rows, which a core of 226 um height reaches only at a width below that of the
four columns and two channels (109 um).

Not checked
===========

The failing paths move with the placement from run to run: history read data
into the compare registers (-36.8 ps), the sweep into the decode table's write
data (-22.7 ps), the token counter (-20.5 ps), the hash feeder's window select
(-18.6 ps) and the output FIFO head (-18.1 ps). The worst, from history half 1
into the compare, is the kind of path that the specification serves with an
offset at the macro clock pin once the tree is built. Hold, clock tree, detailed
routing, DRC and the early sign-off check were not run on this layout. The
global route WNS (-86 ps) is 49 ps worse than the placement estimate.
