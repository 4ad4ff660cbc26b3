=========================================
signoff-lane-4: whole sign-off, lane
=========================================

The lane at 102.2 x 226 um (66.1% utilization, 16.5 um channels), with its
SRAM clocks hung by arrival, the decode loop's gates at the table's pin edge,
the scan exceptions by mode and M5 straps at 1.35 um, was built from a clean
checkout of commit ``1b1b45a`` by ``make signoff SIGNOFF_FLAGS="--record -j 10"``
and run whole. It passes every check::

   PASS  placement    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS gcr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.022862 ns (at least 0), u_match_finder.u_head0.u_macro/rd_out[19] to u_match_finder.resolve_tested$_SDFF_PP0_/D
   slack hold/func/FF 0.010547 ns (at least 0), scan_in[2] to u_output_fifo.g_entry[34].entry[28]$_SDFF_PP0_/SI
   ir drop/VDD 0.3181 % (at most 0.5), 2 mV at u_history.u_history_h0_b2.u_macro (59.498, 170.112)
   ir drop/VSS 0.33635 % (at most 0.5), 2.12 mV at u_history.u_history_h0_b2.u_macro (59.498, 169.728)
   goals die_area_um2 23097 (at most 23400)

``record`` wrote the figures into ``runs/signoff.csv``.

An earlier build of the same flow with M5 straps at 2.7 um failed ``ir`` alone:
``drop/VSS: 0.51397 % (at most 0.5), 3.24 mV at clkbuf_4_4__f_clk_core (31.644,
103.14)``, a clock buffer in the west channel, whose rows the 16.5 um channels
had made denser. With the straps at 1.35 um the worst drop moved to a history
bank.

=============================== ============== ============== ==============
Figure                          signoff-lane-2 signoff-lane-3 signoff-lane-4
=============================== ============== ============== ==============
Outline                         109.2 x 226    102.2 x 226    102.2 x 226
Utilization (placed)            55.7%          66.1%          66.1%
Setup, SS                       +21.8 ps       +40.6 ps       +22.9 ps
Hold, FF                        +14.5 ps       +14.3 ps       +10.5 ps
Static drop VDD / VSS           0.32 / 0.34%   0.42 / 0.39%   0.32 / 0.34%
Power                           133.0 mW       133.0 mW       133.1 mW
=============================== ============== ============== ==============

The project's own checks on this lane: hold buffers 3.15% of cell area,
SLVT 15.1%, clk_core insertion 294.2 ps, clk_ring 108.3 ps, skew within the
lane 39.3 ps (clk_core) and 4.4 ps (clk_ring), eight chains of 1,045 flops. One SRAM misses its clock
window: ``u_link_h1_w2`` at +15.7 ps from the mean clk_core register against
15 ps, listed in ``signoff/pending``.
