=========================================
signoff-top-1: first whole sign-off, top
=========================================

The top of commit ``5ff2882`` (560 x 373.3 um, lanes from run
``signoff-lane``) was built from a clean checkout and the sign-off command
was run whole, once, in 48 minutes (DRC alone took about 14).

Verdict
=======

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  design       14 of 14 items passed, 58 s
   FAIL  structure    3 of 6 items passed, 70 s
   PASS  bench        10 of 10 items passed, 104 s
   PASS  grid         7 of 7 items passed, 155 s
   FAIL  crossings    1 of 2 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  macros       15 of 15 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 672 s
   FAIL  electrical   7 of 13 items passed, 674 s
   PASS  slack        45 of 45 items passed, 680 s
   PASS  corners      11 of 11 items passed, 680 s
   PASS  power        5 of 5 items passed, 1034 s
   PASS  gatesim      10 of 10 items passed, 1065 s
   FAIL  equiv        5 of 6 items passed, 1375 s
   PASS  lvs          7 of 7 items passed, 1396 s
   FAIL  rtl          5 of 6 items passed, 1528 s
   FAIL  ir           0 of 2 items passed, 1693 s
   PASS  exceptions   3 of 3 items passed, 1973 s
   PASS  clocks       22 of 22 items passed, 1974 s
   FAIL  constrained  18 of 19 items passed, 1974 s
   PASS  sdc          22 of 22 items passed, 1976 s
   PASS  routing      6 of 6 items passed, 2045 s
   PASS  mutants      2 of 2 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 2881 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Setup and hold passed in both modes at every corner, DRC and LVS passed,
and the lanes' own runs were accepted (levels). The misses and what was done
about each:

=============== ========================================= ==========================================
Check           Miss                                      Change
=============== ========================================= ==========================================
ir              12.8% on VDD, 13.3% on VSS at the south   M7 straps across the whole core; M6 and
                rows under the middle page buffers        M8 both run east to west and met only
                (limit 2.5%)                              through M7 over the lanes and SRAMs
electrical      52 pins over the 320 ps slew limit, 35    the lane takes 25 fF on its ring and scan
                of them nets from the lanes' ring outputs outputs instead of 10 fF
constrained     lockup latch into a lane's first ring     the scan false path covers only
                flop had no bound                         core-to-core paths
equiv, rtl      the lanes' scan inputs differ from the    listed under [[inserted]]
                RTL's chain (32 pins)
structure       lockup latches, fixed AXI4 fields,        listed under [[allow]] with reasons
                reserved descriptor bits
crossings       8,274 crossings with no entry             entries by scheme; a separate run of the
                                                          check passes with them
record          no recorded figures                       recorded with the next whole run
=============== ========================================= ==========================================

Figures: 48,557 synthesized cells, 11,210 um2 of cells, 649 mW at the
workload (the four lanes included), hold +13.5 ps.
