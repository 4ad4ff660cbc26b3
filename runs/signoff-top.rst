==================================
signoff-top: whole sign-off, top
==================================

The top of run ``top-route-06`` (clk_core pin in the middle of the south
edge, M7 straps across the core) on the final lane of run ``signoff-lane``,
built from the committed flow, was run whole with ``--record``. The run took
44 minutes, DRC about 12 of them.

Verdict
=======

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 46 s
   ERROR rtl          0 of 1 items passed, 60 s
   ERROR equiv        0 of 1 items passed, 60 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  bench        10 of 10 items passed, 101 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  crossings    14 of 14 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 408 s
   FAIL  electrical   8 of 13 items passed, 409 s
   PASS  slack        45 of 45 items passed, 413 s
   PASS  corners      11 of 11 items passed, 418 s
   PASS  macros       15 of 15 items passed, 480 s
   PASS  power        5 of 5 items passed, 664 s
   PASS  gatesim      10 of 10 items passed, 859 s
   PASS  lvs          7 of 7 items passed, 942 s
   FAIL  ir           0 of 2 items passed, 1213 s
   PASS  routing      6 of 6 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 1799 s
   FAIL  exceptions   2 of 3 items passed, 1832 s
   PASS  clocks       22 of 22 items passed, 1832 s
   PASS  constrained  19 of 19 items passed, 1833 s
   PASS  sdc          22 of 22 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 2648 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gcr_top (not signed off): 24 passed; failed: equiv, rtl, ir, electrical, exceptions; not applicab

Setup passed in both modes at every corner (latch borrowing gives the 0 ps
of the recorded figure; the worst flop-to-flop path keeps more), hold passed
with +13.1 ps, and DRC, LVS, crossings, structure, clocks, power, gatesim,
coverage, mutants and the lanes' own runs (levels) passed.

Misses
======

``equiv`` and ``rtl`` stopped on the configuration: the lanes' scan inputs
had been listed under ``[[inserted]]`` ports, which take only ports. They are
now held at 0 with ``scan_en``, and both checks pass on this layout when run
alone (``--only equiv``: 6 of 6 items in 67 s; ``--only rtl``: 6 of 6 in
230 s).

``ir`` failed at the lanes::

   fail drop/VDD: 9.283 % (at most 2.5), 58.5 mV at u_lane2 (338.946, 254.181)
   fail drop/VSS: 10.156 % (at most 2.5), 64 mV at u_lane3 (456.738, 253.797)

Each lane's 132.8 mW enters the analysis at a single node at the lane's
centre, which is where the four worst points lie (7.3% to 9.3% on VDD).
Elsewhere the strip's rows drop at most 2.8%, against 12.8% before the M7
straps were added across the core (run ``signoff-top-1``). Both figures are
over the top's 2.5%.

``electrical`` found six pins over the slew limit at SS and one at TT, the
worst ``load_slew16776/A`` at 359 ps against 320 ps. The top's ECO repairs
hold alone, so slew that grows in detailed routing is not repaired.

``exceptions`` found no path for the two core-to-core scan false paths
(``constraints/gcr_top.func.sdc`` lines 79 and 80). The router's timer
matches them: without them it reported the paths from the lockup latches
into the lanes' scan inputs at -55 ps on the routed top.

``record`` wrote the top's figures to ``runs/signoff.csv``.

Figures: 48,506 synthesized cells, 11,561 um2 of cells, 650 mW at the
workload (the four lanes included), 1.139 m of wire.
