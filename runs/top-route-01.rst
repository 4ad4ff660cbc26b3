==================================================
top-route-01: M6 over the middle page buffers
==================================================

The first route of the top used the lane's global-route settings (every layer
holds back a tenth of its tracks, M4 none). Global routing ended with 653
gcell edges over capacity, 550 of them on M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1760149        286266           16.26%             2 /  0 / 100
   M6             1600467        639918           39.98%             1 /  0 / 550
   Total         13453029       2233825           16.60%             3 /  3 / 653

Nearly all of them lie between x = 200 and 300 um, over the two page buffers
that stand back to back in the middle of the strip. The SRAMs block the
layers below M5, so every horizontal route between the west and east halves
of the strip crosses them on M6. Detailed routing then stopped with 24
violations after 18 rounds, 12 of them shorts on M6 at the east edge of that
pair::

   Violations left: 12 Short on M6, 2 Lef58EolKeepOut on M2, 2 Lef58EolKeepOut on M6,
   1 Cut Spacing on V5, 1 Lef58SpacingEndOfLine on M2, 1 Lef58SpacingEndOfLine on M6,
   1 Metal Spacing on M1, 1 Metal Spacing on M2.

Global-route settings
=====================

The top has its own global-route settings (``flow/top/global_route.tcl``).
Trials on the same tree, global routing alone and then the whole route:

===================================== ======== ======== ======== ==============
Setting                               M2 edges M6 edges All      Detailed route
===================================== ======== ======== ======== ==============
0.1 on all, M4 0 (lane's)             100      550      653      24 left
as above, M6 0                        7        0        7        not run
as above, M6 0, M2 0                  0        0        1        not run
0.05 on the rest, M2, M4 and M6 0     0        0        0        42,693 left
0.1 on the rest, M4 and M6 0, M2 0.05 1        0        2        26,338 left
0.1 on all, M4 0 (again, new tree)                      653      62 left
===================================== ======== ======== ======== ==============

Freeing M6 removes the global overflow over the middle page buffers, but the
detailed router then stops far from closing (it starts at about 120,000
violations instead of 54,000 and gives up after ten rounds). The lane's
setting is kept. The last route ended with 62 violations, 27 of them shorts
on M6 at the east edge of the middle page buffers::

   Violations left: 27 Short on M6, 12 Lef58EolKeepOut on M6, 4 Lef58EolKeepOut on M2,
   3 Lef58SpacingEndOfLine on M6, 2 Cut Spacing on V6, 2 Lef58EolKeepOut on M4, ...

Not done
========

The routed ECO stops at extraction, which refuses a layout with shorts::

   [ERROR RCX-0577] 50 faults of the layout; no parasitics are kept.

So no ECO, fill, final DEF or GDS exists yet, and no sign-off group was run.
The cause is the wiring density at the middle page buffers: about 530 signal
pins on the 84 um pin edge of each of them, and every route between the two
halves of the strip crossing them on M6 or in the 19 um under them. The
picture ``runs/top_routed.png`` shows this route.
