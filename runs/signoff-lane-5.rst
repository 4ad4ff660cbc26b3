=========================================
signoff-lane-5: whole sign-off, lane
=========================================

The lane with its ring and scan outputs' buffers beside their east pins and
its SRAM clocks trimmed in the routed-layout ECO was built from a clean
checkout of commit ``3228ab1`` by ``make signoff SIGNOFF_FLAGS="--record
-j 10"`` and run whole. It passes every check::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.021945 ns (at least 0), u_match_finder.u_head1.u_macro/rd_out[17] to u_match_finder.resolve_tested$_SDFF_PP0_/D
   slack hold/func/FF 0.01364 ns (at least 0), u_match_finder.g_walker[3].u_walker.merge_entries[63]$_SDFFE_PP0P_/QN to u_match_finder.u_link_h0_w3.u_macro/wd_in[63]
   electrical slew/func/SS 0 pins over; worst output479/A 0.2173 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5), 2 mV at u_history.u_history_h0_b2.u_macro (59.498, 170.112)
   ir drop/VSS 0.33635 % (at most 0.5), 2.12 mV at u_history.u_history_h0_b2.u_macro (59.498, 169.728)
   goals die_area_um2 23097 (at most 23400)

``record`` wrote the figures into ``runs/signoff.csv``. The layout equals
that of run ``lane-route-10``: the flow repeats exactly at its fixed thread
count.

=============================== ============== ==============
Figure                          signoff-lane-4 signoff-lane-5
=============================== ============== ==============
Setup, SS                       +22.9 ps       +21.9 ps
Hold, FF                        +10.5 ps       +13.6 ps
Static drop VDD / VSS           0.32 / 0.34%   0.32 / 0.34%
Power                           133.1 mW       133.3 mW
Cell area                       5,762 um2      5,769 um2
=============================== ============== ==============

The project's own checks on this lane (``make own-targets``): hold buffers
2.43% of cell area, SLVT 16.9%, clk_core insertion 301.7 ps, clk_ring
103.0 ps, skew within the lane 33.1 ps (clk_core) and 2.1 ps (clk_ring),
eight chains of 1,045 flops, every SRAM within 6.6 ps of the mean register
or at its declared offset (head banks -43.1 and -34.6 ps, aimed at -40).
