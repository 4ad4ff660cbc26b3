=================================================
lane-route-04: reset synchronizers at their pins
=================================================

The lane's constraints now give the lane 300 ps of the core reset's 740 ps
(``rst_core_n``) and half the ring period of the ring reset (``rst_ring_n``),
and the top takes the rest. We rebuilt the lane from synthesis with these
constraints. Synthesis gave the same netlist as before (28,222 cells, 8,376
registers), so everything that moved came from the layout.

Synchronizers at the pins
=========================

The placer had put the core reset synchronizer 83 um north of its pin, next
to the reset tree it drives. A new hook after global placement
(``flow/lane/place_resets.tcl``) follows each reset port through its buffers
to the first registers, which are the two synchronizer flops, and moves
buffers and flops to just inside the pin. Detailed placement then finds their
sites.

================================ ================ ================ ===========
Flop                             before, um       after, um        pin, um
================================ ================ ================ ===========
``u_core_reset_sync.stage1_n``   (28.1, 82.6)     (24.6, 1.1)      (24.0, 0)
``u_core_reset_sync.stage2_n``   (27.4, 86.7)     (25.3, 1.9)      (24.0, 0)
``u_ring_reset_sync.stage1_n``   (21.5, 3.2)      (2.8, 3.2)       (0, 3.2)
``u_ring_reset_sync.stage2_n``   (23.1, 3.0)      (2.8, 3.5)       (0, 3.2)
================================ ================ ================ ===========

Paths through the scan bypass
=============================

The first placement missed the core reset bound by 279 ps, and not at the
synchronizers::

   Startpoint: rst_core_n (input port)
   Endpoint: u_front_end.u_expander.assembly[63]$_SDFFE_PP0P_
     128.2 v _32649_/C1 (OA222x2_ASAP7_75t_SL)
     ...
     514.2   data arrival time
     300.0   max_delay
    -279.4   slack (VIOLATED)

Synthesis builds the scan bypass of the synchronizer (``scan_mode ?
reset_in_n : stage2_n``) as ``(!scan_mode | reset_in_n) & (scan_mode |
stage2_n) & (reset_in_n | stage2_n)``. The third term is a consensus term. With
``scan_mode`` at 0 it never decides the output, but the timer cannot close it
by case analysis, so it saw the pin drive the whole core reset tree. This is
the same path that used 691 of 740 ps inside the lane before the budgets were
split. The functional constraints now declare the paths from ``rst_core_n`` to
register data pins false, with that reason. The 300 ps bound still holds from
the pin to the synchronizer flops and to the ring stop's view of the core
reset. The crossing check meets the same term, see run ``lane-route-05``.

Sign-off timing
===============

``--only slack,electrical,clocks`` on this layout::

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  slack        44 of 45 items passed
     fail setup/func/SS: -0.005863 ns (at least 0), u_match_finder.u_head1.u_macro/rd_out[48]
          to u_match_finder.resolve_tested$_SDFF_PP0_/D; 1 of 18350 endpoints miss

The head read into the first candidate compare has about 430 ps of logic after
the read, and the new tree clocked the head banks 50 ps after the register
leaf of ``resolve_tested``. The flow's own view after the ECO read -9.9 ps on
the same path. Run ``lane-route-05`` schedules an offset at the head banks.

======================================= ============= =============
Figure                                  lane-route-03 lane-route-04
======================================= ============= =============
Setup WNS, func SS (sign-off)           +20.6 ps      -5.9 ps
Hold WNS, func FF (sign-off)            +13.5 ps      +14.5 ps
Core reset pin to synchronizer          83 um         2 um
Global route edges over capacity        1             0
Router DRC after ECO                    0             0
======================================= ============= =============
