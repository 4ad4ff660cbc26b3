=====================================================================
top-route-07: top grid, lane output drivers, scan exceptions and ECO
=====================================================================

These runs take up the misses of run ``signoff-top``: static drop at the
lanes, slew on the lanes' ring outputs, two scan false paths that matched no
path, and the top's routed setup. Every layout here was built from a clean
top folder by the committed flow of its commit.

Static drop
===========

The drop analysis gives each lane its own run's 133 mW, of which 79 mW is the
SRAM views' clock power and 44 mW the specification's macro figures, so a
lane draws 5.4 W/mm2. With M8 and M9 straps of 1.6 um at 25 um for each rail,
the top dropped 9.3% (VDD) and 10.2% (VSS) at the lanes. Trial analyses of
grid variants on the routed top, with the instance powers and bump points of
that run (ad hoc scripts, not kept), showed the M8 and M9 density to matter
most and the M7 straps over the lanes next:

================================================= ===============
Grid variant (trial analysis, VDD at the lanes)   worst lane node
================================================= ===============
as in run signoff-top                             9.6%
M8, M9: 2 um at 12 um                             6.9%
M8, M9: 2 um at 6 um                              3.4%
the same, lane M7 at 5.4 um                       2.7%
the same, lane M7 at 2.7 um                       1.5%
M8, M9: 2 um at 6.25 um, lane M7 at 2.7 um        1.8%
================================================= ===============

The last variant is the flow's grid: 2 um is the widest M8 and M9 strap that
the rule deck allows, 6.25 um makes eight pitches to the 50 um bumps, and the
top routes no signal over the lanes, so their M7 can be given to the straps.
A whole sign-off run on the first layout with this grid (built from commit
``6c4531c``'s flow on the earlier lane) read::

   pass drop/VDD: 1.7227 % (at most 2.5), 10.9 mV at u_lane2 (338.946, 254.181)
   pass drop/VSS: 2.2457 % (at most 2.5), 14.1 mV at u_lane3 (456.738, 253.797)

DRC and LVS passed on it, with the same 16 stock rule classes as before.

Slew on the lanes' ring and scan outputs
========================================

The pins over the limit were all on nets that a lane drives from its ring
and scan outputs. Those pins stand halfway up the lane's east and west edges,
and the nets run about 120 um down the channel to registers and lockup
latches in the strip, 155 to 253 um routed. The lane had sized their drivers
BUFx3 and BUFx4 for 25 fF, and at SS they reach 286 ps at the lane's own pin
with 25 fF and 492 ps with 50 fF. The top cannot size a driver inside a lane,
and its repair could not place a buffer in the channel. With 50 fF in the
lane's constraints the lane's repair makes them BUFx5 and BUFx6f, and the
rebuilt lane passed its whole sign-off run (setup +21.8 ps, hold +14.5 ps).

Shift hold between the lanes' clocks
====================================

The flat timing misses shift hold inside lane 3 from ``clk_core`` to
``clk_ring``, because the top clocks each lane's ``clk_ring`` pin 65 to
182 ps after its ``clk_core`` pin (100 to 182 ps at SS, 65 to 121 ps at FF).
Giving the lane's shift constraints a window for that (200 ps of late source
latency on ``clk_ring``) took 1,059 hold buffers on 104 endpoints, which then
broke the functional 740 ps bound on the same crossings by 318 ps and the
ring outputs' hold by 97 ps. The window was taken out again; the miss stays
open.

Scan false paths
================

The two scan false paths named the lanes' scan pins as points to pass
through. The paths into a scan input end at that pin, so the sign-off
timer matched no path with them, while the router's timer did. Without them
the whole run read -317 ps from the lockup latches into the lanes' scan
inputs and -125 ps from the lanes' scan outputs into the latches after them.
The functional SDC now names ``scan_in[2]`` to ``scan_in[7]`` as endpoints
and ``scan_out[2]`` to ``scan_out[7]`` as through-points; chains 0 and 1
enter each lane on a ``clk_ring`` flip-flop and keep the crossing bound. The
early check on a placed top finds paths for both.

Routed setup
============

The hold-only ECO left every rebuilt top 31 to 41 ps short, on paths from
lane 3 into its staging logic and into a staging SRAM, and the flow could
not repair setup on the whole routed top without breaking the routing. The
ECO now repairs setup with every cell and net off the failing paths held,
repeats that in a third round after the shift round (whose hold buffers cost
the SRAM inputs 21 ps), and repairs slew on nets that the lanes drive and on
nets already past the limit where setup can pay for it.

The table gives the flow's own slack at SS after each ECO round and in the
final report. The first three rows are trial layouts on the earlier lane,
built while the ECO was written; the last is the layout of run
``signoff-top-2``, which sign-off read at -4.2 ps.

========================================== ========= ========== =========
Layout                                     func ECO  setup ECO  final
========================================== ========= ========== =========
hold-only ECO, earlier lane                -31.5                -31.4
failing paths repaired in the func round   met                  -21.3
the same, and again after the shift round  met       met        met
lane with 50 fF outputs, final SDC         -9.7      -0.5       -0.5
========================================== ========= ========== =========

A trial that also sized long nets' x1 drivers and raised the repair's margin
to 25 ps touched 428 endpoints instead of 226 and ended at -8.4 ps; with the
margin at 15 ps it ended at -3.6 ps, and sign-off read -7.7 ps with one slew
pin left. The committed ECO was kept.
