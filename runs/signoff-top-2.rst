=====================================
signoff-top-2: whole sign-off, top
=====================================

The top of run ``top-route-07`` (M8 and M9 filled with 2 um straps, the
lanes' M7 straps at 2.7 um, scan false paths named by endpoint, the ECO that
repairs the failing paths) on the lane of run ``signoff-lane-2`` was built
from a clean top folder by the committed flow of commit ``5fae750`` and run
whole with ``--record``. The run took 44 minutes.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        10 of 10 items passed, 141 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  crossings    14 of 14 items passed, 181 s
   PASS  grid         7 of 7 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 333 s
   OPEN  electrical   11 of 13 items passed, 334 s
   PASS  macros       15 of 15 items passed, 334 s
   FAIL  slack        44 of 45 items passed, 340 s
   PASS  corners      11 of 11 items passed, 347 s
   PASS  rtl          6 of 6 items passed, 639 s
   PASS  gatesim      10 of 10 items passed, 845 s
   PASS  power        5 of 5 items passed, 917 s
   PASS  lvs          7 of 7 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  exceptions   3 of 3 items passed, 1608 s
   PASS  clocks       22 of 22 items passed, 1609 s
   PASS  constrained  19 of 19 items passed, 1610 s
   PASS  sdc          22 of 22 items passed, 1611 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  routing      6 of 6 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 2617 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gcr_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Static drop, exceptions, equivalence, DRC, LVS, crossings, power, gatesim,
mutants and the lane's own run (levels) passed. Hold passed in both modes at
every corner with +9.5 ps::

   pass drop/VDD: 1.7246 % (at most 2.5), 10.9 mV at u_lane2 (338.946, 254.181)
   pass drop/VSS: 2.2484 % (at most 2.5), 14.2 mV at u_lane3 (456.738, 253.797)
   pass paths: 0 of 19 exceptions match no path in any mode
   pass hold/func/FF: 0.009515 ns (at least 0), cmd_desc[78] to u_fabric.u_command_bridge.storage[0][66]$_DFFE_PP_/D

Misses
======

Setup misses on two endpoints, both fed by lane 3's ``src_ready``::

   fail setup/func/SS: -0.004185 ns (at least 0), u_lane3/src_ready to u_staging3.free_pointer[7]$_SDFFE_PP0P_/D; 2 of 29413 endpoints miss, by 0.004952 ns in all

Staging 3 takes ``src_ready`` in the same cycle, as the valid and ready
handshake needs, and its feed logic is placed under lane 1, about 225 um from
lane 3's pin; the path holds 17 cells, all already at large sizes. The ECO's
repair of the failing paths took it to -0.5 ps in the router's extraction.

Slew misses on nine pins at SS (TT and FF pass)::

   fail slew/func/SS: 9 pins over; worst load_slew37131/A 0.3571 ns (at most 0.32), _049956_/A1 0.3544 ns (at most 0.32)

Eight are the loads of one net on which an INVx1 drives eight pins over
131 um; the ninth is ``rebuffer50423/A`` (329 ps), the first buffer on lane 0's
``ring_out_data[47]``, 220 um from the pin. In a trial ECO that also sizes
such drivers, the INVx1 went to INVx4 and only ``rebuffer50423/A`` stayed over
(330 ps), but setup then read -7.7 ps, so the committed ECO was kept.

Figures
=======

============================ =============== =================
Figure                       ``signoff-top`` ``signoff-top-2``
============================ =============== =================
Drop, VDD                    9.28%           1.72%
Drop, VSS                    10.16%          2.25%
Setup slack (SS)             met             -4.2 ps
Hold slack                   +13.1 ps        +9.5 ps
Pins over the slew limit, SS 6               9
Exceptions matching no path  2               0
Failed checks                5               1 (and 1 open)
Synthesized cells            48,506          47,108
Cell area                    11,561 um2      11,688 um2
Power at the workload        650 mW          651 mW
Wire length                  1.139 m         1.160 m
============================ =============== =================
