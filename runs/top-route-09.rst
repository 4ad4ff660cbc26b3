======================================================
top-route-09: scan exceptions by mode and hold buffers
======================================================

These runs take up two open items of run ``signoff-top-2``: the top's hold
buffers at 10.74% of its cell area, and the flat timing's functional setup
misses on the scan paths into the lanes. The lane was built in a clean folder
(``/var/cache/gcr-build/SDC2``) by the flow of commit ``38f1cef``, and the top
on it (``SDC3``) by the flow of commit ``f70a1a7``. The lane is the same
layout as that of a first trial, and the top's netlist and DEF are the same as
those of a build from commit ``38f1cef``, whose functional exception named the
same paths as points to pass through. The shift exception on the reset
synchronizers came later and was judged on this layout.

What the hold repair padded
===========================

``hold_padding.py`` on the layouts of ``signoff-top-2`` (top of run
``top-route-07``, lane of ``signoff-lane-2``), timed with the layout
constraints of that flow at FF::

   top at FF: 15775 hold buffers, 1291.9 um2
   start      end        pin                                 buffers      um2 endpoints
   clk_fab    clk_core   scan flip-flop D                       8070    665.0      1210
   clk_core   clk_core   SRAM                                   3232    263.7      1785
   clk_core   clk_core   scan flip-flop D                       1563    128.1       586
   clk_core   clk_core   scan flip-flop SI                      1606    124.7      1266
   clk_fab    clk_fab    scan flip-flop D                        582     49.1       384
   clk_fab    clk_core   synchronizer first stage D              321     29.5        21
   ...
   lane at FF: 2829 hold buffers, 235.7 um2
   clk_ring   clk_core   scan flip-flop D                        383     30.9       118
   clk_ring   clk_core   synchronizer first stage D               10      0.9         2

Half of the top's hold buffer area stood on paths from ``clk_fab`` into the D
pins of ``clk_core`` scan flip-flops. In ``func`` these are crossings whose
hold is waived. The layout constraints keep hold between the clocks for
``shift``, where the tester times the clocks together, and ``shift`` checks
them too: with ``scan_en`` at 1 the timer turns off the scan flip-flops' D
checks that are conditioned on ``!SE``, but the library gives D a second,
unconditioned setup and hold arc, which stays. A scan flip-flop in shift
loads SI, so none of these paths is real. The same holds for crossings into
synchronizer first stages, which no chain passes through.

Fix
===

``shift`` now waives hold into the scan flip-flops' D pins and into
synchronizer first stages. The layout constraints waive hold between clocks
into flip-flop D pins, and keep it for SI pins, lockup latches and resets. The
six buffers at ``clk_fab``'s root, which moved its tree later only to shorten
this padding, are gone. In ``func`` the exception on the scan paths now names
the SI pins and lockup latch inputs of each clock as endpoints, at the lane,
at the top and in the flat run alike, with the lanes' views' scan inputs
added at the top. A chain that changes clock keeps the 740 ps crossing bound,
and every hold check stays. The flat timing checks that case analysis gives
every SE pin the mode's ``scan_en``, on which both exceptions rest.

The flat run then showed one more shift hold miss, a removal check inside
lane 3 from ``u_core_reset_sync.stage2_n`` to
``u_ring_stop.u_core_view.stage1_n`` (-26.1 ps at FF). In scan mode the
synchronizer passes the reset pin straight through, but its bypass is a
multiplexer with a consensus term that case analysis cannot close. ``shift``
declares the paths from the second stages to asynchronous reset pins false,
and the flat run proves it by setting the reset ports and the stages to each
pair of values.

Results
=======

==================================== ====================== ======================
Figure                               before                 after
==================================== ====================== ======================
top hold buffers                     15,775, **10.74%**     6,157, 4.30%
                                     (1,291.9 of 12,024     (483.7 of 11,258.2
                                     um2)                   um2)
lane hold buffers                    2,829, 3.96%           2,293, 3.25%
                                     (235.7 of 5,950.8 um2) (191.9 of 5,899.6 um2)
clk_fab to clk_core scan D buffers   8,070 (665.0 um2)      0
SI pins with a hold check in shift   28,886 of 46,746       28,886 of 46,746
SI pins with a hold check in func    46,716                 46,716
flat func setup SS / FF              **-271.7** / **-37.2** 15.1 / 173.4
flat func hold SS / FF               28.6 / 10.4            31.7 / 12.1
flat shift setup SS / FF             met                    met
flat shift hold SS / FF              27.8 / **-8.8**        31.7 / 13.5
==================================== ====================== ======================

Slacks are in ps, figures in bold are misses. The SI counts come from the
flat sessions (``flat_timing.py``). In ``shift`` the timer leaves the
registers behind clock gates untimed, since it passes no rising edge through
a gate whose test enable is held at 1, so 17,860 SI pins have no check there
in either column. The sign-off command times them. A first trial layout with
an earlier wording of the exceptions (``SDC``) came to 4,735 hold buffers
(3.31%) at the top, which shows the spread from one build to the next.

Sign-off, partial
=================

The lane was run with ``--only slack,electrical,exceptions,constrained``. Its
slack at SS, TT and FF in both modes::

   func   setup SS +43.6 ps, TT +127.6 ps, FF +170.9 ps; hold SS +37.0, TT +23.1, FF +14.2 ps
   shift  setup SS +4588 ps, TT +4698 ps, FF +4754 ps;  hold SS +37.0, TT +23.1, FF +14.2 ps
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  constrained  17 of 19 items passed

The exceptions check notes the functional scan waivers as false paths inside
one clock, whose proof is the flat run's check of ``scan_en`` on every SE pin.
``constrained`` failed on two items of the shift waivers as they then stood::

   fail crossings/shift: clk_core to clk_ring: no bound on the paths to
        u_ring_stop.u_core_view.stage1_n$_DFF_PP0_/RESETN, ...
   fail port_hold: 117 ports are timed against a clock for setup, with hold
        cut: dst_ready, res_ready, ring_in_data[0], ...

Commit ``ab9dba8`` waives hold into scan D pins and synchronizer first
stages only from registers, and only removal from the reset stages. It was
not run through the sign-off command again before this record, nor built.

The top's partial run, on the same commit as the lane's, had written its
timing sessions by the time of this record, but not its checks::

   func   setup SS +17.4 ps, TT +242.6 ps, FF +352.7 ps; hold SS +29.8, TT +22.2, FF +12.8 ps
   shift  setup SS +9669 ps, TT +9779 ps;               hold SS +149.2, TT +74.5 ps

The two ``src_ready`` endpoints that missed setup by 4.2 ps in run
``signoff-top-2`` are met on this layout, by chance of the new build.

Two earlier partial runs on the lane of ``signoff-lane-2`` showed what the
exceptions must keep. With the functional setup waiver on every SI pin, and
the shift waiver on D pins for setup too, ``constrained`` failed: the four SI
pins where a chain changes clock, and the D pins between clocks in shift,
lost their bound. Both waivers now leave the crossings bounded.

