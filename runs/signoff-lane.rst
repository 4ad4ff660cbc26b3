=====================================
signoff-lane: whole sign-off, lane
=====================================

The final lane (25 fF on its ring and scan outputs, ECO repairing setup to
40 ps and hold to 5 ps in hand, run ``lane-route-06``) was built from the
committed flow at commit ``7524d05`` and the sign-off command was run whole with
``--record``, which wrote the lane's row of ``runs/signoff.csv``. The first
whole run of the session, on the lane of run ``lane-route-05``, also passed
(setup +19.0 ps, hold +14.5 ps, drop 0.38%).

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        14 of 14 items passed, 67 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    9 of 9 items passed, 94 s
   PASS  macros       19 of 19 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        45 of 45 items passed, 169 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 344 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  exceptions   3 of 3 items passed, 443 s
   PASS  clocks       16 of 16 items passed, 443 s
   PASS  sdc          21 of 21 items passed, 444 s
   PASS  power        4 of 4 items passed, 532 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  routing      6 of 6 items passed, 631 s
   PASS  drc          3 of 3 items passed, 674 s
   PASS  gatesim      20 of 20 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 737 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures
============

=================================== =====================================
Figure                              Value
=================================== =====================================
Setup slack, worst mode and corner  +38.8 ps
Hold slack, worst mode and corner   +14.5 ps
Static drop, VDD and VSS            0.323% and 0.336% (limit 0.5%)
Power, workload at 740.7 ps         132.8 mW
Port register skew, clk_core, SS    10.1 ps (limit 37.0 ps)
Synthesized cells                   28,201
Cell area                           5,885 um2
Lane throughput, bench              0.2536 bytes a cycle
=================================== =====================================

Notes
=====

The mutant check passed with four survivors of 50 draws, in the lane
control's head comparison, the front end's code-table sweep, the
histogram's write enable and the output FIFO's push. They are the four lane
survivors of the verification notes (section "Mutants and coverage"), each
shown there to be an equivalent mutant. The antenna check does not apply,
because the kit has no antenna rules, and DRC is judged against the classes
of error that stock blocks break.
