==========================================================================
signoff-lane-10 and signoff-top-7: the new RTL signed off at both levels
==========================================================================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` from a clean checkout of
``d1df20a`` built both levels from the RTL (the header tag in the RTL, the
registered reset copies and the page writer's queue), ran the sign-off
command on the lane (run ``signoff-lane-10``) and on the top (run
``signoff-top-7``), and ran the project's own checks. It took 139 minutes and
exited 0; the flow took 23 of them. The lane's and the top's final DEF equal
those of the trials ``lane-route-11`` and ``top-route-13``, built from the
same inputs, and the record in ``runs/signoff.csv`` holds this run's figures.

Verdicts
========

Lane, run ``signoff-lane-10``::

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.027983 ns (at least 0), u_match_finder.u_head1.u_macro/rd_out[45] to u_match_finder.resolve_tested$_DFF_P_/D
   slack hold/func/FF 0.013826 ns (at least 0), scan_in[1] to u_output_fifo.g_entry[54].entry[41]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst hold6854/A 0.2199 ns (at most 0.32)
   ir drop/VDD 0.3181 % (at most 0.5); ir drop/VSS 0.33635 % (at most 0.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 99.281 %; branches 97.576 %
   goals die_area_um2 23097 (at most 23400)

Top, run ``signoff-top-7``::

   PASS  bench        14 of 14 items passed
   PASS  crossings    15 of 15 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS 0 ns (at least 0), scan_in[0] to scan_lockup_1/D
   slack hold/func/FF 0.013343 ns (at least 0), u_staging1.fill_pointer[7]$_SDFFE_PP0P_/QN to u_staging1.job_words[33]$_SDFFE_PP0P_/SI
   electrical slew/func/SS 0 pins over; worst _087653_/A1 0.3059 ns (at most 0.32)
   ir drop/VDD 2.1081 % (at most 2.5); ir drop/VSS 1.8816 % (at most 2.5)
   mutants all 90 % (at least 85), 27 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   coverage lines 98.211 %; branches 96.863 %
   goals bench_input_bytes_per_cycle 1.0128 (at least 1); die_area_um2 2.0907e+05 (at most 2.091e+05)

The top's setup figure is 0 because the lockup latches behind the
``scan_in`` ports borrow, as in every top since ``signoff-top-2``.

Own checks
==========

All passed: the floorplan check (lane utilization 65.8% placed, channels
8.58 to 8.68 um), the lane's 25 targets and the top's 25, equivalence of
both final netlists (the top in 23 s), scan shift through all chains, the
four-state reset check, the probe of words taken in a core reset, the drop
split and flat timing (14 of 14)::

   ok    hierarchy_skew: clk_core, the top and 4 lanes: skew 83.8 ps over 44906 registers (at most 120)
   ok    hierarchy_skew: clk_ring, the top and 4 lanes: skew 97.0 ps over 510 registers (at most 120)
   ok    top_hold_buffers: hold buffers 7876, 620.2 of 12279.5 um2, 5.05% (under 7%)
   ok    ir_split: VDD drop 0.318% in the lane and 2.11% at the top, 2.43% together (at most 3%)
   ok    flat_timing: func SS setup WNS 0.0 ps, TNS 0.0 ps; worst across a lane pin 14.9 ps
   ok    flat_timing: shift FF hold WNS 13.8 ps, TNS 0.0 ps; worst across a lane pin 51.5 ps

=================================== ======================== ========================
Figure                              release 1.2.1            this run
=================================== ======================== ========================
Lane setup at SS / hold at FF       +21.9 / +13.6 ps         +28.0 / +13.8 ps
Top hold at FF                      +10.8 ps                 +13.3 ps
clk_core skew across the hierarchy  70.4 ps                  83.8 ps
clk_ring skew across the hierarchy  88.7 ps                  97.0 ps
Top hold buffers                    3.07%                    5.05%
Lane / top power                    133.3 / 651.9 mW         132.9 / 651.0 mW
Top wire length                     1,190,069 um             1,220,930 um
=================================== ======================== ========================

Not done on this build: the release runs (``signoff run --release``). The
hand-off check matched 21 of 24 figures: the lane's shift hold read from its
views is up to 0.9 ps larger than at sign-off (32.021 against 31.468 ps at
SS, 23.852 against 22.988 at TT, 13.969 against 13.826 at FF). The lane's
hand-off constraints for shift refer the port budgets to
``u_match_finder.u_compare.position_chunk[60]``, where sign-off took
``u_output_fifo.g_entry[21].entry[50]``. The cause was the hand-off
session's views of the clock gates, and ``handoff-01`` records it and the
fix. ``make offset-table`` refused the layouts for the same difference::

   ERROR: lane shift FF: worst slack 13.969 ps, but the sign-off run reads 13.826 ps; the layout or extraction is not that run's
