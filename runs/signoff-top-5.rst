=============================================================
signoff-top-5: whole sign-off, top with its ring tree delayed
=============================================================

The layout of run ``top-cts-03`` (the placement of release 1.0, then the
tree, routing, ECO and final stages with the ``clk_ring`` root delay of
commit ``dfbefa2``), on the lane of ``signoff-lane-5``, run whole by
``signoff run signoff/gcr_top.toml -j 10 -D top_build=...`` at commit
``94a0e2f``. A clean checkout of that commit builds the same placement and
then the same stages, since the flow repeats exactly at its thread count::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS gcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   slack hold/func/FF 0.010832 ns (at least 0), ring_in_data[32] to u_ring_stop.reg_address[0]$_DFFE_PP_/D
   ir drop/VDD 2.1148 % (at most 2.5), 13.3 mV at u_lane2 (335.436, 254.181)
   ir drop/VSS 1.8878 % (at most 2.5), 11.9 mV at u_lane0 (113.676, 253.797)

``record`` compared the figures with those of release 1.0 in
``runs/signoff.csv`` and found them within its bounds (hold 10.8 ps against
12.3, cell area 11,356 against 11,353 um2).

The project's own checks on this layout: every clock check passes
(``clk_ring`` skew across the hierarchy 88.7 ps, ``clk_core`` 70.3 ps, top
``clk_ring`` insertion 407.4 ps), SLVT 13.6%, hold buffers 3.07%, eight
chains of 1,663 to 1,664 flops, and flat timing passes in both modes (func
hold +20.1 ps at SS and +13.2 ps at FF; shift hold +20.1 and +13.2 ps;
``scan_en`` at its value on all 46,746 SE pins). The project's IR split
check refuses a report made from a layout outside ``build/``, as it should;
added by hand, the drops are 0.32 + 2.11 = 2.43% on VDD and 0.34 + 1.89 =
2.23% on VSS against 3%. This is not a clean-checkout build of the head; the
next release must make one.
