=======================================
signoff-lane-2: whole sign-off, lane
=======================================

The lane with 50 fF on its ring and scan outputs (run ``top-route-07``) was
built from the committed flow and constraints of commit ``328e846`` and the
sign-off command was run whole with ``--record``, which rewrote the lane's
rows of ``runs/signoff.csv``. The only change against run ``signoff-lane`` is
the load on those outputs, which gave them BUFx5 and BUFx6f drivers and moved
the rest of the placement with them.

Verdict
=======

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  bench        14 of 14 items passed, 75 s
   PASS  crossings    9 of 9 items passed, 105 s
   PASS  macros       19 of 19 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        45 of 45 items passed, 188 s
   PASS  corners      11 of 11 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  rtl          6 of 6 items passed, 320 s
   PASS  routing      6 of 6 items passed, 401 s
   PASS  exceptions   3 of 3 items passed, 457 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  constrained  19 of 19 items passed, 458 s
   PASS  sdc          21 of 21 items passed, 458 s
   PASS  drc          3 of 3 items passed, 651 s
   PASS  gatesim      20 of 20 items passed, 772 s
   PASS  mutants      2 of 2 items passed, 793 s
   PASS  power        4 of 4 items passed, 861 s
   PASS  ir           2 of 2 items passed, 909 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

===================== ================ ==================
Figure                ``signoff-lane`` ``signoff-lane-2``
===================== ================ ==================
Setup slack (SS)      +38.8 ps         +21.8 ps
Hold slack (FF)       +14.5 ps         +14.5 ps
Cell area             5,885 um2        5,848 um2
Power at the workload 132.8 mW         133.0 mW
Wire length           0.326 m          0.322 m
===================== ================ ==================

The project's own checks on this lane (``make lane-targets``) pass on skew
(27.6 ps for clk_core), SLVT share (18.3%), hold buffers (3.96% of cell
area), drop (0.321% VDD, 0.336% VSS) and chains (8 x 1045). They miss on the
SRAM clock offsets: two link banks are clocked 18.7 and 19.0 ps late without
a declared offset, and the head banks 48.7 and 47.8 ps early against the
-22 ps that their declared offset gave before. The floorplan check reads
55.7% utilization against 66%. Both stand in ``signoff/pending``.
