======================================================
lane-route-01: first routed lane, seams and SRAM edges
======================================================

The first routed lane came from the placement of run ``lane-place-01`` and
the first tree of run ``lane-cts-01``. Detailed routing ended with six M4
spacing faults, global routing left 96 gcell edges over capacity, and the
router's extraction showed one setup miss and far too slow SRAM clock edges.

Seams between history banks
===========================

All six faults stood on the pin edges of the history columns, one at each
seam between two stacked banks::

   violation type: Metal Spacing
       srcs: net:_08505_ inst:u_history.u_history_h0_b3.u_macro
       bbox = (71.3440, 159.8400) - (71.3680, 159.8880) on Layer M4

The last signal pin of a history bank lies 0.22 um under its top edge, and
with the banks abutted the router could not reach it beside the first pin of
the bank above. The history banks now stand one row (0.27 um) apart
(``HISTORY_STACK_GAP``). The east pair grows by 0.8 um, which it has room
for, and the faults are gone.

Global route overflow
=====================

The edges over capacity lay in gcells that straddle the pin edge of history
half 0, mostly over the macro, where the stock fraction held back on every
layer leaves little room for the M4 pin access. The router had free tracks
there. Global routing now holds nothing back on M4 and a tenth on the other
layers, set before global routing only, so that placement is unchanged.

SRAM clock edges
================

Both head banks had been hung on one register leaf 26 um away. With 25 fF
at each SRAM clock pin that leaf gave a 197 ps edge at ``u_head0``, and the
head read reached ``resolve_tested`` 17 ps late::

   59.5  196.6  106.4  325.4 ^ clkbuf_leaf_226_clk_core/Y (BUFx4_ASAP7_75t_L)
        152.0   19.8  345.1 ^ u_match_finder.u_head0.u_macro/clk (fakeram_256x64)
   ...
                      -17.3   slack (VIOLATED)

Every SRAM now has its own leaf buffer (run ``lane-cts-01``).

Results
=======

Extracted by the router after detailed routing, before any ECO.

====================== =============== ===============
Figure                 lane-route-01   after the fixes
====================== =============== ===============
Router DRC faults      6               0
Overflow (edges)       96              2, then 1
Setup WNS at SS        -17.3 ps        +14.4 ps
Hold WNS at FF         +13.1 ps        +12.8 ps
Worst SRAM clock slew  197 ps at SS    32 ps at TT
====================== =============== ===============

The slew after the fixes is sign-off's worst clock pin at TT, the corner at
which it holds clock edges to 60 ps. The last incremental global route after
repair still leaves one gcell edge one track over its adjusted capacity, in
the east channel beside history half 0, with free tracks, and detailed
routing is clean there.
