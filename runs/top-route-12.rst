=====================================================================
top-route-12: first layout of the new RTL, and what the top missed
=====================================================================

The RTL with the header tag folded in, the registered reset copies and the
page writer's queue was laid out afresh at both levels from a clean checkout
of ``d2f592d`` (``make ci-flow``), and judged with the sign-off command on
that build. The lane passed every check but two: the crossings, whose
entries still named the synchronizer outputs that the copies now stand
behind, and the record of the earlier lane (run ``lane-route-11``). The top
was judged on its timing groups only (``--only
parasitics,slack,electrical,clocks,corners``)::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst remap55341/A2 0.4946 ns (at most 0.32), _085661_/A 0.3923 ns (at most 0.32)
   FAIL  slack        42 of 45 items passed
         fail setup/func/SS: -0.017846 ns (at least 0), scan_lockup_7/Q to u_lane0/scan_in[1]; 4 of 16369 endpoints miss, by 0.0347 ns in all
         fail hold/func/FF: -0.004212 ns (at least 0), scan_in[4] to scan_lockup_25/D; 3 of 29909 endpoints miss, by 0.007916 ns in all
         fail hold/shift/FF: -0.004212 ns (at least 0), scan_in[4] to scan_lockup_25/D; 3 of 18084 endpoints miss, by 0.007916 ns in all

Causes
======

Setup into the lanes' scan inputs. The new lane's stitching puts the ring
stop's clk_ring flops in chain 0 alone, so chain 1 now enters a lane on a
clk_core flop. The functional SDC named chains 2 to 7 for its false path
into the lanes' scan inputs, so chain 1 was timed as a clk_core path, and
the lockup latch in front of it, which borrows 140 ps behind ``scan_in[1]``,
reached lane 0's input 17.8 ps late and lane 3's 8.3 ps late.

Setup of two scan links between clocks. A lockup latch of clk_fab feeds the
SI pin of a clk_core flop through 20 hold buffers (``scan_lockup_31`` to
``u_staging3.drain_data[28]``), which broke the 740 ps crossing bound by
7.6 ps, and one more link by 0.9 ps. The layout constraints read the latch
to SI paths with the functional periods, where their hold is tight, so
placement and the ECO padded them. Sign-off's shift mode gives the same
paths 5037 ps of hold, since the latch passes its data half a tester period
before the next clock captures.

Hold at two scan inputs. The ECO's hold repair left 5 ps on ``scan_in[4]`` to
``scan_lockup_25`` and ``scan_in[1]`` to ``scan_lockup_7``, where sign-off
read -4.2 and -0.2 ps.

Slew. A BUFx2 at lane 3's staging drives a 250 um net to an OA22 near the
page packer. The ECO read 268 ps on it and declined the larger sizes, each of
which cost setup at the buffer's own inputs; sign-off read 495 ps.

Fixes (commit ``d1df20a``)
==========================

* The functional SDC's false path into the lanes' scan inputs names its
  capture clock, clk_core, through every lane scan input. Chain 0 keeps its
  crossing bound to clk_ring (531.8 ps of slack on lane 0).
* The layout constraints declare hold false from each clock's lockup latches
  to the other clocks, so those links are no longer padded. Sign-off still
  times them in shift.
* The ECO repairs the paths from ``scan_in*`` again to 15 ps of hold with
  every other cell and net held (``ECO_PORT_HOLD_PORTS``,
  ``ECO_PORT_HOLD_MARGIN``).

The slew miss had no change of its own. In the next layout (run
``top-route-13``) the net is gone, and no pin is over the limit, but the
ECO's slew sizing can still leave a long net over the limit where each
larger size costs setup, so only sign-off catches such a net.

Note that the repeated hold repair on the scan inputs found no endpoint
under 15 ps in either ECO round of ``top-route-13`` (``port hold repair on 0
endpoints``), so it changed nothing there; the scan inputs met hold at
sign-off in that layout without it. Its log line stays as a record of what
the ECO's timer reads on those paths.
