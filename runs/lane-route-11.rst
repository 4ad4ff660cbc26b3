=========================================================
lane-route-11: the lane laid out again with the new RTL
=========================================================

The lane's RTL gained one register, the registered copy of its core reset,
and the ring stop gained three, for its ring reset and its two views across
the ring-to-core bridge; ``src_ready`` and ``ring_out_valid`` are gated by
the copies. The lane was laid out from a clean checkout of ``d2f592d`` and
judged by the whole sign-off command (without ``--record``)::

   FAIL  crossings    7 of 9 items passed
         fail reset/rst_core_n: u_ring_stop.u_core_view.stage1_n, u_ring_stop.u_core_view.stage2_n: matches no crossing that an earlier entry has not taken
         fail other/rst_core_n: u_ring_stop.ring_view_n: matches no crossing that an earlier entry has not taken
   FAIL  record       15 of 17 items passed
         fail excepted_endpoints: 17458, recorded as 45589 (within 0.02)
         fail wire_length_um: 3.3657e+05, recorded as 3.2408e+05 (within 6.48e+03)
   SIGNOFF FAIL gcr_lane (not signed off): 27 passed; failed: crossings, record

The ring stop's view of the core reset is now cleared by the lane's
registered copy, not by the pin, and the scan bypass of the ring view's
synchronizer closes under case analysis, so two entries named crossings that
no longer exist. The entries were written as the crossings now are (commit
``3fdf6ac``), and the crossing check then passed, 9 of 9, on this build. The
record differs because the layout is new; the recorded run is
``signoff-lane-10``.

Every other check passed: setup +28.0 ps at SS, hold +13.8 ps at FF, power
132.9 mW. The project's own checks passed on the same build, 25 of 25: SLVT
11.3% of cells, hold buffers 2.82% of cell area, 8 chains of 1045 to 1046
flops, clk_core insertion 300.1 ps and skew 29.8 ps, clk_ring insertion
101.6 ps and skew 7.5 ps, every SRAM within 6.4 ps of its aim or declared.

Only chain 0 of the new lane holds clk_ring flops, where chains 0 and 1 did
before; the top's false path into the lanes' scan inputs had named the
chains, and missed on chain 1 (``top-route-12``).
