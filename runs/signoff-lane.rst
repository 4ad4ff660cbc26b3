=====================================
signoff-lane: whole sign-off, lane
=====================================

The lane was rebuilt from a clean checkout at commit ``b450612`` (synthesis to
GDS and the views, about five minutes at four threads) and the sign-off
command was run whole with ``--record``, which wrote the lane's row of
``runs/signoff.csv``. The layout is the same as in run ``lane-route-05``:
every figure below equals that run's.

Verdict
=======

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  bench        14 of 14 items passed, 75 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  crossings    9 of 9 items passed, 111 s
   PASS  macros       19 of 19 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        45 of 45 items passed, 183 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  routing      6 of 6 items passed, 365 s
   PASS  clocks       16 of 16 items passed, 443 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  exceptions   3 of 3 items passed, 444 s
   PASS  sdc          21 of 21 items passed, 444 s
   PASS  rtl          6 of 6 items passed, 613 s
   PASS  drc          3 of 3 items passed, 695 s
   PASS  power        4 of 4 items passed, 769 s
   PASS  gatesim      20 of 20 items passed, 784 s
   PASS  ir           2 of 2 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 820 s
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
Setup slack, worst mode and corner  +19.0 ps
Hold slack, worst mode and corner   +14.5 ps
Static drop, VDD and VSS            0.380% and 0.336% (limit 0.5%)
Power, workload at 740.7 ps         132.7 mW
Port register skew, clk_core, SS    17.9 ps (limit 37.0 ps)
Synthesized cells                   28,201
Cell area                           5,811 um2
Lane throughput, bench              0.2536 bytes a cycle
=================================== =====================================

Notes
=====

The mutant check passed with four survivors of 50 draws, in the lane
control's head comparison, the front end's code-table sweep, the
histogram's write enable and the output FIFO's push. They are the same four
as in the verification notes (section "Mutants and coverage"), with the
reason why no short run reaches each. The antenna check does
not apply, because the kit has no antenna rules, and DRC is judged against
the classes of error that stock blocks break.
